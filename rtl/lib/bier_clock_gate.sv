// Clock gate

module bier_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  // open on a local reset too, so that a synchronous reset reaches the gated registers
  always_latch begin
    if (!clk) begin
      enable_latched = enable | reset | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
