// Loop contexts

module bier_loop
  import bier_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      head_valid,
  input  header_t                   head,
  input  logic [POSITION_W-1:0]     head_first,
  output logic                      take,
  output logic [1:0]                busy_live,
  output logic [1:0][ENTROPY_W-1:0] busy_entropy,
  input  logic                      flush,
  input  logic                      skip,
  output logic                      context_drop,
  output logic                      map_read,
  output logic [POSITION_W-1:0]     map_address,
  input  logic [MAP_W-1:0]          map_rdata,
  output logic                      mask_read,
  output logic [TABLE_INDEX_W-1:0]  mask_address,
  input  logic [BITS_W-1:0]         mask_rdata,
  input  logic [PORT_WORD_W-1:0]    port_rdata,
  input  logic                      move,
  output logic                      replica_write,
  output logic                      replica_commit,
  output logic [HDR_W-1:0]          replica,
  output logic                      stat_miss,
  output logic                      live,
  output logic                      reserved_none
);

  // The three contexts rotate through the F, M and K slots, one step a cycle.
  logic [1:0]            phase;

  logic                  f_live;
  header_t               f_header;
  logic                  f_found;
  logic [POSITION_W-1:0] f_position;
  logic                  f_more;
  logic                  keep;
  logic                  want;

  logic                  m_live;
  logic                  m_run;
  header_t               m_header;
  logic [POSITION_W-1:0] m_position;
  logic [3:0]            table_number;
  logic [NEIGHBOR_W-1:0] neighbor;

  logic                  k_live;
  logic                  k_run;
  header_t               k_header;
  logic [POSITION_W-1:0] k_position;
  logic [15:0]           low_line;
  logic [15:0]           high_line;
  logic [BITS_W-1:0]     lowest;
  logic                  hit;
  logic                  miss;
  logic [BITS_W-1:0]     cleared;

  logic [COUNT_W-1:0]    used;
  logic [2:0]            waiting;
  logic [2:0][1:0]       rank;
  logic [1:0]            waiting_count;
  logic [1:0]            ahead;
  logic [COUNT_W:0]      demand;
  logic                  grant_moving;
  logic                  grant_still;
  logic                  grant;
  logic [1:0]            grant_outcome;
  logic [1:0][2:0]       waiting_outcome;
  logic [1:0][2:0][1:0]  rank_outcome;
  logic [COUNT_W-1:0]    used_moving;
  logic [COUNT_W-1:0]    used_still;

  logic                  m_clock;
  logic                  k_clock;
  logic                  f_clock;

  // F: continue, or take a queued header
  bier_find_first u_next (
    .bits(f_header.bits),
    .found(f_found),
    .position(f_position)
  );

  assign f_more = f_live & f_found;
  assign keep = f_more & !flush;
  assign take = !f_more & head_valid & !flush;
  assign context_drop = f_more & flush;
  assign want = keep | take;
  assign map_read = want & !skip;
  assign map_address = f_more ? f_position : head_first;

  // Hold the next free replica entry for the context refused longest, so that a periodic
  // rep_ready cannot hand every freed entry to the same context.
  assign waiting_count = 2'(waiting[0]) + 2'(waiting[1]) + 2'(waiting[2]);
  assign ahead = waiting[phase] ? rank[phase] : waiting_count;
  assign demand = {1'b0, used} + (COUNT_W + 1)'(ahead);

  // Work out both outcomes of move and pick one at the end, because rep_ready arrives late.
  assign grant_moving = map_read && demand <= (COUNT_W + 1)'(QUEUE_DEPTH);
  assign grant_still = map_read && demand < (COUNT_W + 1)'(QUEUE_DEPTH);
  assign grant = move ? grant_moving : grant_still;

  // A refused context joins the back of the wait order, and leaves it when served or ended.
  assign grant_outcome = {grant_moving, grant_still};

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    logic join_wait;
    logic leave_wait;

    assign join_wait = map_read && !grant_outcome[outcome] && !waiting[phase];
    assign leave_wait = waiting[phase] && (grant_outcome[outcome] || !want);

    always_comb begin
      waiting_outcome[outcome] = waiting;
      rank_outcome[outcome] = rank;
      for (int c = 0; c < 3; c++) begin
        if (phase == 2'(c)) begin
          if (join_wait) begin
            waiting_outcome[outcome][c] = 1'b1;
            rank_outcome[outcome][c] = waiting_count;
          end else if (leave_wait) begin
            waiting_outcome[outcome][c] = 1'b0;
          end
        end else if (leave_wait && waiting[c] && rank[c] > rank[phase]) begin
          rank_outcome[outcome][c] = rank[c] - 2'd1;
        end
      end
    end
  end

  // Count replica entries reserved or filled. A miss returns its entry a cycle late, from the
  // registered stat_miss, to keep the count off the mask read path.
  assign used_moving = used + COUNT_W'(grant_moving) - COUNT_W'(1) - COUNT_W'(stat_miss);
  assign used_still = used + COUNT_W'(grant_still) - COUNT_W'(stat_miss);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      rank <= '0;
      used <= '0;
    end else if (move) begin
      waiting <= waiting_outcome[1];
      rank <= rank_outcome[1];
      used <= used_moving;
    end else begin
      waiting <= waiting_outcome[0];
      rank <= rank_outcome[0];
      used <= used_still;
    end
  end

  assign reserved_none = used == '0;

  // M: select the neighbor nibble
  assign table_number = {m_header.set, m_header.variant};
  assign neighbor = map_rdata[{table_number, 2'b00} +: NEIGHBOR_W];
  assign mask_address = {m_header.set, m_header.variant, neighbor};
  assign mask_read = m_run;

  // K: decode the lowest bit
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      low_line[i] = k_position[3:0] == 4'(i);
      high_line[i] = k_run && k_position[7:4] == 4'(i);
    end
    for (int i = 0; i < BITS_W; i++) begin
      lowest[i] = high_line[i / 16] & low_line[i % 16];
    end
  end

  // A mask that lacks its own bit sends nothing and clears only that bit.
  assign hit = (mask_rdata & lowest) != '0;
  assign miss = k_run & !hit;
  assign cleared = hit ? (k_header.bits & ~mask_rdata) : (k_header.bits & ~lowest);

  // form the replica
  assign replica[BITS_W-1:0] = k_header.bits & mask_rdata;
  assign replica[LABEL_LSB +: LABEL_W] = port_rdata[LABEL_W-1:0];
  assign replica[PORT_LSB +: PORT_W] = port_rdata[PORT_WORD_W-1 -: PORT_W];
  assign replica[HANDLE_LSB +: HANDLE_W] = k_header.handle;
  assign replica_write = k_run;
  assign replica_commit = k_run & hit;

  // rotate the slot flags
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      m_live <= 1'b0;
      m_run <= 1'b0;
      k_live <= 1'b0;
      k_run <= 1'b0;
      f_live <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
      m_live <= want;
      m_run <= grant;
      k_live <= m_live;
      k_run <= m_run;
      f_live <= k_live;
      stat_miss <= miss;
    end
  end

  // move slot contents only when live
  bier_clock_gate u_m_gate (
    .clk(clk),
    .enable(f_live | head_valid),
    .reset(reset),
    .test_enable(scan_en),
    .gclk(m_clock)
  );

  bier_clock_gate u_k_gate (
    .clk(clk),
    .enable(m_live),
    .reset(reset),
    .test_enable(scan_en),
    .gclk(k_clock)
  );

  bier_clock_gate u_f_gate (
    .clk(clk),
    .enable(k_live),
    .reset(reset),
    .test_enable(scan_en),
    .gclk(f_clock)
  );

  always_ff @(posedge m_clock) begin
    if (reset) begin
      m_header <= '0;
      m_position <= '0;
    end else if (f_more) begin
      m_header <= f_header;
      m_position <= f_position;
    end else begin
      m_header <= head;
      m_position <= head_first;
    end
  end

  always_ff @(posedge k_clock) begin
    if (reset) begin
      k_header <= '0;
      k_position <= '0;
    end else begin
      k_header <= m_header;
      k_position <= m_position;
    end
  end

  always_ff @(posedge f_clock) begin
    if (reset) begin
      f_header <= '0;
    end else begin
      f_header.bits <= cleared;
      f_header.handle <= k_header.handle;
      f_header.entropy <= k_header.entropy;
      f_header.set <= k_header.set;
      f_header.variant <= k_header.variant;
    end
  end

  // show busy flows to the queue
  assign busy_live = {k_live, m_live};
  assign busy_entropy[0] = m_header.entropy;
  assign busy_entropy[1] = k_header.entropy;
  assign live = f_live | m_live | k_live;

  // check the reservation count
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (phase != 2'd3);
      assert (used <= COUNT_W'(QUEUE_DEPTH));
    end
  end

endmodule
