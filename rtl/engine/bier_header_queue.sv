// Header queue

module bier_header_queue
  import bier_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      write_valid,
  input  logic                      write_accept,
  input  header_t                   write_header,
  input  logic [POSITION_W-1:0]     write_first,
  input  logic [1:0]                busy_live,
  input  logic [1:0][ENTROPY_W-1:0] busy_entropy,
  input  logic                      take,
  input  logic                      flush,
  output logic                      head_valid,
  output header_t                   head,
  output logic [POSITION_W-1:0]     head_first,
  output logic                      flush_drop,
  output logic                      empty
);

  localparam int DEPTH = QUEUE_DEPTH;

  header_t               slot_header [DEPTH];
  logic [ENTROPY_W-1:0]  slot_entropy [DEPTH];
  logic [POSITION_W-1:0] slot_first [DEPTH];
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0]      older [DEPTH];
  logic [DEPTH-1:0]      older_next [DEPTH];
  logic [DEPTH-1:0]      same_flow [DEPTH];
  logic [DEPTH-1:0]      same_flow_next [DEPTH];
  logic [DEPTH-1:0]      free_slot;
  logic [DEPTH-1:0]      flush_slot;
  logic [DEPTH-1:0]      arrival_match;
  logic [DEPTH-1:0]      busy_match;
  logic [DEPTH-1:0]      eligible;
  logic [DEPTH-1:0]      select;
  logic [DEPTH-1:0]      leave;

  // pick slots to fill and to flush
  assign free_slot = ~valid & (valid + DEPTH'(1));
  assign flush_slot = valid & (~valid + DEPTH'(1));
  assign empty = valid == '0;

  // compare flows
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      arrival_match[i] = slot_entropy[i] == write_header.entropy;
      busy_match[i] = (busy_live[0] && slot_entropy[i] == busy_entropy[0]) || (busy_live[1] && slot_entropy[i] == busy_entropy[1]);
    end
  end

  // A header waits while a busy context or an older queued header has its flow.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] && !busy_match[i] && same_flow[i] == '0;
    end
  end

  // pick the oldest eligible header
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      select[i] = eligible[i] && (eligible & older[i]) == '0;
    end
  end

  assign head_valid = eligible != '0;

  always_comb begin
    head = '0;
    head_first = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (select[i]) begin
        head = head | slot_header[i];
        head_first = head_first | slot_first[i];
      end
    end
  end

  // remove taken and flushed headers
  assign flush_drop = flush && valid != '0;
  assign leave = (take ? select : '0) | (flush ? flush_slot : '0);

  // Make the arrival the youngest header. It waits for every queued header of its flow.
  always_comb begin
    valid_next = valid & ~leave;
    for (int i = 0; i < DEPTH; i++) begin
      older_next[i] = older[i];
      same_flow_next[i] = same_flow[i] & ~leave;
    end
    if (write_accept) begin
      valid_next = valid_next | free_slot;
      for (int i = 0; i < DEPTH; i++) begin
        if (free_slot[i]) begin
          older_next[i] = ~free_slot;
          same_flow_next[i] = valid & ~leave & arrival_match;
        end else begin
          older_next[i] = older[i] & ~free_slot;
        end
      end
    end
  end

  // register order and flow state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        older[i] <= '0;
        same_flow[i] <= '0;
      end
    end else begin
      valid <= valid_next;
      for (int i = 0; i < DEPTH; i++) begin
        older[i] <= older_next[i];
        same_flow[i] <= same_flow_next[i];
      end
    end
  end

  // Load a slot for every arrival, dropped or not, so that the clock gate does not wait for the
  // drop check.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  slot_clock;
    header_t               stored_header;
    logic [POSITION_W-1:0] stored_first;

    bier_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid & free_slot[i]),
      .reset(reset),
      .test_enable(scan_en),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        stored_header <= '0;
        stored_first <= '0;
      end else begin
        stored_header <= write_header;
        stored_first <= write_first;
      end
    end

    assign slot_header[i] = stored_header;
    assign slot_entropy[i] = stored_header.entropy;
    assign slot_first[i] = stored_first;
  end

  // check that credits keep a slot free
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!write_valid || free_slot != '0);
    end
  end

endmodule
