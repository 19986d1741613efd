// Broadcast repeater for one engine

module bier_broadcast_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_tbl_valid,
  input  logic [2:0]   in_tbl_select,
  input  logic [7:0]   in_tbl_index,
  input  logic [127:0] in_tbl_data,
  input  logic         in_bist_enable,
  input  logic         in_bist_flush,
  input  logic [7:0]   in_bist_addr,
  input  logic         in_bist_write,
  input  logic         in_bist_compare,
  input  logic [1:0]   in_bist_background,
  output logic         tbl_valid,
  output logic [2:0]   tbl_select,
  output logic [7:0]   tbl_index,
  output logic [127:0] tbl_data,
  output logic         bist_enable,
  output logic         bist_flush,
  output logic [7:0]   bist_addr,
  output logic         bist_write,
  output logic         bist_compare,
  output logic [1:0]   bist_background
);

  logic table_clk;

  // Controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid <= 1'b0;
      bist_enable <= 1'b0;
      bist_flush <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      tbl_valid <= in_tbl_valid;
      bist_enable <= in_bist_enable;
      bist_flush <= in_bist_flush;
      bist_write <= in_bist_write;
      bist_compare <= in_bist_compare;
    end
  end

  // Table word, loaded only with a write, since the engine reads it only in its valid cycle
  bier_clock_gate u_table_gate (
    .clk(clk),
    .enable(in_tbl_valid),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_select <= in_tbl_select;
    tbl_index <= in_tbl_index;
    tbl_data <= in_tbl_data;
  end

  // March address and data background
  always_ff @(posedge clk) begin
    bist_addr <= in_bist_addr;
    bist_background <= in_bist_background;
  end

endmodule
