// Replica queue

module bier_replica_queue
  import bier_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic             commit,
  input  logic [HDR_W-1:0] replica,
  output logic             move,
  output logic             rep_valid,
  input  logic             rep_ready,
  output logic [HDR_W-1:0] rep_data
);

  // An entry is one of the QUEUE_DEPTH slots below, and the output register is not counted as one.
  // A slot is freed in the cycle its replica moves to the output register, which with rep_ready
  // high is the cycle of a pop, and the loop may reserve it again in that cycle. A reservation
  // then lasts from F to that cycle, four cycles. At most three are held when a cycle starts, so
  // depth 4 sustains one replica a cycle with one entry to spare.
  localparam int DEPTH = QUEUE_DEPTH;

  logic [HDR_W-1:0]   slot [DEPTH];
  logic [SLOT_W-1:0]  head;
  logic [SLOT_W-1:0]  tail;
  logic [COUNT_W-1:0] count;
  logic               out_clock;

  // move to the output register
  assign move = count != '0 && (!rep_valid || rep_ready);

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] index);
    if (index == SLOT_W'(DEPTH - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = index + SLOT_W'(1);
    end
  endfunction

  // update pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rep_valid <= 1'b0;
    end else begin
      if (move) begin
        head <= next_slot(head);
      end
      if (commit) begin
        tail <= next_slot(tail);
      end
      count <= count + COUNT_W'(commit) - COUNT_W'(move);
      rep_valid <= move | (rep_valid & !rep_ready);
    end
  end

  // Write the tail slot on every iteration, hit or miss, so that the clock gate does not wait for
  // the hit. The slot is reserved, and a miss leaves nothing behind because the tail stays.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clock;
    logic [HDR_W-1:0] stored;

    bier_clock_gate u_gate (
      .clk(clk),
      .enable(write && tail == SLOT_W'(i)),
      .reset(reset),
      .test_enable(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        stored <= '0;
      end else begin
        stored <= replica;
      end
    end

    assign slot[i] = stored;
  end

  // load the output register
  bier_clock_gate u_out_gate (
    .clk(clk),
    .enable(move),
    .reset(reset),
    .test_enable(scan_en),
    .gclk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset) begin
      rep_data <= '0;
    end else begin
      rep_data <= slot[head];
    end
  end

  // check that the tail slot is free
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write || count != COUNT_W'(DEPTH));
    end
  end

endmodule
