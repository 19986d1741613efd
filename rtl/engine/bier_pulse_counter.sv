// Owed event pulses

module bier_pulse_counter #(
  parameter int WIDTH = 3
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] events,
  output logic       pulse,
  output logic       settled
);

  logic [WIDTH-1:0] owed;
  logic [WIDTH-1:0] total;
  logic             send;

  // add events, send one
  assign total = owed + WIDTH'(events);
  assign send = total != '0;
  assign settled = owed == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      pulse <= 1'b0;
    end else begin
      owed <= total - WIDTH'(send);
      pulse <= send;
    end
  end

  // check for overflow
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, owed} + (WIDTH + 1)'(events) < (WIDTH + 1)'(2 ** WIDTH));
    end
  end

endmodule
