// Table write port

module bier_table_write
  import bier_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     tbl_valid,
  input  logic [2:0]               tbl_select,
  input  logic [TABLE_INDEX_W-1:0] tbl_index,
  input  logic [TABLE_DATA_W-1:0]  tbl_data,
  output logic                     skip,
  output logic                     map_write,
  output logic [TABLE_INDEX_W-1:0] request_index,
  output logic [MAP_W-1:0]         map_data,
  output logic                     mask_low_write,
  output logic                     mask_high_write,
  output logic                     port_write,
  output logic [TABLE_INDEX_W-1:0] pending_index,
  output logic [TABLE_DATA_W-1:0]  pending_data,
  output logic [2*SETS-1:0]        variants
);

  logic                    request_valid;
  logic [2:0]              request_select;
  logic [TABLE_DATA_W-1:0] request_data;
  logic                    pending_load;
  logic                    pending_clock;

  // register the table port
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_select <= '0;
      request_index <= '0;
      request_data <= '0;
    end else begin
      request_valid <= tbl_valid;
      request_select <= tbl_select;
      request_index <= tbl_index;
      request_data <= tbl_data;
    end
  end

  // A macro write takes the slot of one iteration, so no iteration starts in this F cycle. A map
  // write uses the map now, and a mask or port write uses its macro in the next cycle, which is
  // the M cycle of the skipped context.
  assign skip = request_valid & !request_select[2];
  assign map_data = request_data[MAP_W-1:0];
  assign map_write = request_valid && request_select == TBL_MAP;
  assign pending_load = request_valid && (request_select == TBL_MASK_LOW || request_select == TBL_MASK_HIGH || request_select == TBL_PORT);

  // hold mask and port writes
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_low_write <= 1'b0;
      mask_high_write <= 1'b0;
      port_write <= 1'b0;
    end else begin
      mask_low_write <= request_valid && request_select == TBL_MASK_LOW;
      mask_high_write <= request_valid && request_select == TBL_MASK_HIGH;
      port_write <= request_valid && request_select == TBL_PORT;
    end
  end

  bier_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_load),
    .reset(reset),
    .test_enable(scan_en),
    .gclk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (reset) begin
      pending_index <= '0;
      pending_data <= '0;
    end else begin
      pending_index <= request_index;
      pending_data <= request_data;
    end
  end

  // store the variant counts
  always_ff @(posedge clk) begin
    if (reset) begin
      variants <= '0;
    end else if (request_valid && request_select == TBL_VARIANTS) begin
      variants <= request_data[2*SETS-1:0];
    end
  end

endmodule
