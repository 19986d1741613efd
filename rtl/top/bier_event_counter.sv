// Event counter

module bier_event_counter #(
  parameter int EVENTS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       count
);

  localparam int SUM_W = $clog2(EVENTS + 1);

  logic [EVENTS-1:0] events_far;
  logic [EVENTS-1:0] events_q;
  logic [SUM_W-1:0]  sum;

  // Register the pulses twice, which come from across the floorplan, before adding
  // The first register may stand anywhere on the pulse's way and the second beside the adder
  // (run T17b's placement put a single register by its far source, and the adder's path then
  // crossed the die: -106.4 ps). Counts lag the events by two cycles.
  // These registers have no reset, so that the core reset need not reach them from across the die
  // in one cycle. Every source is in reset, its pulses low, within three cycles of the top's core
  // logic entering reset (the engines last, two cycles after the top), and the count stays in
  // reset for at least eight cycles, so both hold zeros before the count leaves reset.
  always_ff @(posedge clk) begin
    events_far <= events;
    events_q <= events_far;
  end

  always_comb begin
    sum = '0;
    for (int i = 0; i < EVENTS; i++) begin
      sum = sum + SUM_W'(events_q[i]);
    end
  end

  // Count, wrapping at 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(sum);
    end
  end

endmodule
