// East port skid buffer

module bier_east_port
  import bier_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             engine_valid,
  output logic             engine_ready,
  input  logic [HDR_W-1:0] engine_data,
  output logic             rep_valid,
  input  logic             rep_ready,
  output logic [HDR_W-1:0] rep_data,
  output logic             empty
);

  logic [HDR_W-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             out_load;
  logic             spare_load;
  logic             out_clk;
  logic             spare_clk;
  logic             gate_reset;

  // The engine pops on engine_ready in the same cycle, so every replica shown
  // while engine_ready is high must be taken. engine_ready is kept as the
  // inverse of the spare entry's valid, which is exactly "room for one more".
  assign push = engine_valid & engine_ready;
  assign pop = rep_valid & rep_ready;
  assign out_load = engine_ready ? push & (~rep_valid | pop) : pop;
  assign spare_load = push & rep_valid & ~pop;

  assign empty = ~rep_valid;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      engine_ready <= 1'b1;
    end else begin
      rep_valid <= ~engine_ready | push | (rep_valid & ~pop);
      engine_ready <= engine_ready ? ~spare_load : pop;
    end
  end

  // Open the gates in reset, from a copy of the reset registered beside the port
  // The gates open in reset only so that the port register and the spare entry, which have no
  // reset, load known data. That needs no reset in the same cycle: the copy opens them one cycle
  // later and holds them open one cycle after the reset, while neither entry holds a replica
  // (rep_valid and engine_ready are reset directly, and the engines leave reset two cycles after
  // the top), so the core reset need not reach the port's clock gates across the die in one cycle.
  always_ff @(posedge clk) begin
    gate_reset <= ~rst_n;
  end

  // Load the port register
  bier_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .reset(gate_reset),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    rep_data <= engine_ready ? engine_data : spare_data;
  end

  // Load the spare entry
  bier_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .reset(gate_reset),
    .test_enable(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= engine_data;
  end

endmodule
