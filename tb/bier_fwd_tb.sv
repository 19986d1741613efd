// Forwarder top-level testbench

`timescale 1ns/1ps

module bier_fwd_tb;

  import bier_tb_pkg::*;

  localparam int MAX_TABLES = 8192;
  localparam int MAX_HEADERS = 16384;
  localparam int MAX_REPLICAS = 131072;
  localparam int unsigned NONE = 32'hffff_ffff;

  // header states in the scoreboard
  localparam int LIVE = 0;
  localparam int DONE = 1;
  localparam int VOID = 2;

  // rep_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_LOW = 3;

  // limits from the specification and the interface
  localparam int LATENCY_LIMIT = 15;
  localparam int LOOP_LIMIT = 3;
  localparam int BIST_CYCLE_LIMIT = 20000;
  localparam real RATE_TARGET = 7.8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  // The bounds below take the deepest header queue that the specification accepts, so they
  // hold for every legal sizing. The top holds at most four headers (two skid entries, hash
  // and dispatch registers).
  localparam int QUEUE_DEPTH_MAX = 6;
  localparam int TOP_HEADER_STAGES = 4;

  // Clocks and resets

  real clk_period = 0.888;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    #(clk_period / 4.0);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // Keep the design's own checks off until the power-on reset has acted. A gate-level run starts
  // the registers in any state, and the engines' queue checks would judge that state.
  initial begin
    $assertoff;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // Design under test

  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [319:0] hdr_data = '0;
  logic [7:0] rep_valid;
  logic [7:0] rep_ready = '1;
  logic [2559:0] rep_data;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [72:0] scan_in = '0;
  logic [72:0] scan_out;

  bier_fwd dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready),
    .rep_data(rep_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and checks

  int errors = 0;
  bit check_ran [string];
  longint cycle_limit = 400000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end else if (errors == 61) begin
      $display("ERROR at cycle %0d: further errors are counted but not shown", cycle);
    end
  endfunction

  function automatic void expect_check(string name);
    if (!check_ran.exists(name)) begin
      check_ran[name] = 1'b0;
    end
  endfunction

  function automatic void mark_check(string name);
    check_ran[name] = 1'b1;
  endfunction

  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string response(bit error);
    if (error) begin
      return "PSLVERR";
    end
    return "OKAY";
  endfunction

  function automatic void phase(string name);
    $display("PHASE %s (cycle %0d, %0d errors so far)", name, cycle, errors);
  endfunction

  task automatic finish_bench();
    foreach (check_ran[name]) begin
      if (!check_ran[name]) begin
        fail($sformatf("check '%s' did not run", name));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("all %0d checks ran, no errors", check_ran.num());
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Random numbers

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Case files

  string case_dir = "tests/cases";
  string case_name = "";
  bit case_ok = 1'b0;
  logic [31:0] meta [0:7];
  logic [143:0] tables [0:MAX_TABLES-1];
  logic [319:0] headers [0:MAX_HEADERS-1];
  logic [351:0] replicas [0:MAX_REPLICAS-1];
  int n_tables = 0;
  int n_headers = 0;
  int n_replicas = 0;
  int case_misses = 0;
  int rep_first [0:MAX_HEADERS-1];
  int rep_count [0:MAX_HEADERS-1];
  int header_misses [0:MAX_HEADERS-1];
  logic [255:0] rep_union [0:MAX_HEADERS-1];
  int max_replicas = 0;
  int max_misses = 0;

  task automatic load_case(string name);
    string base;
    int header_index;
    int last_index;
    int drops;
    int misses;
    base = {case_dir, "/", name};
    case_name = name;
    case_ok = 1'b0;
    n_tables = 0;
    n_headers = 0;
    n_replicas = 0;
    $display("loading case %s from %s", name, base);

    // read and check the meta file
    for (int i = 0; i < 8; i++) begin
      meta[i] = '1;
    end
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] == '1) begin
      fail($sformatf("case %s: %s.meta.hex cannot be read", name, base));
      return;
    end
    for (int i = 1; i < 8; i++) begin
      if (meta[i] == '1) begin
        fail($sformatf("case %s: %s.meta.hex holds %0d lines, expected 8", name, base, i));
        return;
      end
    end
    if (meta[6] != 0 || meta[7] != 0 || meta[5][0] != 1'b1) begin
      fail($sformatf("case %s: meta lines 5 to 7 are %h %h %h, expected order flag 1 and zeros", name, meta[5], meta[6], meta[7]));
      return;
    end
    if (meta[0] >= MAX_TABLES || meta[1] >= MAX_HEADERS || meta[2] >= MAX_REPLICAS || meta[1] > 65536) begin
      fail($sformatf("case %s: %0d table writes, %0d headers, %0d replicas exceed the bench's arrays", name, meta[0], meta[1], meta[2]));
      return;
    end

    // read the three lists, with a sentinel past each end to catch a wrong length
    for (int i = 0; i <= int'(meta[0]); i++) begin
      tables[i] = '1;
    end
    for (int i = 0; i <= int'(meta[1]); i++) begin
      headers[i] = '1;
    end
    for (int i = 0; i <= int'(meta[2]); i++) begin
      replicas[i] = '1;
    end
    $readmemh({base, ".tables.hex"}, tables);
    $readmemh({base, ".headers.hex"}, headers);
    $readmemh({base, ".replicas.hex"}, replicas);
    if ((meta[0] > 0 && tables[meta[0] - 1] == '1) || tables[meta[0]] != '1) begin
      fail($sformatf("case %s: %s.tables.hex does not hold %0d lines", name, base, meta[0]));
      return;
    end
    if ((meta[1] > 0 && headers[meta[1] - 1] == '1) || headers[meta[1]] != '1) begin
      fail($sformatf("case %s: %s.headers.hex does not hold %0d lines", name, base, meta[1]));
      return;
    end
    if ((meta[2] > 0 && replicas[meta[2] - 1] == '1) || replicas[meta[2]] != '1) begin
      fail($sformatf("case %s: %s.replicas.hex does not hold %0d lines", name, base, meta[2]));
      return;
    end
    n_tables = int'(meta[0]);
    n_headers = int'(meta[1]);
    n_replicas = int'(meta[2]);
    case_misses = int'(meta[4]);

    // check the lists against the file format
    for (int i = 0; i < n_tables; i++) begin
      if (tables[i][143:136] > 8'd4 || (tables[i][143:136] == 8'd4 && tables[i][135:128] != 8'd0)) begin
        fail($sformatf("case %s: table write %0d has select %0d index %0d", name, i, tables[i][143:136], tables[i][135:128]));
        return;
      end
    end
    drops = 0;
    for (int i = 0; i < n_headers; i++) begin
      if (headers[i][303:288] != 16'(i)) begin
        fail($sformatf("case %s: header %0d carries handle %h, whose low half is not its index", name, i, headers[i][319:288]));
        return;
      end
      rep_first[i] = 0;
      rep_count[i] = 0;
      rep_union[i] = '0;
      drops += int'(dropped_by_rule(headers[i]));
    end
    if (drops != int'(meta[3])) begin
      fail($sformatf("case %s: expected DROP_COUNT is %0d, but %0d headers have a set above 3 or a zero BitString", name, meta[3], drops));
      return;
    end
    last_index = -1;
    max_replicas = 0;
    for (int k = 0; k < n_replicas; k++) begin
      header_index = int'(replicas[k][351:336]);
      if (header_index < last_index || header_index >= n_headers) begin
        fail($sformatf("case %s: expected replica %0d names header %0d out of order", name, k, header_index));
        return;
      end
      if (replicas[k][319:288] != headers[header_index][319:288]) begin
        fail($sformatf("case %s: expected replica %0d of header %0d carries handle %h", name, k, header_index, replicas[k][319:288]));
        return;
      end
      if (int'(replicas[k][335:320]) != engine_of(headers[header_index])) begin
        fail($sformatf("case %s: expected replica %0d names engine %0d, the hash of header %0d gives %0d", name, k, replicas[k][335:320],
                       header_index, engine_of(headers[header_index])));
        return;
      end
      if (dropped_by_rule(headers[header_index])) begin
        fail($sformatf("case %s: header %0d is dropped by rule but has expected replica %0d", name, header_index, k));
        return;
      end
      if (header_index != last_index) begin
        rep_first[header_index] = k;
      end
      rep_count[header_index]++;
      rep_union[header_index] |= replicas[k][255:0];
      if (rep_count[header_index] > max_replicas) begin
        max_replicas = rep_count[header_index];
      end
      last_index = header_index;
    end

    // A miss clears only its own bit, and a hit clears the bits it sends, so the header bits
    // that no replica carries are the misses.
    misses = 0;
    max_misses = 0;
    for (int i = 0; i < n_headers; i++) begin
      header_misses[i] = dropped_by_rule(headers[i]) ? 0 : popcount(headers[i][255:0]) - popcount(rep_union[i]);
      if ((rep_union[i] & ~headers[i][255:0]) != '0) begin
        fail($sformatf("case %s: replicas of header %0d carry bits that the header lacks", name, i));
        return;
      end
      misses += header_misses[i];
      if (header_misses[i] > max_misses) begin
        max_misses = header_misses[i];
      end
    end
    if (misses != case_misses) begin
      fail($sformatf("case %s: expected MISS_COUNT is %0d, but the header bits that no replica carries number %0d", name,
                     case_misses, misses));
      return;
    end
    case_ok = 1'b1;
    $display("case %s: %0d table writes, %0d headers, %0d replicas, %0d drops, %0d misses", name, n_tables, n_headers, n_replicas,
             meta[3], meta[4]);
  endtask

  // Scoreboard

  int sb_state [int unsigned];
  int sb_next [int unsigned];
  int unsigned sb_prev [int unsigned];
  longint sb_take [int unsigned];
  longint sb_first [int unsigned];
  longint sb_last [int unsigned];
  longint sb_gap [int unsigned];
  longint sb_finish [int unsigned];
  int unsigned flow_last [int unsigned];
  longint sb_ahead [int unsigned];
  longint sb_first_moment [int unsigned];
  longint sb_last_moment [int unsigned];
  longint sb_moment_gap [int unsigned];
  longint engine_pending [ENGINES];
  int unsigned phase_handles [$];
  int outstanding = 0;

  // counts since the last core reset, and expected counter values
  longint headers_taken = 0;
  longint replicas_taken = 0;
  longint expected_drops = 0;
  longint expected_misses = 0;
  bit drops_known = 1'b1;
  bit misses_known = 1'b1;
  longint last_transfer = 0;
  longint last_take = 0;
  longint last_ready = 0;

  // a probe collects replicas without judging them
  bit probe_mode = 1'b0;
  int probe_seen = 0;
  int probe_matched = 0;
  int probe_expected = 0;

  function automatic int index_of(int unsigned handle);
    return int'(handle[15:0]);
  endfunction

  // Give each pass its own handles: the case's tag, scrambled by the pass number, over the index.
  function automatic int unsigned pass_handle(int pass, int index);
    logic [15:0] tag;
    tag = headers[index][319:304] ^ 16'(pass * 40503);
    return {tag, 16'(index)};
  endfunction

  function automatic logic [319:0] header_of(int unsigned handle);
    logic [319:0] header;
    header = headers[index_of(handle)];
    header[319:288] = handle;
    return header;
  endfunction

  function automatic void take_header(int unsigned handle, longint moment);
    int index;
    logic [19:0] entropy;
    index = index_of(handle);
    entropy = headers[index][275:256];
    headers_taken++;
    last_take = moment;
    phase_handles.push_back(handle);
    sb_take[handle] = moment;
    sb_next[handle] = rep_first[index];
    sb_prev[handle] = NONE;
    if (dropped_by_rule(headers[index])) begin
      expected_drops++;
    end
    if (rep_count[index] == 0) begin
      sb_state[handle] = DONE;
      sb_finish[handle] = moment;
      return;
    end
    sb_state[handle] = LIVE;
    outstanding++;
    sb_ahead[handle] = engine_pending[engine_of(headers[index])];
    engine_pending[engine_of(headers[index])] += rep_count[index];
    if (flow_last.exists(32'(entropy))) begin
      sb_prev[handle] = flow_last[32'(entropy)];
    end
    flow_last[32'(entropy)] = handle;
  endfunction

  function automatic void check_replica(int engine, logic [319:0] data, longint moment, longint since);
    int unsigned handle;
    int index;
    int k;
    logic [351:0] expected;
    logic [319:0] want;
    handle = data[319:288];
    replicas_taken++;
    last_transfer = moment;

    if (probe_mode) begin
      probe_seen++;
      if (sb_state.exists(handle) && sb_state[handle] == LIVE) begin
        expected = replicas[sb_next[handle]];
        want = {handle, expected[287:0]};
        if (data == want && int'(expected[335:320]) == engine) begin
          probe_matched++;
          sb_next[handle]++;
        end
      end
      return;
    end

    if (!sb_state.exists(handle)) begin
      fail($sformatf("east port %0d: replica with handle %h names no header taken at the west port, data %h", engine, handle, data));
      return;
    end
    if (sb_state[handle] == VOID) begin
      fail($sformatf("east port %0d: stale replica of header %h, which a reset or BIST start removed", engine, handle));
      return;
    end
    if (sb_state[handle] == DONE) begin
      fail($sformatf("east port %0d: extra replica of header %h after all %0d expected ones, data %h", engine, handle,
                     rep_count[index_of(handle)], data));
      return;
    end

    index = index_of(handle);
    k = sb_next[handle];
    expected = replicas[k];
    want = {handle, expected[287:0]};
    if (int'(expected[335:320]) != engine) begin
      fail($sformatf("header %h replica %0d: expected on east port %0d, got it on port %0d", handle, k - rep_first[index],
                     expected[335:320], engine));
    end
    if (data != want) begin
      fail($sformatf("header %h replica %0d on port %0d: expected port %h label %h bits %h, got port %h label %h bits %h", handle,
                     k - rep_first[index], engine, want[287:276], want[275:256], want[255:0], data[287:276], data[275:256],
                     data[255:0]));
    end
    if (k == rep_first[index]) begin
      if (sb_prev[handle] != NONE && sb_state[sb_prev[handle]] == LIVE) begin
        fail($sformatf("header %h: first replica left before header %h of the same flow (entropy %h) had finished", handle,
                       sb_prev[handle], headers[index][275:256]));
      end
      sb_first[handle] = since;
      sb_gap[handle] = 0;
      sb_first_moment[handle] = moment;
      sb_moment_gap[handle] = 0;
    end else begin
      if (since - sb_last[handle] > sb_gap[handle]) begin
        sb_gap[handle] = since - sb_last[handle];
      end
      if (moment - sb_last_moment[handle] > sb_moment_gap[handle]) begin
        sb_moment_gap[handle] = moment - sb_last_moment[handle];
      end
    end
    sb_last[handle] = since;
    sb_last_moment[handle] = moment;
    engine_pending[int'(expected[335:320])]--;
    sb_next[handle] = k + 1;
    if (k + 1 == rep_first[index] + rep_count[index]) begin
      sb_state[handle] = DONE;
      sb_finish[handle] = moment;
      outstanding--;
    end
  endfunction

  // Remove every header in flight, so that any later replica of it is stale.
  function automatic void void_headers();
    foreach (phase_handles[i]) begin
      if (sb_state[phase_handles[i]] == LIVE) begin
        sb_state[phase_handles[i]] = VOID;
      end
    end
    outstanding = 0;
    flow_last.delete();
    for (int e = 0; e < ENGINES; e++) begin
      engine_pending[e] = 0;
    end
  endfunction

  function automatic void report_unfinished(string what);
    int shown;
    int unsigned handle;
    shown = 0;
    foreach (phase_handles[i]) begin
      handle = phase_handles[i];
      if (sb_state[handle] == LIVE && shown < 5) begin
        fail($sformatf("%s: header %h (taken at cycle %0d) has %0d of %0d replicas", what, handle, sb_take[handle],
                       sb_next[handle] - rep_first[index_of(handle)], rep_count[index_of(handle)]));
        shown++;
      end
    end
  endfunction

  // Stream drivers and monitors

  int unsigned send_queue [$];
  int gap_percent = 0;
  bit source_hold = 1'b0;
  int unsigned offered = 0;
  bit header_taken = 1'b0;
  int epoch = 0;

  int ready_mode [ENGINES];
  int ready_percent [ENGINES];
  int ready_period [ENGINES];
  int ready_low [ENGINES];
  bit held [ENGINES];
  logic [319:0] held_data [ENGINES];
  longint since [ENGINES];

  bit monitor_armed = 1'b0;
  bit expect_closed = 1'b1;
  bit closed_reported = 1'b0;
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  realtime rst_rise_time = 0;
  realtime preset_rise_time = 0;
  bit reset_reported = 1'b0;
  longint pclk_reset_fall = 0;
  bit preset_reported = 1'b0;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      ready_mode[e] = READY_HIGH;
      ready_percent[e] = 100;
      ready_period[e] = 1;
      ready_low[e] = 0;
      held[e] = 1'b0;
      held_data[e] = '0;
      since[e] = 0;
    end
  end

  function automatic void set_ready_all(int mode, int percent, int period, int low);
    for (int e = 0; e < ENGINES; e++) begin
      ready_mode[e] = mode;
      ready_percent[e] = percent;
      ready_period[e] = period;
      ready_low[e] = low;
    end
  endfunction

  always @(negedge clk) begin
    logic [319:0] data;
    bit in_reset;

    // watchdog
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_bench();
    end

    // drive rep_ready for this cycle
    for (int e = 0; e < ENGINES; e++) begin
      case (ready_mode[e])
        READY_RANDOM: rep_ready[e] = chance(ready_percent[e]);
        READY_PERIODIC: rep_ready[e] = (cycle % ready_period[e]) >= ready_low[e];
        READY_LOW: rep_ready[e] = 1'b0;
        default: rep_ready[e] = 1'b1;
      endcase
    end

    // ports closed from the third cycle after rst_n falls until two cycles after it rises
    in_reset = !rst_n && cycle >= rst_fall_cycle + 3;
    if (monitor_armed && (in_reset || (rst_n && rst_rise_cycle > rst_fall_cycle && cycle < rst_rise_cycle + 3))) begin
      if ((hdr_ready || rep_valid != '0) && !reset_reported) begin
        fail($sformatf("core reset from cycle %0d: hdr_ready %b rep_valid %b, expected both low from the third cycle of the reset until two cycles after it",
                       rst_fall_cycle, hdr_ready, rep_valid));
        reset_reported = 1'b1;
      end
    end

    // forwarding enable, judged once the reset check above has let go
    if (monitor_armed && expect_closed && rst_n && cycle >= rst_rise_cycle + 3 && hdr_ready && !closed_reported) begin
      fail("hdr_ready is high while CTRL.ENABLE is clear");
      closed_reported = 1'b1;
    end

    // east ports
    for (int e = 0; e < ENGINES; e++) begin
      data = rep_data[320*e +: 320];
      if (!rst_n) begin
        held[e] = 1'b0;
      end else begin
        if (held[e] && monitor_armed) begin
          if (!rep_valid[e]) begin
            fail($sformatf("east port %0d dropped rep_valid before its replica %h was taken", e, held_data[e][319:288]));
          end else if (data != held_data[e]) begin
            fail($sformatf("east port %0d changed rep_data before the transfer: held handle %h, now %h", e, held_data[e][319:288],
                           data[319:288]));
          end
        end
        if (rep_valid[e] && !held[e]) begin
          since[e] = cycle;
        end
        if (rep_valid[e] && rep_ready[e]) begin
          if (monitor_armed) begin
            check_replica(e, data, cycle + 1, since[e]);
          end
          held[e] = 1'b0;
        end else begin
          held[e] = rep_valid[e];
          held_data[e] = data;
        end
      end
    end

    // west port
    if (header_taken) begin
      hdr_valid = 1'b0;
      header_taken = 1'b0;
    end
    if (!rst_n) begin
      hdr_valid = 1'b0;
    end else if (!hdr_valid && !source_hold && send_queue.size() > 0 && !chance(gap_percent)) begin
      offered = send_queue.pop_front();
      hdr_data = header_of(offered);
      hdr_valid = 1'b1;
    end
    if (hdr_ready) begin
      last_ready = cycle;
    end
    if (hdr_valid && hdr_ready) begin
      take_header(offered, cycle + 1);
      header_taken = 1'b1;
    end
  end

  // APB port: pready is low from the third pclk cycle after presetn falls (its synchronizer's delay)
  always @(negedge pclk) begin
    if (monitor_armed && !presetn && pclk_cycle > pclk_reset_fall + 2 && pready && !preset_reported) begin
      fail($sformatf("pready is high %0d pclk cycles after presetn fell, expected low from the third cycle",
                     pclk_cycle - pclk_reset_fall));
      preset_reported = 1'b1;
    end
  end

  // APB master

  bit apb_lock = 1'b0;
  int apb_timeout = 200;
  int apb_accesses = 0;
  int apb_wait = 0;

  // One access, driven and sampled on falling pclk edges. done is clear when presetn cut it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit done);
    apb_access_from(1'b0, write, address, wdata, rdata, error, done);
  endtask

  // With at_once set, the setup phase starts now, and the caller must stand on a falling pclk edge.
  task automatic apb_access_from(input bit at_once, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output bit error, output bit done);
    int waited;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    while (apb_lock) begin
      @(negedge pclk);
    end
    apb_lock = 1'b1;
    if (!at_once) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      apb_lock = 1'b0;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready && presetn && waited < apb_timeout) begin
      @(negedge pclk);
      waited++;
    end
    if (presetn && pready) begin
      rdata = prdata;
      error = pslverr;
      done = 1'b1;
      @(negedge pclk);
    end else if (presetn) begin
      fail($sformatf("APB %s of %h: no pready in %0d pclk cycles", access_kind(write), address, apb_timeout));
    end
    psel = 1'b0;
    penable = 1'b0;
    apb_wait = waited;
    apb_accesses++;
    apb_lock = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, address, data, rdata, error, done);
    if (done && error) begin
      fail($sformatf("APB write of %h to %h: expected OKAY, got PSLVERR", data, address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(1'b0, address, '0, data, error, done);
    if (done && error) begin
      fail($sformatf("APB read of %h: expected OKAY, got PSLVERR", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
    end
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, address, data, rdata, error, done);
    if (done && !error) begin
      fail($sformatf("%s: write of %h to %h ended OKAY, expected PSLVERR", what, data, address));
    end
  endtask

  task automatic reg_read_refused(logic [11:0] address, string what);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b0, address, '0, rdata, error, done);
    if (done && !error) begin
      fail($sformatf("%s: read of %h ended OKAY with %h, expected PSLVERR", what, address, rdata));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Table loading

  logic [31:0] staged [4];
  bit staged_known = 1'b0;
  int table_writes_done = 0;

  // Write table lines first to last, skipping staged words that already hold the value.
  task automatic write_tables(int first, int last, bit variants_only);
    logic [143:0] line;
    logic [7:0] select;
    int words;
    for (int i = first; i <= last; i++) begin
      line = tables[i];
      select = line[143:136];
      if (select == 8'd4) begin
        reg_write(REG_VARIANTS, {24'd0, line[7:0]});
      end else if (!variants_only) begin
        words = select == 8'd0 ? 2 : (select == 8'd3 ? 1 : 4);
        for (int w = 0; w < words; w++) begin
          if (!staged_known || staged[w] != line[32*w +: 32]) begin
            reg_write(REG_TBL_DATA0 + 12'(4 * w), line[32*w +: 32]);
            staged[w] = line[32*w +: 32];
          end
        end
        staged_known = 1'b1;
        reg_write(REG_TBL_WRITE, {21'd0, select[2:0], line[135:128]});
        table_writes_done++;
      end
    end
  endtask

  task automatic enable_forwarding();
    expect_closed = 1'b0;
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic disable_forwarding();
    reg_write(REG_CTRL, 32'd0);
    expect_closed = 1'b1;
    closed_reported = 1'b0;
  endtask

  task automatic configure();
    phase($sformatf("load %0d table writes of case %s", n_tables, case_name));
    write_tables(0, n_tables - 1, 1'b0);
    enable_forwarding();
  endtask

  // Resets

  task automatic core_reset(int length);
    core_reset_fall();
    repeat (length) @(negedge clk);
    core_reset_rise();
  endtask

  task automatic core_reset_fall();
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    core_resets++;
    reset_reported = 1'b0;
    send_queue.delete();
    void_headers();
    headers_taken = 0;
    replicas_taken = 0;
    expected_drops = 0;
    expected_misses = 0;
    drops_known = 1'b1;
    misses_known = 1'b1;
    staged_known = 1'b0;
    expect_closed = 1'b1;
    closed_reported = 1'b0;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    rst_rise_time = $realtime;
  endtask

  // Wait out the pclk cycles after a core reset in which an access ends with PSLVERR.
  task automatic core_reset_settled(int length);
    core_reset(length);
    wait_core_settled();
    repeat (2) @(negedge pclk);
  endtask

  bit preset_in_traffic = 1'b0;

  task automatic apb_reset(int length);
    @(negedge pclk);
    apb_reset_now(length);
  endtask

  // The caller stands on a falling pclk edge.
  task automatic apb_reset_now(int length);
    presetn = 1'b0;
    preset_in_traffic |= outstanding > 0;
    pclk_reset_fall = pclk_cycle;
    preset_reported = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    preset_rise_time = $realtime;
  endtask

  // Hold both resets from time zero, then release them. Outputs are judged only after this.
  task automatic start_up();
    phase("power-on reset");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(negedge clk);
    repeat (6) @(negedge pclk);
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    wait_core_settled();
    monitor_armed = 1'b1;
  endtask

  // Wait out the window after rst_n rises in which an access ends with PSLVERR: 70 clk cycles,
  // then four pclk cycles for the APB half to see the core's alive flag.
  task automatic wait_core_settled();
    while (cycle < rst_rise_cycle + 70) begin
      @(negedge clk);
    end
    repeat (4) @(negedge pclk);
  endtask

  // Traffic

  task automatic queue_pass(int first, int count);
    for (int i = first; i < first + count; i++) begin
      send_queue.push_back(pass_handle(epoch, i));
    end
    epoch++;
    if (first == 0 && count == n_headers) begin
      expected_misses += case_misses;
    end else begin
      misses_known = 1'b0;
    end
  endtask

  task automatic wait_quiet(longint limit, string what);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || hdr_valid || outstanding > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not finished after %0d cycles (%0d headers queued, %0d in flight)", what, limit, send_queue.size(),
                       outstanding));
        report_unfinished(what);
        return;
      end
    end
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status[ST_IDLE] && rep_valid == '0) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail($sformatf("%s: STATUS.IDLE still clear after %0d reads (STATUS %h)", what, polls, status));
        break;
      end
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    reg_read(REG_HDR_COUNT, value);
    if (value != 32'(headers_taken)) begin
      fail($sformatf("%s: HDR_COUNT is %0d, expected %0d headers taken", what, value, headers_taken));
    end
    reg_read(REG_REP_COUNT, value);
    if (value != 32'(replicas_taken)) begin
      fail($sformatf("%s: REP_COUNT is %0d, expected %0d replicas taken", what, value, replicas_taken));
    end
    reg_read(REG_DROP_COUNT, value);
    if (drops_known && value != 32'(expected_drops)) begin
      fail($sformatf("%s: DROP_COUNT is %0d, expected %0d", what, value, expected_drops));
    end
    reg_read(REG_MISS_COUNT, value);
    if (misses_known && value != 32'(expected_misses)) begin
      fail($sformatf("%s: MISS_COUNT is %0d, expected %0d", what, value, expected_misses));
    end
    mark_check("counters");
  endtask

  // Take the drop and miss counters as they stand, after a step whose drops the bench can only bound.
  task automatic resync_counters();
    logic [31:0] value;
    reg_read(REG_DROP_COUNT, value);
    expected_drops = value;
    drops_known = 1'b1;
    reg_read(REG_MISS_COUNT, value);
    expected_misses = value;
    misses_known = 1'b1;
  endtask

  task automatic run_pass(int first, int count, string what);
    longint limit;
    phase_handles.delete();
    queue_pass(first, count);
    limit = 2000 + longint'(count) * (max_replicas + 4) * 8;
    wait_quiet(limit, what);
    wait_idle(what);
    check_counters(what);
    mark_check("replicas");
  endtask

  // BIST helpers

  task automatic wait_bist_end(longint limit, output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[ST_BIST_DONE] || status[ST_BIST_ABORTED] || !(status[ST_BIST_WAIT] || status[ST_BIST_RUN])) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("BIST not finished after %0d cycles (STATUS %h)", limit, status));
        break;
      end
      repeat (20) @(negedge pclk);
    end
  endtask

  task automatic check_bist_states(logic [1:0] state, int faulty, int fault_address, string what);
    logic [31:0] value;
    logic [1:0] want;
    for (int m = 0; m < MACROS; m++) begin
      reg_read(REG_BIST_MACRO + 12'(4 * m), value);
      want = m == faulty ? BIST_FAILED : state;
      if (value[1:0] != want) begin
        fail($sformatf("%s: BIST_MACRO[%0d] (engine %0d macro %0d) state %0d, expected %0d", what, m, m / 4, m % 4, value[1:0], want));
      end else if (m == faulty && value[15:8] != 8'(fault_address)) begin
        fail($sformatf("%s: BIST_MACRO[%0d] first failing address %0d, expected the planted %0d", what, m, value[15:8], fault_address));
      end
    end
  endtask

  // Drop count after a BIST start: every header that lost replicas, and every header dropped by
  // rule, is counted. A header that ended without replicas by misses, or finished its last
  // replica while still in one of the 24 contexts, may also be counted.
  task automatic check_flush_drops(longint drops_before, string what);
    logic [31:0] value;
    int ruled;
    int unfinished;
    int silent;
    int unsigned handle;
    ruled = 0;
    unfinished = 0;
    silent = 0;
    foreach (phase_handles[i]) begin
      handle = phase_handles[i];
      if (dropped_by_rule(headers[index_of(handle)])) begin
        ruled++;
      end else if (rep_count[index_of(handle)] == 0) begin
        silent++;
      end else if (sb_state[handle] == LIVE) begin
        unfinished++;
      end
    end
    reg_read(REG_DROP_COUNT, value);
    value = value - 32'(drops_before);
    $display("%s: %0d headers taken, %0d unfinished, %0d dropped by rule, DROP_COUNT rose by %0d", what, phase_handles.size(),
             unfinished, ruled, value);
    if (value < 32'(ruled + unfinished) || value > 32'(ruled + unfinished + silent + ENGINES * CONTEXTS)) begin
      fail($sformatf("%s: DROP_COUNT rose by %0d, expected %0d to %0d", what, value, ruled + unfinished,
                     ruled + unfinished + silent + ENGINES * CONTEXTS));
    end
    mark_check("flush drops");
  endtask

  // Tests

  string test_name = "";
  string case_list = "";
  int header_limit = 0;
  int passes = 1;
  int fault_engine = -1;
  int fault_macro = -1;
  int fault_address = 0;

  // split a +case list at its commas
  function automatic void case_names_into(string list, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic int limited(int count);
    return header_limit > 0 && header_limit < count ? header_limit : count;
  endfunction

  // The engine that serves the most replicas among the first count headers
  function automatic int busiest_engine(int count);
    int load [ENGINES];
    int best;
    for (int e = 0; e < ENGINES; e++) begin
      load[e] = 0;
    end
    for (int i = 0; i < count; i++) begin
      int engine;
      engine = engine_of(headers[i]);
      load[engine] += rep_count[i];
    end
    best = 0;
    for (int e = 1; e < ENGINES; e++) begin
      if (load[e] > load[best]) begin
        best = e;
      end
    end
    return best;
  endfunction

  // Offer every header of the loaded case back to back with rep_ready high, and measure the
  // replicas taken a cycle between the first eighth of the headers and the last one.
  task automatic measure_rate(string figure, bit judged);
    longint fill;
    longint window_start;
    longint window_end;
    longint replicas_start;
    longint replicas_end;
    longint total;
    real rate;
    phase_handles.delete();
    phase($sformatf("case %s: %0d passes of %0d headers, rep_ready high, a header offered every cycle", case_name, passes,
                    n_headers));
    total = longint'(passes) * n_headers;
    fill = total / 8 > 64 ? total / 8 : 64;
    for (int p = 0; p < passes; p++) begin
      queue_pass(0, n_headers);
    end
    while (headers_taken < fill && send_queue.size() > 0) begin
      @(negedge clk);
    end
    window_start = cycle;
    replicas_start = replicas_taken;
    while (send_queue.size() > 0 || hdr_valid) begin
      @(negedge clk);
    end
    window_end = cycle;
    replicas_end = replicas_taken;
    wait_quiet(20000 + total * 8, case_name);
    if (window_end - window_start < 300) begin
      fail($sformatf("case %s: steady-state window of %0d cycles is too short to measure", case_name, window_end - window_start));
    end else begin
      rate = real'(replicas_end - replicas_start) / real'(window_end - window_start);
      $display("case %s: %0d replicas in cycles %0d to %0d", case_name, replicas_end - replicas_start, window_start, window_end);
      $display("FIGURE %s %0.2f", figure, rate);
      if (judged) begin
        $display("FIGURE workload_start_ns %0d", longint'(real'(window_start) * clk_period));
        $display("FIGURE workload_end_ns %0d", longint'(real'(window_end) * clk_period));
        if (rate < RATE_TARGET) begin
          fail($sformatf("case %s: %0.2f replicas a cycle, the specification needs at least %0.1f", case_name, rate, RATE_TARGET));
        end
      end
      mark_check($sformatf("throughput on %s", case_name));
    end
    wait_idle(case_name);
    check_counters(case_name);
  endtask

  // The first case is the balanced workload, held to the specification's rate. Each later case
  // only reports its rate under its own name, such as replicas_per_cycle_random.
  task automatic test_workload();
    string names [$];
    case_names_into(case_list, names);
    expect_check("replicas");
    expect_check("counters");
    foreach (names[n]) begin
      expect_check($sformatf("throughput on %s", names[n]));
    end
    start_up();
    foreach (names[n]) begin
      load_case(names[n]);
      if (!case_ok) begin
        continue;
      end
      configure();
      resync_counters();
      measure_rate(n == 0 ? "replicas_per_cycle" : $sformatf("replicas_per_cycle_%s", names[n]), n == 0);
    end
    mark_check("replicas");
  endtask

  task automatic test_latency();
    logic [31:0] misses;
    logic [31:0] misses_before;
    int unsigned handle;
    int count;
    longint latency;
    longint worst_latency;
    longint worst_gap;
    int measured;
    expect_check("replicas");
    expect_check("counters");
    expect_check("first replica latency");
    expect_check("loop interval");
    start_up();
    configure();
    resync_counters();
    count = limited(n_headers);

    phase($sformatf("latency: %0d headers of case %s, each alone on an idle forwarder", count, case_name));
    phase_handles.delete();
    worst_latency = 0;
    worst_gap = 0;
    measured = 0;
    misses_before = 32'(expected_misses);
    for (int i = 0; i < count; i++) begin
      handle = pass_handle(epoch, i);
      send_queue.push_back(handle);
      wait_quiet(3000, $sformatf("latency header %0d", i));
      repeat (8) @(negedge clk);
      reg_read(REG_MISS_COUNT, misses);
      if (rep_count[i] > 0 && sb_state[handle] == DONE && misses == misses_before) begin
        latency = sb_first[handle] - sb_take[handle];
        measured++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("header %h: first replica %0d cycles after the header was taken, the limit is %0d", handle, latency,
                         LATENCY_LIMIT));
        end
        if (rep_count[i] > 1) begin
          if (sb_gap[handle] > worst_gap) begin
            worst_gap = sb_gap[handle];
          end
          if (sb_gap[handle] > LOOP_LIMIT) begin
            fail($sformatf("header %h: %0d cycles between consecutive replicas of a lone flow, the limit is %0d", handle,
                           sb_gap[handle], LOOP_LIMIT));
          end
          mark_check("loop interval");
        end
        mark_check("first replica latency");
      end
      misses_before = misses;
    end
    epoch++;
    if (count == n_headers) begin
      expected_misses += case_misses;
    end else begin
      misses_known = 1'b0;
    end
    $display("latency: %0d headers measured", measured);
    $display("FIGURE first_replica_cycles %0d", worst_latency);
    $display("FIGURE loop_cycles %0d", worst_gap);
    wait_idle("latency");
    check_counters("latency");
    mark_check("replicas");
  endtask

  task automatic bist_start();
    reg_write(REG_BIST_CTRL, 32'd1);
    expect_closed = 1'b1;
    closed_reported = 1'b0;
  endtask

  // Read every macro's state and address, and sort the outcome of a BIST that an ABORT may have
  // ended. A run must read either fully aborted or fully done, never a mix of the two.
  task automatic bist_outcome(int faulty, int fault_address, int full_cycles, bit judge_cycles, string what,
                              output bit aborted, output int count);
    logic [31:0] status;
    logic [31:0] value;
    int not_run;
    int finished;
    int wrong;
    read_status(status);
    reg_read(REG_BIST_CYCLES, value);
    count = int'(value);
    not_run = 0;
    finished = 0;
    wrong = 0;
    for (int m = 0; m < MACROS; m++) begin
      logic [31:0] macro;
      reg_read(REG_BIST_MACRO + 12'(4 * m), macro);
      if (macro[1:0] == BIST_NOT_RUN && macro[15:8] == 8'd0) begin
        not_run++;
      end else if (m == faulty ? (macro[1:0] == BIST_FAILED && macro[15:8] == 8'(fault_address)) : macro[1:0] == BIST_PASSED) begin
        finished++;
      end else begin
        wrong++;
      end
    end
    aborted = status[ST_BIST_ABORTED];
    if (status[ST_BIST_WAIT] || status[ST_BIST_RUN] || status[ST_BIST_DONE] == status[ST_BIST_ABORTED]) begin
      fail($sformatf("%s: STATUS %h, expected exactly one of DONE and ABORTED, WAIT and RUN clear", what, status));
    end else if (aborted && (not_run != MACROS || status[ST_BIST_FAIL])) begin
      fail($sformatf("%s: aborted at BIST cycle %0d, but %0d macros read done, %0d otherwise, FAIL %0d; expected all %0d \"not run\" with address 0",
                     what, count, finished, wrong, status[ST_BIST_FAIL], MACROS));
    end else if (!aborted && (finished != MACROS || status[ST_BIST_FAIL] != (faulty >= 0))) begin
      fail($sformatf("%s: done after %0d BIST cycles, but %0d macros read \"not run\", %0d otherwise, FAIL %0d", what, count, not_run,
                     wrong, status[ST_BIST_FAIL]));
    end else if (judge_cycles && (aborted ? count > full_cycles : count != full_cycles)) begin
      fail($sformatf("%s: %s with BIST_CYCLES %0d, a full run takes %0d", what, bist_end(aborted), count, full_cycles));
    end
  endtask

  function automatic string bist_end(bit aborted);
    if (aborted) begin
      return "aborted";
    end
    return "done";
  endfunction

  // Start BIST, then write ABORT on the first pclk edge delay clk cycles after the START write began.
  task automatic bist_abort_after(int delay, int faulty, int fault_address, int full_cycles, output bit aborted,
                                  output int count);
    longint start;
    logic [31:0] status;
    @(negedge pclk);
    start = cycle;
    bist_start();
    while (cycle < start + delay) begin
      @(negedge clk);
    end
    reg_write(REG_BIST_CTRL, 32'd2);
    wait_bist_end(40000, status);
    bist_outcome(faulty, fault_address, full_cycles, 1'b1, $sformatf("ABORT %0d clk cycles after START", delay), aborted, count);
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] value;
    int faulty;
    int probes;
    int full_cycles;
    expect_check("not run before BIST");
    expect_check("BIST states");
    expect_check("BIST refusals");
    expect_check("BIST cycles");
    expect_check("not run after core reset");
    expect_check("access right after START");
    expect_check("access right after ABORT");
    expect_check("abort at the end of March");
    if (fault_engine < 0) begin
      expect_check("replicas");
      expect_check("tables lost");
    end else begin
      expect_check("abort in March");
    end
    faulty = fault_engine < 0 ? -1 : 4 * fault_engine + fault_macro;
    start_up();

    phase("BIST states before any BIST");
    check_bist_states(BIST_NOT_RUN, -1, 0, "before any BIST");
    reg_expect(REG_BIST_CYCLES, 32'd0, '1, "BIST_CYCLES before any BIST");
    reg_expect(REG_STATUS, 32'd0, 32'h3f, "STATUS before any BIST");
    mark_check("not run before BIST");
    if (fault_engine < 0) begin
      configure();
      resync_counters();
      phase("traffic before BIST");
      run_pass(0, limited(n_headers), "before BIST");
    end
    reg_write(REG_VARIANTS, 32'h0000_00e4);

    phase(fault_engine < 0 ? "BIST with no fault" : $sformatf("BIST with a fault planted in engine %0d macro %0d address %0d",
                                                              fault_engine, fault_macro, fault_address));
    bist_start();
    read_status(status);
    if (status[ST_ENABLE] || !(status[ST_BIST_WAIT] || status[ST_BIST_RUN]) || status[ST_BIST_DONE]) begin
      fail($sformatf("STATUS %h just after BIST_CTRL.START, expected ENABLE clear, WAIT or RUN set, DONE clear", status));
    end
    reg_expect(REG_BIST_MACRO, {30'd0, BIST_RUNNING}, 32'h3, "BIST_MACRO[0] while BIST runs");
    reg_write_refused(REG_TBL_WRITE, 32'h0000_0105, "table write while BIST runs");
    reg_write_refused(REG_VARIANTS, 32'h0000_001b, "VARIANTS write while BIST runs");
    reg_write_refused(REG_CTRL, 32'd1, "CTRL.ENABLE while BIST runs");
    reg_write_refused(REG_BIST_CTRL, 32'd1, "BIST start while BIST runs");
    mark_check("BIST refusals");
    wait_bist_end(40000, status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_ABORTED] || status[ST_BIST_RUN] || status[ST_BIST_WAIT] || status[ST_ENABLE] ||
        status[ST_BIST_FAIL] != (fault_engine >= 0)) begin
      fail($sformatf("STATUS %h after BIST, expected DONE set, FAIL %0d, ENABLE, WAIT, RUN and ABORTED clear", status,
                     fault_engine >= 0));
    end
    check_bist_states(BIST_PASSED, faulty, fault_address, "after BIST");
    mark_check("BIST states");
    reg_read(REG_BIST_CYCLES, value);
    $display("FIGURE bist_cycles %0d", value);
    full_cycles = int'(value);
    if (value < MARCH_OPERATIONS || value >= BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST_CYCLES is %0d, expected at least %0d March operations and under %0d", value, MARCH_OPERATIONS,
                     BIST_CYCLE_LIMIT));
    end
    mark_check("BIST cycles");
    reg_expect(REG_VARIANTS, 32'h0000_00e4, 32'hff, "VARIANTS after a refused write");
    reg_expect(REG_CTRL, 32'd0, 32'd1, "CTRL after BIST");
    repeat (50) @(negedge clk);

    if (fault_engine < 0) begin
      phase("forwarding on the tables that BIST left");
      enable_forwarding();
      resync_counters();
      phase_handles.delete();
      probe_mode = 1'b1;
      probe_seen = 0;
      probe_matched = 0;
      probe_expected = 0;
      probes = 0;
      for (int i = 0; i < limited(n_headers) && probes < 8; i++) begin
        if (rep_count[i] > 0) begin
          send_queue.push_back(pass_handle(epoch, i));
          probes++;
          probe_expected += rep_count[i];
        end
      end
      epoch++;
      while (send_queue.size() > 0 || hdr_valid) begin
        @(negedge clk);
      end
      repeat (3000) @(negedge clk);
      wait_idle("probe");
      probe_mode = 1'b0;
      void_headers();
      $display("probe: %0d headers, %0d replicas seen, %0d of the %0d expected ones", probes, probe_seen, probe_matched,
               probe_expected);
      if (probes == 0 || (probe_matched == probe_expected && probe_seen == probe_expected)) begin
        fail("forwarding after BIST without rewriting the tables gave the case's replicas, expected the tables to be lost");
      end
      mark_check("tables lost");
      disable_forwarding();

      phase("rewrite tables after BIST, then traffic");
      staged_known = 1'b0;
      configure();
      resync_counters();
      run_pass(0, limited(n_headers), "after BIST");
    end else begin
      phase("START and ABORT together, then abort in March");
      reg_write(REG_BIST_CTRL, 32'd3);
      expect_closed = 1'b1;
      closed_reported = 1'b0;
      do begin
        read_status(status);
      end while (status[ST_BIST_WAIT] && !status[ST_BIST_RUN]);
      if (!status[ST_BIST_RUN]) begin
        fail($sformatf("STATUS %h after a write of START and ABORT to an idle BIST, expected March running", status));
      end
      reg_write_refused(REG_BIST_CTRL, 32'd3, "START and ABORT while BIST runs");
      read_status(status);
      if (!status[ST_BIST_RUN] || status[ST_BIST_ABORTED]) begin
        fail($sformatf("STATUS %h after a refused START and ABORT, expected March still running", status));
      end
      reg_write(REG_BIST_CTRL, 32'd2);
      read_status(status);
      if (!status[ST_BIST_ABORTED] || status[ST_BIST_RUN] || status[ST_BIST_WAIT] || status[ST_BIST_DONE] || status[ST_ENABLE]) begin
        fail($sformatf("STATUS %h after ABORT, expected ABORTED set and ENABLE, WAIT, RUN, DONE clear", status));
      end
      check_bist_states(BIST_NOT_RUN, -1, 0, "after ABORT");
      mark_check("abort in March");
    end

    // Run these on a 1 ns pclk, so that each access follows the command by a few clk cycles.
    phase("accesses right after START and ABORT, pclk 1 ns");
    begin
      real nominal;
      logic [31:0] data;
      bit error;
      bit done;
      bit aborted;
      int count;
      nominal = pclk_period;
      pclk_period = 1.0;
      repeat (4) @(negedge pclk);
      bist_start();
      apb_access(1'b1, REG_TBL_WRITE, 32'h0000_0105, data, error, done);
      if (!done || !error) begin
        fail($sformatf("TBL_WRITE right after BIST_CTRL.START ended %s, expected PSLVERR", done ? response(error) : "without pready"));
      end
      read_status(status);
      if (!(status[ST_BIST_WAIT] || status[ST_BIST_RUN]) || status[ST_BIST_DONE] || status[ST_BIST_ABORTED]) begin
        fail($sformatf("STATUS %h right after START and one access, expected WAIT or RUN set, DONE and ABORTED clear", status));
      end
      mark_check("access right after START");
      reg_write(REG_BIST_CTRL, 32'd2);
      read_status(status);
      if (!status[ST_BIST_ABORTED] || status[ST_BIST_WAIT] || status[ST_BIST_RUN] || status[ST_BIST_DONE]) begin
        fail($sformatf("STATUS %h right after ABORT, expected ABORTED set, WAIT, RUN and DONE clear", status));
      end
      bist_outcome(faulty, fault_address, 0, 1'b0, "right after ABORT", aborted, count);
      if (!aborted) begin
        fail("BIST right after ABORT reads done, expected aborted");
      end
      mark_check("access right after ABORT");

      // Find the clk delay that lands the ABORT on a given BIST cycle from one abort in mid-March,
      // then step it over the end of March. BIST_CYCLES after an abort names the cycle it acted in.
      phase($sformatf("ABORT stepped over the end of March (%0d BIST cycles), pclk 1 ns", full_cycles));
      begin
        int delay;
        int aborted_last;
        int done_runs;
        int latest;
        bist_abort_after(full_cycles / 2, faulty, fault_address, full_cycles, aborted, count);
        if (!aborted) begin
          fail($sformatf("ABORT %0d clk cycles after START did not end BIST", full_cycles / 2));
        end
        delay = full_cycles / 2 + full_cycles - count - 3;
        aborted_last = 0;
        done_runs = 0;
        latest = 0;
        for (int attempt = 0; attempt < 14 && !(aborted_last > 0 && done_runs > 0); attempt++) begin
          bist_abort_after(delay, faulty, fault_address, full_cycles, aborted, count);
          $display("ABORT %0d clk cycles after START: %s, BIST_CYCLES %0d", delay, bist_end(aborted), count);
          if (aborted) begin
            latest = count > latest ? count : latest;
            aborted_last += int'(count == full_cycles);
            delay += count < full_cycles - 1 ? full_cycles - 1 - count : 1;
          end else begin
            done_runs++;
            delay -= 1;
          end
        end
        $display("ABORT over the end of March: latest abort at BIST cycle %0d, %0d aborts in the last cycle, %0d runs done",
                 latest, aborted_last, done_runs);
        if (aborted_last == 0 || done_runs == 0) begin
          fail($sformatf("the ABORT sweep did not reach both an abort in the last BIST cycle (%0d) and a finished run", full_cycles));
        end else begin
          mark_check("abort at the end of March");
        end
      end
      pclk_period = nominal;
      repeat (2) @(negedge pclk);
    end

    phase("core reset after BIST");
    core_reset_settled(CORE_RESET_CYCLES);
    check_bist_states(BIST_NOT_RUN, -1, 0, "after core reset");
    reg_expect(REG_BIST_CYCLES, 32'd0, '1, "BIST_CYCLES after core reset");
    reg_expect(REG_STATUS, 32'd0, 32'h3f, "STATUS after core reset");
    mark_check("not run after core reset");
  endtask

  task automatic test_backpressure();
    int count;
    int busy;
    expect_check("replicas");
    expect_check("counters");
    start_up();
    configure();
    resync_counters();
    count = limited(n_headers);
    busy = busiest_engine(count);

    for (int scope = 0; scope < 2; scope++) begin
      for (int length = 0; length < 3; length++) begin
        int low;
        int period;
        low = length == 0 ? 1 : (length == 1 ? 2 : 100);
        period = length == 0 ? 4 : (length == 1 ? 5 : 250);
        phase($sformatf("rep_ready low %0d cycles in every %0d on %s", low, period, scope == 0 ? $sformatf("engine %0d", busy) :
                        "every engine"));
        set_ready_all(READY_HIGH, 100, 1, 0);
        for (int e = 0; e < ENGINES; e++) begin
          if (scope == 1 || e == busy) begin
            ready_mode[e] = READY_PERIODIC;
            ready_period[e] = period;
            ready_low[e] = low;
          end
        end
        run_pass(0, count, "backpressure");
      end
    end

    phase("random rep_ready and random header gaps");
    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        ready_mode[e] = READY_RANDOM;
        ready_percent[e] = 20 + random_below(80);
      end
      gap_percent = 10 + random_below(60);
      run_pass(0, count, "random backpressure");
    end
    gap_percent = 0;
    set_ready_all(READY_HIGH, 100, 1, 0);
  endtask

  // Fairness bounds, with rep_ready high one cycle in N on every engine. Each replica queue is
  // then full and frees one entry every N cycles. A context refused an entry is served before
  // any context refused after it, so at most two contexts are ahead of it and it gets at least
  // one of every three freed entries. The queue and the east skid buffer keep that order, so
  // two replicas of one header leave at most three transfers, 3N cycles, apart. A context
  // decides only in its own F cycle, one in three, which adds up to 3 cycles:
  //   gap <= 3N + 3
  //
  // A header h waits for its first replica while an older header of its engine is in a
  // context, because a younger header takes a context only while h's flow is busy with an
  // older one. The older headers of h's engine owe A replicas when h is taken, and each sends
  // one within every gap. Each of the TOP_HEADER_STAGES headers ahead of h in the top can wait
  // for a credit, which returns when some context of its engine ends a header of at most P
  // replicas. Then h waits for its own first entry (one gap) and for the queue and the skid
  // buffer ahead of it, plus the latency without contention:
  //   first <= (A + TOP_HEADER_STAGES * P + 1) * (3N + 3) + (QUEUE_DEPTH_MAX + 3) * N + LATENCY_LIMIT

  // One round over the loaded case with rep_ready on every engine high one cycle in period.
  // Only headers whose every lookup hits are judged, because a miss takes a loop iteration
  // that the east port does not show. The first-replica bound counts replicas ahead, so it is
  // judged only on a case without misses.
  task automatic fairness_round(int period, int count, bit sample_flows, bit judge_first);
    int flows [ENGINES];
    int fewest;
    int judged;
    longint gap_bound;
    longint first_bound;
    longint widest;
    longint slowest;
    longint first_wait;
    int unsigned handle;
    logic [19:0] seen [ENGINES][$];
    gap_bound = 3 * period + 3;
    phase($sformatf("fairness on case %s: rep_ready on every engine high one cycle in %0d, gap bound %0d cycles", case_name,
                    period, gap_bound));
    set_ready_all(READY_PERIODIC, 100, period, period - 1);
    phase_handles.delete();
    queue_pass(0, count);

    // count the flows in flight on each engine now and then
    if (sample_flows) begin
      for (int e = 0; e < ENGINES; e++) begin
        flows[e] = 0;
      end
      for (int sample = 0; sample < 8; sample++) begin
        repeat (20 * period) @(negedge clk);
        for (int e = 0; e < ENGINES; e++) begin
          seen[e].delete();
        end
        foreach (phase_handles[i]) begin
          handle = phase_handles[i];
          if (sb_state[handle] == LIVE) begin
            int e;
            bit known;
            e = engine_of(headers[index_of(handle)]);
            known = 1'b0;
            foreach (seen[e][j]) begin
              known |= seen[e][j] == headers[index_of(handle)][275:256];
            end
            if (!known) begin
              seen[e].push_back(headers[index_of(handle)][275:256]);
            end
          end
        end
        for (int e = 0; e < ENGINES; e++) begin
          if (seen[e].size() > flows[e]) begin
            flows[e] = seen[e].size();
          end
        end
      end
      fewest = flows[0];
      for (int e = 1; e < ENGINES; e++) begin
        if (flows[e] < fewest) begin
          fewest = flows[e];
        end
      end
      $display("fairness one in %0d: at least %0d flows in flight at once on every engine", period, fewest);
      if (fewest < 3) begin
        fail($sformatf("fairness one in %0d: some engine never had three flows in flight", period));
      end else begin
        mark_check("three flows waiting");
      end
    end

    wait_quiet(longint'(count) * (max_replicas + max_misses) * gap_bound, "fairness");
    widest = 0;
    slowest = 0;
    judged = 0;
    foreach (phase_handles[i]) begin
      handle = phase_handles[i];
      if (sb_state[handle] != DONE || rep_count[index_of(handle)] == 0 || header_misses[index_of(handle)] > 0) begin
        continue;
      end
      judged++;
      if (sb_moment_gap[handle] > widest) begin
        widest = sb_moment_gap[handle];
      end
      if (sb_moment_gap[handle] > gap_bound) begin
        fail($sformatf("fairness one in %0d: header %h sent two replicas %0d cycles apart, bound %0d", period, handle,
                       sb_moment_gap[handle], gap_bound));
      end
      if (!judge_first) begin
        continue;
      end
      first_wait = sb_first_moment[handle] - sb_take[handle];
      first_bound = (sb_ahead[handle] + longint'(TOP_HEADER_STAGES) * max_replicas + 1) * gap_bound +
                    longint'(QUEUE_DEPTH_MAX + 3) * period + LATENCY_LIMIT;
      if (first_wait > slowest) begin
        slowest = first_wait;
      end
      if (first_wait > first_bound) begin
        fail($sformatf("fairness one in %0d: header %h sent its first replica %0d cycles after it was taken, bound %0d (%0d replicas ahead)",
                       period, handle, first_wait, first_bound, sb_ahead[handle]));
      end
    end
    $display("fairness one in %0d: %0d headers without misses judged, widest gap %0d cycles (bound %0d), longest wait for a first replica %0d cycles",
             period, judged, widest, gap_bound, slowest);
    if (judged == 0) begin
      fail($sformatf("fairness one in %0d: no header without misses to judge", period));
    end else begin
      mark_check($sformatf("fairness %0d on %s", period, case_name));
    end
    set_ready_all(READY_HIGH, 100, 1, 0);
    wait_idle("fairness");
    check_counters("fairness");
  endtask

  // Periods that are not multiples of three matter: with one free entry every 3k cycles the
  // same slot of the context rotation always meets it, which hides a wrong wait order.
  int fairness_periods [5] = '{3, 4, 5, 6, 7};
  int lossy_periods [2] = '{4, 5};

  task automatic test_fairness();
    int count;
    expect_check("replicas");
    expect_check("counters");
    expect_check("drops at full rate");
    expect_check("three flows waiting");
    foreach (fairness_periods[p]) begin
      expect_check($sformatf("fairness %0d on %s", fairness_periods[p], case_list));
    end
    foreach (lossy_periods[p]) begin
      expect_check($sformatf("fairness %0d on lossy", lossy_periods[p]));
    end
    start_up();
    configure();
    resync_counters();
    count = limited(n_headers);

    // run the case at full rate first, its drops meeting headers that enter contexts
    phase($sformatf("%0d headers with drops among them, rep_ready high", count));
    set_ready_all(READY_HIGH, 100, 1, 0);
    run_pass(0, count, "drops at full rate");
    mark_check("drops at full rate");

    foreach (fairness_periods[p]) begin
      fairness_round(fairness_periods[p], count, 1'b1, 1'b1);
    end

    // A miss gives its reserved replica entry back without a transfer, so entries come free at
    // uneven times. Judge the headers that only hit while other headers miss.
    load_case("lossy");
    if (!case_ok) begin
      finish_bench();
    end
    configure();
    resync_counters();
    foreach (lossy_periods[p]) begin
      fairness_round(lossy_periods[p], n_headers, 1'b0, 1'b0);
    end
    mark_check("replicas");
  endtask

  // First access after a reset: either PSLVERR or the right data. The interface lets an access
  // end with PSLVERR within 70 clk and four pclk cycles after rst_n rises. Software repeats it,
  // and a repeat sampled after that window must end OKAY.
  task automatic first_access_after_reset(bit allow_error, string what);
    logic [31:0] data;
    bit error;
    bit done;
    realtime start;
    start = $realtime;
    apb_access(1'b0, REG_ID, '0, data, error, done);
    if (!done) begin
      fail($sformatf("%s: the first access did not complete", what));
    end else if (error && !allow_error) begin
      fail($sformatf("%s: the first access ended with PSLVERR", what));
    end else if (!error && data != ID_VALUE) begin
      fail($sformatf("%s: the first access read ID as %h with OKAY, expected %h", what, data, ID_VALUE));
    end
    while ($realtime < rst_rise_time + 70.0 * clk_period + 4.0 * pclk_period) begin
      @(negedge pclk);
    end
    start = $realtime;
    apb_access(1'b0, REG_ID, '0, data, error, done);
    if (!done || error || data != ID_VALUE) begin
      fail($sformatf("%s: the repeat, started %0.1f ns after rst_n rose and %0.1f ns after presetn rose, ended %s with %h, expected OKAY with %h",
                     what, start - rst_rise_time, start - preset_rise_time, done ? response(error) : "without pready", data, ID_VALUE));
    end
    mark_check("first access after reset");
  endtask

  task automatic check_reset_values(string what);
    reg_expect(REG_CTRL, 32'd0, 32'd1, what);
    reg_expect(REG_VARIANTS, 32'd0, 32'hff, what);
    reg_expect(REG_HDR_COUNT, 32'd0, '1, what);
    reg_expect(REG_REP_COUNT, 32'd0, '1, what);
    reg_expect(REG_DROP_COUNT, 32'd0, '1, what);
    reg_expect(REG_MISS_COUNT, 32'd0, '1, what);
    reg_expect(REG_STATUS, 32'd0, 32'h3f, what);
  endtask

  // A core reset lands in some phase of one APB access. A read of ID must end with PSLVERR or with
  // ID. A write of TBL_DATA0, which the core reset leaves alone, must end OKAY with the new value in
  // place, or PSLVERR with either value. A write of VARIANTS, which the core reset clears, must
  // leave it clear whatever the response, because an OKAY write was done before the reset and a
  // refused one was done then or not at all.
  localparam int CUT_READ = 0;
  localparam int CUT_KEPT = 1;
  localparam int CUT_CLEARED = 2;

  int cut_okay = 0;
  int cut_refused = 0;

  task automatic core_reset_across_access(bit write, real offset, int length, logic [31:0] value);
    core_reset_in_access(write ? CUT_KEPT : CUT_READ, offset, -1, length, value);
  endtask

  // With clk_step of 0 or more, rst_n falls on the clk_step-th falling clk edge after psel rises.
  task automatic core_reset_in_access(int target, real offset, int clk_step, int length, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] readback;
    logic [11:0] address;
    bit write;
    bit error;
    bit done;
    string moment;
    moment = clk_step < 0 ? $sformatf("%0.1f ns", offset) : $sformatf("clk cycle %0d after psel rose", clk_step);
    write = target != CUT_READ;
    address = target == CUT_READ ? REG_ID : (target == CUT_KEPT ? REG_TBL_DATA0 : REG_VARIANTS);
    if (target == CUT_CLEARED) begin
      value[31:8] = '0;
      value[0] = 1'b1;
    end
    old_value = '0;
    if (target == CUT_KEPT) begin
      reg_read(REG_TBL_DATA0, old_value);
    end
    fork
      apb_access(write, address, value, data, error, done);
      begin
        if (clk_step < 0) begin
          #(offset);
        end else begin
          wait (psel);
          repeat (clk_step) @(negedge clk);
        end
        core_reset(length);
      end
    join
    wait_core_settled();
    if (!done) begin
      fail($sformatf("APB %s of %h cut by a core reset at %s did not complete", access_kind(write), address, moment));
    end else if (!write && !error && data != ID_VALUE) begin
      fail($sformatf("APB read of ID with a core reset at %s into it: OKAY with %h, expected %h or PSLVERR", moment, data,
                     ID_VALUE));
    end
    if (done) begin
      cut_okay += int'(!error);
      cut_refused += int'(error);
    end
    reg_read(address, readback);
    if (target == CUT_KEPT && done && readback != value && (!error || readback != old_value)) begin
      fail($sformatf("APB write of %h to TBL_DATA0 with a core reset at %s into it ended %s, then TBL_DATA0 reads %h", value,
                     moment, response(error), readback));
    end
    if (target == CUT_CLEARED && readback[7:0] != 8'd0) begin
      fail($sformatf("APB write of %h to VARIANTS with a core reset at %s into it ended %s, then VARIANTS reads %h, expected the reset value 0 since the core can take the write only before its reset",
                     value, moment, done ? response(error) : "without pready", readback));
    end
    if (target == CUT_READ && readback != ID_VALUE) begin
      fail($sformatf("ID reads %h after a core reset cut an access, expected %h", readback, ID_VALUE));
    end
    staged_known = 1'b0;
  endtask

  // Time one undisturbed read of ID from the rise of psel to its fall, in both clocks.
  task automatic handshake_span(output int clk_cycles, output int pclk_cycles);
    logic [31:0] data;
    bit error;
    bit done;
    longint clk_start;
    longint pclk_start;
    fork
      apb_access(1'b0, REG_ID, '0, data, error, done);
      begin
        wait (psel);
        clk_start = cycle;
        pclk_start = pclk_cycle;
        wait (!psel);
        clk_cycles = int'(cycle - clk_start);
        pclk_cycles = int'(pclk_cycle - pclk_start);
      end
    join
    if (!done || error || data != ID_VALUE) begin
      fail($sformatf("undisturbed read of ID ended %s with %h", done ? response(error) : "without pready", data));
    end
    $display("one access from psel up to psel down: %0d clk and %0d pclk cycles at a %0.1f ns pclk", clk_cycles, pclk_cycles,
             pclk_period);
  endtask

  // A core reset of minimum length whose rst_n rises on a falling pclk edge. An access whose setup
  // phase is the first pclk cycle after it, and a header offered from the first clk cycle after it,
  // follow. The APB half has not yet seen the reset, so the access is one that the reset cut, and
  // since the core never took it, it must end with PSLVERR. The header waits for CTRL.ENABLE.
  task automatic core_reset_then_access(bit write);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] readback;
    bit error;
    bit done;
    int unsigned handle;
    int index;
    longint start;
    reg_read(REG_TBL_DATA0, old_value);
    index = 0;
    while (index < n_headers - 1 && (rep_count[index] == 0 || header_misses[index] > 0)) begin
      index++;
    end
    core_reset_fall();
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    @(negedge pclk);
    core_reset_rise();
    phase_handles.delete();
    handle = pass_handle(epoch, index);
    epoch++;
    offered = handle;
    hdr_data = header_of(handle);
    hdr_valid = 1'b1;
    apb_access_from(1'b1, write, write ? REG_TBL_DATA0 : REG_ID, ~old_value, data, error, done);
    if (!done || !error) begin
      fail($sformatf("APB %s in the first pclk cycle after a core reset ended %s, expected PSLVERR", access_kind(write),
                     done ? response(error) : "without pready"));
    end
    wait_core_settled();
    if (write) begin
      reg_read(REG_TBL_DATA0, readback);
      if (readback != old_value && readback != ~old_value) begin
        fail($sformatf("TBL_DATA0 reads %h after a refused write of %h, expected either value or %h", readback, ~old_value,
                       old_value));
      end
      staged_known = 1'b0;
    end
    if (headers_taken != 0) begin
      fail("the header offered in the first clk cycle after a core reset was taken before CTRL.ENABLE was set");
    end
    write_tables(0, n_tables - 1, 1'b1);
    enable_forwarding();
    start = cycle;
    while (headers_taken == 0 && cycle - start < 2000) begin
      @(negedge clk);
    end
    if (headers_taken == 0) begin
      fail("the header offered since the first clk cycle after a core reset was not taken after CTRL.ENABLE");
    end
    expected_misses += header_misses[index];
    wait_quiet(3000, "header offered in the first cycle after a core reset");
    wait_idle("header offered in the first cycle after a core reset");
    check_counters("header offered in the first cycle after a core reset");
    mark_check("first cycle after a core reset");
  endtask

  // A core reset of minimum length falls offset ns after psel rises, in a read of VARIANTS or in a
  // write of ID that the core refuses. The reset acts at edge r + 2, which is 2.5 clk periods
  // after rst_n falls on a falling clk edge. Before the pclk edge that raises pready the access
  // must end with PSLVERR, after it with the core's answer. A refused access ends with PSLVERR
  // whenever the reset falls.
  realtime pready_rise_time = 0;
  int sweep_okay = 0;
  int sweep_refused = 0;
  int sweep_cut = 0;

  always @(posedge pready) begin
    pready_rise_time = $realtime;
  end

  function automatic string swept_access(bit refused);
    if (refused) begin
      return "write of ID";
    end
    return "read of VARIANTS";
  endfunction

  task automatic core_reset_at_offset(bit refused, real offset, logic [31:0] variants);
    logic [31:0] data;
    bit error;
    bit done;
    realtime start;
    realtime fall_time;
    realtime act_time;
    string what;
    what = $sformatf("%s with rst_n falling %0.1f ns after psel, pclk %0.1f ns", swept_access(refused), offset, pclk_period);
    @(negedge pclk);
    start = $realtime;
    pready_rise_time = 0;
    fork
      apb_access_from(1'b1, refused, refused ? REG_ID : REG_VARIANTS, 32'h0000_005a, data, error, done);
      begin
        #(offset);
        core_reset_fall();
        fall_time = $realtime;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        core_reset_rise();
      end
    join
    wait_core_settled();
    act_time = fall_time + 2.5 * clk_period;
    if (!done || pready_rise_time < start) begin
      fail($sformatf("%s: no pready", what));
    end else if (refused && !error) begin
      fail($sformatf("%s: ended OKAY, expected PSLVERR for a refused write", what));
    end else if (!refused && !error && data == 32'd0) begin
      fail($sformatf("%s: ended OKAY with the reset value 0, expected %h or PSLVERR", what, variants));
    end else if (!refused && !error && data != variants) begin
      fail($sformatf("%s: ended OKAY with %h, expected %h", what, data, variants));
    end else if (!refused && !error && act_time < pready_rise_time) begin
      fail($sformatf("%s: the reset acted at %0.3f ns, before the pclk edge at %0.3f ns that raised pready, yet the access ended OKAY",
                     what, act_time, pready_rise_time));
    end else if (!refused && error && act_time > pready_rise_time) begin
      fail($sformatf("%s: the reset acted at %0.3f ns, after the pclk edge at %0.3f ns that raised pready, yet the access ended PSLVERR",
                     what, act_time, pready_rise_time));
    end
    if (done) begin
      sweep_okay += int'(!error);
      sweep_refused += int'(error);
      sweep_cut += int'(act_time < pready_rise_time);
    end
  endtask

  // Sweep the reset over one access in steps of a tenth of a pclk period, from the rise of psel to
  // three pclk periods past the end of an undisturbed access.
  task automatic core_reset_sweep(bit refused, real period, logic [31:0] variants);
    real nominal;
    int span_clk;
    int span_pclk;
    int steps;
    nominal = pclk_period;
    pclk_period = period;
    repeat (4) @(negedge pclk);
    handshake_span(span_clk, span_pclk);
    steps = 10 * (span_pclk + 3);
    sweep_okay = 0;
    sweep_refused = 0;
    sweep_cut = 0;
    for (int step = 0; step <= steps; step++) begin
      reg_write(REG_VARIANTS, variants);
      core_reset_at_offset(refused, 0.1 * pclk_period * step, variants);
    end
    $display("core reset over a %s at pclk %0.1f ns: %0d offsets, reset acted before pready in %0d, %0d ended OKAY, %0d PSLVERR",
             swept_access(refused), pclk_period, steps + 1, sweep_cut, sweep_okay, sweep_refused);
    if (sweep_cut == 0 || sweep_cut == steps + 1 || (!refused && (sweep_okay == 0 || sweep_refused == 0))) begin
      fail($sformatf("the core reset sweep at pclk %0.1f ns did not fall both before and after pready with both outcomes", period));
    end else begin
      mark_check($sformatf("reset sweep over a %s", swept_access(refused)));
    end
    pclk_period = nominal;
    repeat (2) @(negedge pclk);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit done;
    int count;
    expect_check("replicas");
    expect_check("counters");
    expect_check("first access after reset");
    expect_check("reset in traffic");
    expect_check("access in a long reset");
    expect_check("reset across access");
    expect_check("staging kept");
    expect_check("refused in the settle window");
    expect_check("reset across access, slow pclk");
    expect_check("reset on every handshake cycle");
    expect_check("first cycle after a core reset");
    expect_check("reset sweep over a read of VARIANTS");
    expect_check("reset sweep over a write of ID");
    start_up();
    configure();
    resync_counters();
    count = limited(n_headers);

    phase($sformatf("core reset of %0d cycles in mid-traffic", CORE_RESET_CYCLES));
    phase_handles.delete();
    queue_pass(0, count);
    while (headers_taken < count / 3 + 1 || replicas_taken == 0) begin
      @(negedge clk);
    end
    core_reset(CORE_RESET_CYCLES);
    first_access_after_reset(1'b1, "core reset in traffic");
    check_reset_values("after a core reset in traffic");
    repeat (200) @(negedge clk);
    if (replicas_taken != 0) begin
      fail($sformatf("%0d replicas left after the core reset with nothing sent", replicas_taken));
    end
    mark_check("reset in traffic");

    phase("tables kept through the core reset; variants rewritten, first header after it");
    write_tables(0, n_tables - 1, 1'b1);
    enable_forwarding();
    run_pass(0, count, "after core reset");

    phase("APB access while the core is held in reset");
    fork
      core_reset(int'(8.0 * pclk_period / clk_period) + 16);
      begin
        repeat (3) @(negedge pclk);
        apb_access(1'b0, REG_ID, '0, data, error, done);
        if (!done || !error) begin
          fail($sformatf("APB read sampled while the core is in reset ended %s, expected PSLVERR",
                         done ? "OKAY" : "without pready"));
        end
      end
    join
    wait_core_settled();
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a long core reset");
    mark_check("access in a long reset");

    phase("staging registers kept through a core reset");
    for (int w = 0; w < 4; w++) begin
      reg_write(REG_TBL_DATA0 + 12'(4 * w), 32'h3c00_0000 | 32'(w));
    end
    core_reset_settled(CORE_RESET_CYCLES);
    for (int w = 0; w < 4; w++) begin
      reg_expect(REG_TBL_DATA0 + 12'(4 * w), 32'h3c00_0000 | 32'(w), '1, "TBL_DATA after a core reset");
    end
    staged_known = 1'b0;
    mark_check("staging kept");

    phase("core reset in each phase of an APB read and write");
    for (int length = 0; length < 2; length++) begin
      int cycles;
      cycles = length == 0 ? CORE_RESET_CYCLES : int'(4.0 * pclk_period / clk_period) + 2;
      for (int step = 0; step < 16; step++) begin
        core_reset_across_access(1'b0, 0.71 * pclk_period * step, cycles, '0);
        core_reset_across_access(1'b1, 0.71 * pclk_period * step, cycles, 32'hc0de_0000 | 32'(32 * length + step));
      end
    end
    $display("accesses cut by a core reset: %0d ended OKAY, %0d ended PSLVERR", cut_okay, cut_refused);
    mark_check("reset across access");

    // An access sampled about 30 ns after rst_n rises is inside the window of 70 clk cycles in
    // which the interface refuses it at once, so pready must come in its first access cycle.
    phase("APB write sampled in the window after a core reset");
    begin
      logic [31:0] old_value;
      reg_read(REG_TBL_DATA0, old_value);
      core_reset(CORE_RESET_CYCLES);
      repeat (3) @(negedge pclk);
      apb_access(1'b1, REG_TBL_DATA0, ~old_value, data, error, done);
      if (!done || !error || apb_wait != 0) begin
        fail($sformatf("APB write sampled in the window after a core reset ended %s after %0d wait cycles, expected PSLVERR at once",
                       done ? response(error) : "without pready", apb_wait));
      end
      wait_core_settled();
      reg_expect(REG_TBL_DATA0, old_value, '1, "TBL_DATA0 after a write refused in the settle window");
      staged_known = 1'b0;
      mark_check("refused in the settle window");
    end

    // At 10 ns the APB half gives up on a core in reset before the core ends its settle window.
    // With a slower pclk the request is still up when the window ends, and the core must
    // answer it with an error.
    phase("core reset in each phase of an APB read and write, pclk slowed to 14 ns");
    begin
      real nominal;
      int refused_before;
      nominal = pclk_period;
      refused_before = cut_refused;
      pclk_period = 14.0;
      for (int step = 0; step < 8; step++) begin
        for (int target = CUT_READ; target <= CUT_CLEARED; target++) begin
          core_reset_in_access(target, 0.35 * pclk_period * step, -1, CORE_RESET_CYCLES, 32'h5100_0000 | 32'(step));
        end
      end
      pclk_period = nominal;
      repeat (2) @(negedge pclk);
      if (cut_refused == refused_before) begin
        fail("no access cut by a core reset at a 14 ns pclk ended with PSLVERR");
      end else begin
        mark_check("reset across access, slow pclk");
      end
    end

    // The window runs from the rise of psel to three pclk cycles past its fall, when the dropped
    // acknowledge has reached the APB half, so rst_n falls once in every clk cycle of all four
    // phases of the handshake.
    phase("core reset on every clk cycle of an APB read and write handshake");
    begin
      int span_clk;
      int span_pclk;
      int last;
      int okay_before;
      int refused_before;
      okay_before = cut_okay;
      refused_before = cut_refused;
      handshake_span(span_clk, span_pclk);
      last = span_clk + int'(3.0 * pclk_period / clk_period) + 4;
      for (int step = 0; step <= last; step++) begin
        for (int target = CUT_READ; target <= CUT_CLEARED; target++) begin
          core_reset_in_access(target, 0.0, step, CORE_RESET_CYCLES, 32'h7e00_0000 | 32'(step));
        end
      end
      $display("core resets on clk cycles 0 to %0d of a handshake: %0d accesses ended OKAY, %0d PSLVERR", last,
               cut_okay - okay_before, cut_refused - refused_before);
      if (cut_okay == okay_before || cut_refused == refused_before) begin
        fail("the core reset sweep over a handshake did not give both outcomes");
      end else begin
        mark_check("reset on every handshake cycle");
      end
    end

    phase("APB read, APB write and a header in the first cycle after a core reset");
    core_reset_then_access(1'b0);
    core_reset_then_access(1'b1);

    phase("core reset swept over a read of VARIANTS and a refused write of ID");
    begin
      real periods [3] = '{10.0, 14.0, 1.0};
      foreach (periods[k]) begin
        core_reset_sweep(1'b0, periods[k], 32'h0000_00b4);
        core_reset_sweep(1'b1, periods[k], 32'h0000_00b4);
      end
    end

    phase("traffic after the reset sweep");
    write_tables(0, n_tables - 1, 1'b1);
    enable_forwarding();
    run_pass(0, count, "after reset sweep");
  endtask

  // An APB reset lands in some phase of one access, while traffic runs on. With pclk_step of 0
  // or more, presetn falls pclk_step falling pclk edges after the one that raised psel.
  task automatic apb_reset_across_access(bit write, real offset, logic [31:0] value);
    apb_reset_in_access(write, offset, -1, value);
  endtask

  task automatic apb_reset_in_access(bit write, real offset, int pclk_step, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] readback;
    bit error;
    bit done;
    reg_read(REG_TBL_DATA0, old_value);
    fork
      apb_access(write, write ? REG_TBL_DATA0 : REG_ID, value, data, error, done);
      begin
        if (pclk_step < 0) begin
          #(offset);
          apb_reset(APB_RESET_CYCLES);
        end else begin
          wait (psel);
          repeat (pclk_step) @(negedge pclk);
          apb_reset_now(APB_RESET_CYCLES);
        end
      end
    join
    first_access_after_reset(1'b0, pclk_step < 0 ? $sformatf("APB reset at %0.1f ns into an access", offset) :
                             $sformatf("APB reset from pclk cycle %0d after psel rose", pclk_step));
    if (done && !error && !write && data != ID_VALUE) begin
      fail($sformatf("APB read of ID before an APB reset: OKAY with %h", data));
    end
    reg_read(REG_TBL_DATA0, readback);
    if (readback != old_value && !(write && readback == value)) begin
      fail($sformatf("TBL_DATA0 reads %h after an APB reset cut a %s, expected %h%s", readback, access_kind(write), old_value,
                     write ? $sformatf(" or %h", value) : ""));
    end
    staged_known = 1'b0;
  endtask

  // A write driven in the third and fourth pclk cycles of an APB reset must be ignored. The read
  // that follows at once has its setup phase in the first pclk cycle after presetn rises, and must
  // end OKAY with the value from before the reset. A write in that cycle must take effect.
  task automatic apb_reset_then_access();
    logic [31:0] old_value;
    logic [31:0] data;
    bit error;
    bit done;
    reg_read(REG_TBL_DATA0, old_value);
    @(negedge pclk);
    fork
      apb_reset_now(APB_RESET_CYCLES);
      begin
        repeat (2) @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = REG_TBL_DATA0;
        pwdata = ~old_value;
        @(negedge pclk);
        penable = 1'b1;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
      end
    join
    apb_access_from(1'b1, 1'b0, REG_TBL_DATA0, '0, data, error, done);
    if (!done || error || data != old_value) begin
      fail($sformatf("read of TBL_DATA0 in the first pclk cycle after an APB reset ended %s with %h, expected OKAY with %h (the write inside the reset ignored)",
                     done ? response(error) : "without pready", data, old_value));
    end
    mark_check("first cycle after an APB reset");

    apb_reset(APB_RESET_CYCLES);
    apb_access_from(1'b1, 1'b1, REG_TBL_DATA0, ~old_value, data, error, done);
    if (!done || error) begin
      fail($sformatf("write of TBL_DATA0 in the first pclk cycle after an APB reset ended %s, expected OKAY",
                     done ? response(error) : "without pready"));
    end
    reg_expect(REG_TBL_DATA0, ~old_value, '1, "TBL_DATA0 after a write in the first pclk cycle after an APB reset");
    staged_known = 1'b0;
  endtask

  // One reset from a random state: kind 0 is rst_n alone, 1 presetn alone, 2 both. Traffic runs
  // with random rep_ready and gaps, one engine may be stalled, an APB access is in flight, and with
  // bist set a BIST start lands some time before the reset, in its wait, in March or after it.
  task automatic reset_from_random_state(int kind, bit bist, int count);
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] address;
    logic [31:0] value;
    bit write;
    bit error;
    bit done;
    int stalled;
    int choice;
    real core_skew;
    real apb_skew;
    string what;
    string what_bist;
    what_bist = "";
    what = kind == 0 ? "core reset alone" : (kind == 1 ? "APB reset alone" : "both resets");
    set_ready_all(READY_RANDOM, 30 + random_below(70), 1, 0);
    gap_percent = random_below(50);
    stalled = chance(40) ? random_below(ENGINES) : -1;
    if (stalled >= 0) begin
      ready_mode[stalled] = READY_LOW;
    end
    choice = random_below(5);
    write = choice >= 3;
    address = choice == 0 ? REG_ID : (choice == 1 ? REG_STATUS : (choice == 2 ? REG_HDR_COUNT :
              (choice == 3 ? REG_TBL_DATA0 : REG_VARIANTS)));
    value = choice == 3 ? random_word() : {24'd0, tables[0][7:0]};
    if (bist) begin
      what_bist = ", BIST started before it";
    end
    phase($sformatf("%s from a random state: stalled engine %0d, %s of %h in flight%s", what, stalled, access_kind(write), address,
                    what_bist));
    phase_handles.delete();
    queue_pass(0, count);
    repeat (50 + random_below(400)) @(negedge clk);
    if (bist) begin
      bist_start();
      source_hold = 1'b1;
      send_queue.delete();
      drops_known = 1'b0;
      repeat (random_below(6000)) @(negedge clk);
    end
    core_skew = real'(random_below(400)) / 10.0;
    apb_skew = real'(random_below(400)) / 10.0;
    fork
      apb_access(write, address, value, data, error, done);
      begin
        if (kind != 1) begin
          #(core_skew);
          core_reset(CORE_RESET_CYCLES);
        end
      end
      begin
        if (kind != 0) begin
          #(apb_skew);
          apb_reset(APB_RESET_CYCLES);
        end
      end
    join
    if (done && !error && !write && address == REG_ID && data != ID_VALUE) begin
      fail($sformatf("%s: read of ID in flight ended OKAY with %h", what, data));
    end
    staged_known = 1'b0;
    if (stalled >= 0) begin
      ready_mode[stalled] = READY_HIGH;
    end
    first_access_after_reset(kind != 1, what);

    if (kind != 1) begin
      check_reset_values($sformatf("after %s", what));
      if (bist) begin
        check_bist_states(BIST_NOT_RUN, -1, 0, $sformatf("after %s in BIST", what));
      end
    end else if (bist) begin
      wait_bist_end(40000, status);
      if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL]) begin
        fail($sformatf("STATUS %h after an APB reset in BIST, expected DONE set and FAIL clear", status));
      end
      check_bist_states(BIST_PASSED, -1, 0, "after an APB reset in BIST");
      void_headers();
      resync_counters();
    end else begin
      wait_quiet(2000 + longint'(count) * (max_replicas + 4) * 20, $sformatf("traffic across %s", what));
      wait_idle(what);
      check_counters($sformatf("traffic across %s", what));
    end

    // restore the tables that a March may have overwritten, then run a pass
    set_ready_all(READY_HIGH, 100, 1, 0);
    gap_percent = 0;
    source_hold = 1'b0;
    write_tables(0, n_tables - 1, !bist);
    enable_forwarding();
    run_pass(0, count, $sformatf("after %s", what));
    mark_check($sformatf("%s from a random state", what));
  endtask

  task automatic test_apb_reset();
    int count;
    logic [31:0] data;
    bit error;
    bit done;
    expect_check("replicas");
    expect_check("counters");
    expect_check("first access after reset");
    expect_check("APB reset in traffic");
    expect_check("APB reset across access");
    expect_check("resets together");
    expect_check("reset on every handshake cycle");
    expect_check("first cycle after an APB reset");
    expect_check("core reset alone from a random state");
    expect_check("APB reset alone from a random state");
    expect_check("both resets from a random state");
    start_up();
    configure();
    resync_counters();
    count = limited(n_headers);

    phase($sformatf("APB reset of %0d pclk cycles in mid-access and mid-traffic", APB_RESET_CYCLES));
    phase_handles.delete();
    queue_pass(0, count);
    while (replicas_taken == 0) begin
      @(negedge clk);
    end
    preset_in_traffic = 1'b0;
    fork
      wait_quiet(2000 + longint'(count) * (max_replicas + 4) * 8, "traffic across APB resets");
      begin
        for (int step = 0; step < 14; step++) begin
          apb_reset_across_access(step % 2 == 1, 0.77 * pclk_period * step, 32'h5a00_0000 | 32'(step));
        end
      end
    join
    if (preset_in_traffic) begin
      mark_check("APB reset in traffic");
    end
    mark_check("APB reset across access");
    wait_idle("APB resets");
    check_counters("traffic across APB resets");

    phase("both resets together from a random state");
    for (int round = 0; round < 3; round++) begin
      real skew;
      set_ready_all(READY_RANDOM, 30 + random_below(70), 1, 0);
      gap_percent = random_below(50);
      phase_handles.delete();
      queue_pass(0, count);
      repeat (50 + random_below(400)) @(negedge clk);
      skew = real'(random_below(400)) / 10.0;
      fork
        apb_access(1'b0, REG_HDR_COUNT, '0, data, error, done);
        begin
          #(skew);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          #(real'(random_below(400)) / 10.0);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      first_access_after_reset(1'b1, "both resets");
      check_reset_values("after both resets");
      set_ready_all(READY_HIGH, 100, 1, 0);
      gap_percent = 0;
      write_tables(0, n_tables - 1, 1'b1);
      enable_forwarding();
      run_pass(0, count, "after both resets");
    end
    mark_check("resets together");

    // The window runs from the rise of psel to three pclk and four clk cycles past its fall, so
    // presetn falls once in every pclk cycle of all four phases of the handshake. It is swept at
    // the run's pclk and at the nominal 10 ns.
    begin
      real run_period;
      run_period = pclk_period;
      foreach (apb_sweep_periods[k]) begin
        int span_clk;
        int span_pclk;
        int last;
        pclk_period = apb_sweep_periods[k] > 0.0 ? apb_sweep_periods[k] : run_period;
        repeat (2) @(negedge pclk);
        phase($sformatf("APB reset on every pclk cycle of an APB read and write handshake, pclk %0.1f ns", pclk_period));
        handshake_span(span_clk, span_pclk);
        last = span_pclk + 3 + int'(4.0 * clk_period / pclk_period) + 1;
        for (int step = 0; step <= last; step++) begin
          apb_reset_in_access(1'b0, 0.0, step, '0);
          apb_reset_in_access(1'b1, 0.0, step, 32'h6b00_0000 | 32'(step));
        end
      end
      pclk_period = run_period;
      repeat (2) @(negedge pclk);
      mark_check("reset on every handshake cycle");
    end

    phase("APB accesses in and just after an APB reset");
    apb_reset_then_access();

    for (int round = 0; round < 8; round++) begin
      reset_from_random_state(round % 3, round == 3 || round == 4, count);
    end
  endtask

  // pclk periods of the APB reset sweep; zero stands for the run's own period
  real apb_sweep_periods [2] = '{0.0, 10.0};

  task automatic test_tables();
    logic [31:0] value;
    int count;
    int writes_before;
    int overlapped;
    bit traffic_done;
    expect_check("replicas");
    expect_check("counters");
    expect_check("reset values");
    expect_check("address decode");
    expect_check("table writes in traffic");
    expect_check("enable in traffic");
    expect_check("IDLE in traffic");
    start_up();

    phase("register values after reset");
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    check_reset_values("after power-on reset");
    reg_expect(REG_STATUS, 32'h40, 32'h7f, "STATUS.IDLE after power-on reset");
    reg_expect(REG_BIST_CYCLES, 32'd0, '1, "BIST_CYCLES after reset");
    check_bist_states(BIST_NOT_RUN, -1, 0, "before any BIST");
    mark_check("reset values");

    phase("address decode and access errors");
    for (int low = 1; low < 4; low++) begin
      reg_expect(REG_ID + 12'(low), ID_VALUE, '1, "ID with paddr bits 1:0 set");
    end
    reg_read_refused(12'h01c, "unmapped address");
    reg_read_refused(12'h030, "unmapped address");
    reg_read_refused(12'h050, "unmapped address");
    reg_read_refused(12'h0fc, "unmapped address");
    reg_read_refused(12'h180, "unmapped address");
    reg_read_refused(12'hffc, "unmapped address");
    reg_write_refused(12'h01c, 32'h1, "unmapped address");
    reg_write_refused(12'h200, 32'h1, "unmapped address");
    reg_write_refused(REG_ID, 32'h0, "read-only ID");
    reg_write_refused(REG_STATUS, 32'h7f, "read-only STATUS");
    reg_write_refused(REG_BIST_CYCLES, 32'h5, "read-only BIST_CYCLES");
    reg_write_refused(REG_HDR_COUNT, 32'h5, "read-only HDR_COUNT");
    reg_write_refused(REG_MISS_COUNT, 32'h5, "read-only MISS_COUNT");
    reg_write_refused(REG_BIST_MACRO + 12'h14, 32'h2, "read-only BIST_MACRO");
    reg_read_refused(REG_BIST_CTRL, "read of BIST_CTRL");
    for (int select = 4; select < 8; select++) begin
      reg_write_refused(REG_TBL_WRITE, 32'(select) << 8, "illegal table select");
    end
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a refused write");
    reg_expect(REG_HDR_COUNT, 32'd0, '1, "HDR_COUNT after a refused write");
    reg_expect(REG_BIST_MACRO + 12'h14, 32'd0, '1, "BIST_MACRO after a refused write");
    for (int w = 0; w < 4; w++) begin
      value = 32'ha5c3_0f00 ^ (32'(w) * 32'h1111_1111);
      reg_write(REG_TBL_DATA0 + 12'(4 * w), value);
      reg_expect(REG_TBL_DATA0 + 12'(4 * w), value, '1, "TBL_DATA read back");
    end
    staged_known = 1'b0;
    reg_write(REG_VARIANTS, 32'h0000_00d2);
    reg_expect(REG_VARIANTS, 32'h0000_00d2, 32'hff, "VARIANTS read back");
    reg_write(REG_VARIANTS, 32'h0);
    enable_forwarding();
    reg_expect(REG_CTRL, 32'd1, 32'd1, "CTRL read back");
    reg_expect(REG_STATUS, 32'h41, 32'h7f, "STATUS with forwarding on and nothing inside");
    disable_forwarding();
    reg_expect(REG_STATUS, 32'h40, 32'h7f, "STATUS with forwarding off");
    mark_check("address decode");

    configure();
    resync_counters();
    count = limited(n_headers);

    phase("table rewrites with the same words during full-rate traffic");
    phase_handles.delete();
    queue_pass(0, n_headers);
    traffic_done = 1'b0;
    overlapped = 0;
    fork
      begin
        wait_quiet(2000 + longint'(n_headers) * (max_replicas + 4) * 8, "traffic with table writes");
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          for (int i = 0; i < n_tables && !traffic_done; i++) begin
            writes_before = table_writes_done;
            write_tables(i, i, 1'b0);
            if (outstanding > 0 && table_writes_done > writes_before) begin
              overlapped++;
            end

            // check STATUS.IDLE now and then, with headers in flight
            if (i % 16 == 0 && outstanding > 0) begin
              reg_read(REG_STATUS, value);
              if (outstanding > 0 && value[ST_IDLE]) begin
                fail($sformatf("STATUS.IDLE set with %0d headers in flight", outstanding));
              end
              mark_check("IDLE in traffic");
            end
          end
        end
      end
    join
    $display("%0d table writes met traffic", overlapped);
    if (overlapped == 0) begin
      fail("no table write met traffic");
    end else begin
      mark_check("table writes in traffic");
    end
    wait_idle("table writes in traffic");
    check_counters("table writes in traffic");

    phase("forwarding turned off and on in mid-traffic");
    phase_handles.delete();
    queue_pass(0, count);
    while (headers_taken < count / 2) begin
      @(negedge clk);
    end
    disable_forwarding();
    begin
      longint start;
      start = cycle;
      while (outstanding > 0 && cycle - start < 5000) begin
        @(negedge clk);
      end
      if (outstanding > 0) begin
        fail($sformatf("%0d headers taken before CTRL.ENABLE was cleared did not finish", outstanding));
      end
    end
    repeat (100) @(negedge clk);
    enable_forwarding();
    wait_quiet(2000 + longint'(count) * (max_replicas + 4) * 8, "enable in traffic");
    wait_idle("enable in traffic");
    check_counters("enable in traffic");
    mark_check("enable in traffic");
    mark_check("replicas");
  endtask

  task automatic test_bist_traffic();
    logic [31:0] status;
    logic [31:0] value;
    longint drops_before;
    longint run_seen;
    longint done_seen;
    int count;
    int stuck;
    expect_check("replicas");
    expect_check("counters");
    expect_check("flush drops");
    expect_check("no replica in March");
    expect_check("BIST wait shown");
    expect_check("abort in wait");
    expect_check("IDLE with a stuck port");
    start_up();
    configure();
    resync_counters();
    count = limited(n_headers);

    phase("BIST start in full-rate traffic");
    reg_read(REG_DROP_COUNT, value);
    drops_before = value;
    phase_handles.delete();
    queue_pass(0, count);
    while (headers_taken < count / 3 + 1) begin
      @(negedge clk);
    end
    bist_start();
    source_hold = 1'b1;
    send_queue.delete();
    $display("last header taken at cycle %0d, hdr_ready last high at cycle %0d, START written by cycle %0d", last_take, last_ready,
             cycle);
    run_seen = 0;
    done_seen = 0;
    forever begin
      read_status(status);
      if (status[ST_BIST_RUN] && run_seen == 0) begin
        run_seen = cycle;
      end
      if (!status[ST_BIST_WAIT] && !status[ST_BIST_RUN]) begin
        done_seen = cycle;
        break;
      end
      if (cycle > cycle_limit - 1000) begin
        break;
      end
    end
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL]) begin
      fail($sformatf("STATUS %h after BIST in traffic, expected DONE set and FAIL clear", status));
    end
    if (run_seen > 0 && last_transfer > run_seen) begin
      fail($sformatf("a replica left at cycle %0d, after STATUS showed March running at cycle %0d", last_transfer, run_seen));
    end
    if (last_transfer > done_seen - MARCH_OPERATIONS) begin
      fail($sformatf("a replica left at cycle %0d, within the %0d March cycles before BIST was seen done at cycle %0d",
                     last_transfer, MARCH_OPERATIONS, done_seen));
    end
    mark_check("no replica in March");
    check_flush_drops(drops_before, "BIST start in traffic");
    void_headers();
    check_bist_states(BIST_PASSED, -1, 0, "after BIST in traffic");

    phase("rewrite tables, then traffic after BIST");
    staged_known = 1'b0;
    write_tables(0, n_tables - 1, 1'b0);
    source_hold = 1'b0;
    enable_forwarding();
    wait_quiet(5000, "header left offered across BIST");
    wait_idle("after BIST");
    resync_counters();
    run_pass(0, count, "after BIST in traffic");

    stuck = busiest_engine(count);
    phase($sformatf("BIST wait with rep_ready held low on engine %0d, then ABORT", stuck));
    reg_read(REG_DROP_COUNT, value);
    drops_before = value;
    ready_mode[stuck] = READY_LOW;
    phase_handles.delete();
    queue_pass(0, count);
    begin
      longint start;
      start = cycle;
      while (!rep_valid[stuck] && cycle - start < 20000) begin
        @(negedge clk);
      end
    end
    repeat (200) @(negedge clk);

    // check IDLE while the stuck engine holds queued headers behind busy contexts
    read_status(status);
    if (status[ST_IDLE] || outstanding == 0) begin
      fail($sformatf("STATUS %h with rep_ready[%0d] held low and %0d headers in flight, expected IDLE clear", status, stuck,
                     outstanding));
    end
    mark_check("IDLE with a stuck port");
    bist_start();
    source_hold = 1'b1;
    send_queue.delete();
    for (int poll = 0; poll < 4; poll++) begin
      repeat (200) @(negedge pclk);
      read_status(status);
      if (!status[ST_BIST_WAIT] || status[ST_BIST_RUN] || status[ST_BIST_DONE] || status[ST_ENABLE]) begin
        fail($sformatf("STATUS %h with rep_ready[%0d] held low, expected BIST_WAIT alone", status, stuck));
      end
    end
    mark_check("BIST wait shown");
    check_bist_states(BIST_RUNNING, -1, 0, "in the BIST wait");
    reg_write(REG_BIST_CTRL, 32'd2);
    read_status(status);
    if (!status[ST_BIST_ABORTED] || status[ST_BIST_WAIT] || status[ST_BIST_RUN] || status[ST_BIST_DONE] || status[ST_ENABLE]) begin
      fail($sformatf("STATUS %h after ABORT in the wait, expected ABORTED set and ENABLE, WAIT, RUN, DONE clear", status));
    end
    check_bist_states(BIST_NOT_RUN, -1, 0, "after ABORT in the wait");
    ready_mode[stuck] = READY_HIGH;
    repeat (300) @(negedge clk);
    wait_idle("after ABORT");
    check_flush_drops(drops_before, "BIST start with a stuck port");
    void_headers();
    mark_check("abort in wait");

    // an abort in the wait leaves the tables intact, so traffic goes on without a rewrite
    phase("traffic after ABORT, on the tables as they were");
    source_hold = 1'b0;
    enable_forwarding();
    wait_quiet(5000, "header left offered across ABORT");
    wait_idle("after ABORT");
    resync_counters();
    run_pass(0, count, "after ABORT");
  endtask

  task automatic test_directed();
    string names [$];
    case_names_into(case_list, names);
    expect_check("replicas");
    expect_check("counters");
    start_up();
    foreach (names[n]) begin
      load_case(names[n]);
      if (!case_ok) begin
        continue;
      end
      if (n > 0) begin
        phase($sformatf("core reset before case %s", names[n]));
        core_reset_settled(CORE_RESET_CYCLES);
      end
      configure();
      phase($sformatf("case %s", names[n]));
      run_pass(0, n_headers, names[n]);
      mark_check($sformatf("case %s", names[n]));
    end
    foreach (names[n]) begin
      expect_check($sformatf("case %s", names[n]));
    end
  endtask

  // Read a counter during traffic: it must lie between the bench's counts at the start and the
  // end of the access, unless a core reset came in between.
  int core_resets = 0;

  task automatic read_counter_in_traffic(logic [11:0] address);
    logic [31:0] value;
    longint low;
    longint high;
    int resets;
    bit error;
    bit done;
    resets = core_resets;
    low = address == REG_HDR_COUNT ? headers_taken : replicas_taken;
    apb_access(1'b0, address, '0, value, error, done);
    high = address == REG_HDR_COUNT ? headers_taken : replicas_taken;
    if (done && !error && resets == core_resets && (value < 32'(low) || value > 32'(high))) begin
      fail($sformatf("counter %h read %0d during traffic, the bench counted %0d to %0d over the access", address, value, low, high));
    end
    if (done && !error && resets == core_resets) begin
      mark_check("counters in traffic");
    end
  endtask

  task automatic test_stress();
    int count;
    int rounds;
    expect_check("replicas");
    expect_check("counters");
    expect_check("counters in traffic");
    start_up();
    configure();
    resync_counters();
    rounds = 16;
    void'($value$plusargs("rounds=%d", rounds));
    for (int round = 0; round < rounds; round++) begin
      int action;
      count = 1 + random_below(limited(n_headers));
      action = random_below(4);
      for (int e = 0; e < ENGINES; e++) begin
        ready_mode[e] = chance(50) ? READY_RANDOM : READY_HIGH;
        ready_percent[e] = 10 + random_below(90);
      end
      gap_percent = chance(50) ? 0 : random_below(80);
      phase($sformatf("stress round %0d: %0d headers, gaps %0d%%, action %0d", round, count, gap_percent, action));
      phase_handles.delete();
      queue_pass(0, count);
      if (action == 1) begin
        repeat (random_below(300)) @(negedge clk);
        core_reset(CORE_RESET_CYCLES + random_below(8));
        first_access_after_reset(1'b1, "stress core reset");
        write_tables(0, n_tables - 1, 1'b1);
        enable_forwarding();
        phase_handles.delete();
        queue_pass(0, count);
      end else if (action == 2) begin
        repeat (random_below(300)) @(negedge clk);
        apb_reset(APB_RESET_CYCLES + random_below(4));
        first_access_after_reset(1'b0, "stress APB reset");
      end else if (action == 3) begin
        write_tables(0, n_tables - 1, 1'b0);
      end
      fork
        wait_quiet(2000 + longint'(count) * (max_replicas + 4) * 20, "stress");
        while (send_queue.size() > 0 || outstanding > 0) begin
          read_counter_in_traffic(chance(50) ? REG_HDR_COUNT : REG_REP_COUNT);
        end
      join
      set_ready_all(READY_HIGH, 100, 1, 0);
      gap_percent = 0;
      wait_idle("stress");
      check_counters("stress");
    end
    mark_check("replicas");
  endtask

  // Run selection

  string names_of_macros [4] = '{"u_map", "u_mask_low", "u_mask_high", "u_port"};

  initial begin
    string fault_path;
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("headers=%d", header_limit));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9e37_79b9 + 32'h6d2b_79f5;
    end
    if ($value$plusargs("bist_fault=%s", fault_path)) begin
      void'($value$plusargs("bist_fault_addr=%d", fault_address));
      for (int e = 0; e < ENGINES; e++) begin
        foreach (names_of_macros[k]) begin
          if (fault_path == $sformatf("u_engine_%0d.%s.u_macro", e, names_of_macros[k])) begin
            fault_engine = e;
            fault_macro = k;
          end
        end
      end
      if (fault_engine < 0) begin
        fail($sformatf("+bist_fault=%s names no engine macro", fault_path));
      end
    end
    // default cases and header counts for each run
    if (case_list == "") begin
      if (test_name == "latency") begin
        case_list = "latency";
      end else if (test_name == "mbist") begin
        case_list = "basic";
      end else if (test_name == "stress") begin
        case_list = "stress";
      end else if (test_name == "directed") begin
        case_list = "basic,miss,order,drops,variants,variants1,variants2,variants3,sweep";
      end else begin
        case_list = "workload";
      end
    end
    if (header_limit == 0 && case_list == "workload" && test_name != "workload") begin
      header_limit = 240;
    end
    $display("run: test %s, case %s, clk %0.3f ns, pclk %0.3f ns, header limit %0d", test_name, case_list, clk_period, pclk_period,
             header_limit);

    if (test_name != "directed" && test_name != "workload") begin
      load_case(case_list);
      if (!case_ok) begin
        fail($sformatf("case %s could not be read", case_list));
        finish_bench();
      end
    end

    if (test_name == "workload") begin
      test_workload();
    end else if (test_name == "latency") begin
      test_latency();
    end else if (test_name == "mbist") begin
      test_mbist();
    end else if (test_name == "backpressure") begin
      test_backpressure();
    end else if (test_name == "fairness") begin
      test_fairness();
    end else if (test_name == "core_reset") begin
      test_core_reset();
    end else if (test_name == "apb_reset") begin
      test_apb_reset();
    end else if (test_name == "tables") begin
      test_tables();
    end else if (test_name == "bist_traffic") begin
      test_bist_traffic();
    end else if (test_name == "directed") begin
      test_directed();
    end else if (test_name == "stress") begin
      test_stress();
    end else begin
      fail($sformatf("unknown +test=%s", test_name));
    end
    finish_bench();
  end

endmodule
