// Reset synchronizer

module bier_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage;

  // no reset of its own: these two flops are the reset
  always_ff @(posedge clk) begin
    stage <= reset_n_in;
    reset_n_out <= stage;
  end

endmodule
