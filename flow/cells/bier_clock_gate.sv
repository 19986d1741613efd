// Clock gate, kit cell

module bier_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  // open on a local reset too, so that a synchronous reset reaches the gated registers
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
