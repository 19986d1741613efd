// West port skid buffer

module bier_west_port
  import bier_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  logic [HDR_W-1:0] hdr_data,
  output logic             taken,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [HDR_W-1:0] out_data,
  output logic             empty
);

  logic             spare_valid;
  logic [HDR_W-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // Move entries
  assign push = hdr_valid & hdr_ready;
  assign pop = out_valid & out_ready;
  assign head_load = spare_valid ? pop : push & (~out_valid | pop);
  assign spare_load = push & out_valid & ~pop;
  assign head_valid_next = spare_valid | push | (out_valid & ~pop);
  assign spare_valid_next = spare_valid ? ~pop : spare_load;

  assign taken = push;
  assign empty = ~out_valid;

  // Track occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      hdr_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      hdr_ready <= enable & ~spare_valid_next;
    end
  end

  // Load the head entry
  bier_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : hdr_data;
  end

  // Load the spare entry
  bier_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= hdr_data;
  end

endmodule
