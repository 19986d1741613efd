// Header queue flow-order check

// Bound into bier_header_queue by tests/formal/same_flow/same_flow.sby. With STUCK_ROW negative every bit of
// same_flow is held at STUCK_VALUE, else only bit STUCK_BIT of row STUCK_ROW.
module same_flow_check
  import bier_pkg::*;
#(
  parameter int STUCK_ROW = -1,
  parameter int STUCK_BIT = 0,
  parameter bit STUCK_VALUE = 1'b0
) (
  input logic                   clk,
  input logic                   reset,
  input logic                   write_valid,
  input logic                   write_accept,
  input logic [QUEUE_DEPTH-1:0] valid,
  input logic [QUEUE_DEPTH-1:0] busy_match,
  input logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH],
  input logic [QUEUE_DEPTH-1:0] same_flow [QUEUE_DEPTH],
  input logic [QUEUE_DEPTH-1:0] select,
  input logic                   head_valid
);

  localparam int DEPTH = QUEUE_DEPTH;

  logic [DEPTH-1:0] stuck_flow [DEPTH];
  logic [DEPTH-1:0] stuck_eligible;
  logic [DEPTH-1:0] stuck_select;
  logic             first = 1'b1;
  logic             started = 1'b0;
  logic             waiting;

  // hold the chosen bits of same_flow
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stuck_flow[i] = same_flow[i];
      if (STUCK_ROW < 0) begin
        stuck_flow[i] = {DEPTH{STUCK_VALUE}};
      end else if (i == STUCK_ROW) begin
        stuck_flow[i][STUCK_BIT] = STUCK_VALUE;
      end
    end
  end

  // pick the oldest eligible slot as the queue does
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stuck_eligible[i] = valid[i] && !busy_match[i] && stuck_flow[i] == '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      stuck_select[i] = stuck_eligible[i] && (stuck_eligible & older[i]) == '0;
    end
  end

  // start from a reset
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end

    // The engine's intake accepts only a header that it offers.
    assume (!write_accept || write_valid);
    if (started && !reset) begin
      assert (stuck_select == select);
      assert ((stuck_eligible != '0) == head_valid);
    end
  end

  // reach a header that waits behind an older one of its flow, and one picked past such a header
  always_comb begin
    waiting = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      waiting = waiting | (valid[i] && same_flow[i] != '0);
    end
    if (started && !reset) begin
      cover (waiting);
      cover (waiting && select != '0 && busy_match != '0);
    end
  end

endmodule

bind bier_header_queue same_flow_check #(
  .STUCK_ROW(`STUCK_ROW),
  .STUCK_BIT(`STUCK_BIT),
  .STUCK_VALUE(`STUCK_VALUE)
) u_same_flow_check (
  .clk(clk),
  .reset(reset),
  .write_valid(write_valid),
  .write_accept(write_accept),
  .valid(valid),
  .busy_match(busy_match),
  .older(older),
  .same_flow(same_flow),
  .select(select),
  .head_valid(head_valid)
);
