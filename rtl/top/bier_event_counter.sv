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

  logic [EVENTS-1:0] events_q;
  logic [SUM_W-1:0]  sum;

  // Register the pulses, which come from across the floorplan, before adding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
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
