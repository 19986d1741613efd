// Forwarder top

module bier_fwd
  import bier_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hdr_valid,
  output logic                     hdr_ready,
  input  logic [HDR_W-1:0]         hdr_data,
  output logic [ENGINES-1:0]       rep_valid,
  input  logic [ENGINES-1:0]       rep_ready,
  output logic [ENGINES*HDR_W-1:0] rep_data,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic [11:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  input  logic                     scan_en,
  // scan_in[SCAN_CHAINS] starts the pclk chain, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS:0]     scan_out
);

  logic                               core_rst_n;
  logic                               apb_rst_n;
  logic [ENGINES-1:0]                 engine_rst_n;

  logic                               west_valid;
  logic                               west_ready;
  logic [HDR_W-1:0]                   west_data;
  logic                               west_taken;
  logic                               west_empty;
  logic                               hash_valid;
  logic                               hash_ready;
  logic [HDR_W-1:0]                   hash_data;
  logic [2:0]                         hash_engine;
  logic [HASH_W-1:0]                  hash_value;
  logic                               flush_dropped;
  logic                               credits_full;

  logic [ENGINES-1:0]                 engine_hdr_valid;
  logic [HDR_W-1:0]                   engine_hdr_data;
  logic [HASH_W-1:0]                  engine_hdr_hash;
  logic [ENGINES-1:0]                 engine_hdr_credit;
  logic [ENGINES-1:0]                 engine_valid;
  logic [ENGINES-1:0]                 dispatch_credit;
  logic [HDR_W-1:0]                   column_b_data;
  logic [HASH_W-1:0]                  column_b_hash;
  logic [ENGINES-1:0]                 engine_rep_valid;
  logic [ENGINES-1:0]                 engine_rep_ready;
  logic [ENGINES-1:0][HDR_W-1:0]      engine_rep_data;
  logic [ENGINES-1:0][3:0]            engine_bist_fail;
  logic [ENGINES-1:0]                 engine_stat_idle;
  logic [ENGINES-1:0]                 engine_stat_drop;
  logic [ENGINES-1:0]                 engine_stat_miss;
  logic [ENGINES:0][SCAN_CHAINS-1:0]  scan_chain;
  logic [ENGINES-1:0]                 east_empty;
  logic                               forwarder_idle;

  logic                               tbl_valid;
  logic [2:0]                         tbl_select;
  logic [7:0]                         tbl_index;
  logic [127:0]                       tbl_data;
  logic                               bist_enable;
  logic                               bist_flush;
  logic [7:0]                         bist_addr;
  logic                               bist_write;
  logic                               bist_compare;
  logic [1:0]                         bist_background;

  logic                               request;
  logic                               acknowledge;
  logic                               core_alive;
  logic [9:0]                         hold_address;
  logic                               hold_write;
  logic [31:0]                        hold_data;
  logic                               access;
  logic [31:0]                        read_data;
  logic                               access_error;
  logic [31:0]                        response_data;
  logic                               response_error;

  logic                               forward_enable;
  logic [ENGINES-1:0]               stage_tbl_valid;
  logic [ENGINES-1:0][2:0]          stage_tbl_select;
  logic [ENGINES-1:0][7:0]          stage_tbl_index;
  logic [ENGINES-1:0][127:0]        stage_tbl_data;
  logic [ENGINES-1:0]               stage_bist_enable;
  logic [ENGINES-1:0]               stage_bist_flush;
  logic [ENGINES-1:0][7:0]          stage_bist_addr;
  logic [ENGINES-1:0]               stage_bist_write;
  logic [ENGINES-1:0]               stage_bist_compare;
  logic [ENGINES-1:0][1:0]          stage_bist_background;
  logic                               bist_start;
  logic                               bist_abort;
  logic                               bist_idle;
  logic                               bist_waiting;
  logic                               bist_running;
  logic                               bist_done;
  logic                               bist_failed;
  logic                               bist_aborted;
  logic [31:0]                        bist_cycles;
  logic [BIST_MACROS-1:0][1:0]        macro_state;
  logic [BIST_MACROS-1:0][7:0]        macro_fail_address;
  logic [31:0]                        hdr_count;
  logic [31:0]                        rep_count;
  logic [31:0]                        drop_count;
  logic [31:0]                        miss_count;

  // Synchronize the resets
  bier_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(core_rst_n)
  );

  bier_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .reset_n_out(apb_rst_n)
  );

  // Release the engines together, one cycle after the top. Each engine has its
  // own copy of the register, kept through synthesis, to be placed beside it.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_reset
    (* keep *)
    always_ff @(posedge clk) begin
      engine_rst_n[e] <= core_rst_n;
    end
  end

  // Take headers at the west port
  bier_west_port u_west_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(forward_enable),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .taken(west_taken),
    .out_valid(west_valid),
    .out_ready(west_ready),
    .out_data(west_data),
    .empty(west_empty)
  );

  // Hash and dispatch headers
  bier_hash u_hash (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(west_valid),
    .in_ready(west_ready),
    .in_data(west_data),
    .out_valid(hash_valid),
    .out_ready(hash_ready),
    .out_data(hash_data),
    .out_engine(hash_engine),
    .out_hash(hash_value)
  );

  bier_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flush(bist_flush),
    .in_valid(hash_valid),
    .in_ready(hash_ready),
    .in_data(hash_data),
    .in_engine(hash_engine),
    .in_hash(hash_value),
    .dropped(flush_dropped),
    .engine_valid(engine_valid),
    .engine_data(engine_hdr_data),
    .engine_hash(engine_hdr_hash),
    .engine_credit(dispatch_credit),
    .credits_full(credits_full)
  );

  // Column A takes the header bus from the dispatch. Column B (engines 4 to 7) takes it one cycle
  // later from a repeater at the foot of the vertical channel, which also returns its credits.
  assign engine_hdr_valid[ENGINES/2-1:0] = engine_valid[ENGINES/2-1:0];
  assign dispatch_credit[ENGINES/2-1:0] = engine_hdr_credit[ENGINES/2-1:0];

  bier_header_stage #(.LANES(ENGINES/2)) u_header_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(engine_valid[ENGINES-1:ENGINES/2]),
    .in_data(engine_hdr_data),
    .in_hash(engine_hdr_hash),
    .out_valid(engine_hdr_valid[ENGINES-1:ENGINES/2]),
    .out_data(column_b_data),
    .out_hash(column_b_hash),
    .in_credit(engine_hdr_credit[ENGINES-1:ENGINES/2]),
    .out_credit(dispatch_credit[ENGINES-1:ENGINES/2])
  );

  // Repeat the table and BIST broadcast beside each engine, since one register cannot reach
  // all eight across the die in a cycle
  // Each stage stands beside its engine and leaves reset with it, on the engine's own copy of the
  // reset register, so that the core reset need not reach the far stages in one cycle.
  for (genvar e = 0; e < ENGINES; e++) begin : g_broadcast
    bier_broadcast_stage u_stage (
      .clk(clk),
      .rst_n(engine_rst_n[e]),
      .scan_en(scan_en),
      .in_tbl_valid(tbl_valid),
      .in_tbl_select(tbl_select),
      .in_tbl_index(tbl_index),
      .in_tbl_data(tbl_data),
      .in_bist_enable(bist_enable),
      .in_bist_flush(bist_flush),
      .in_bist_addr(bist_addr),
      .in_bist_write(bist_write),
      .in_bist_compare(bist_compare),
      .in_bist_background(bist_background),
      .tbl_valid(stage_tbl_valid[e]),
      .tbl_select(stage_tbl_select[e]),
      .tbl_index(stage_tbl_index[e]),
      .tbl_data(stage_tbl_data[e]),
      .bist_enable(stage_bist_enable[e]),
      .bist_flush(stage_bist_flush[e]),
      .bist_addr(stage_bist_addr[e]),
      .bist_write(stage_bist_write[e]),
      .bist_compare(stage_bist_compare[e]),
      .bist_background(stage_bist_background[e])
    );
  end

  // Place the engines, scan chain k running through segment k of each in turn
  assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];

  bier_engine u_engine_0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .hdr_valid(engine_hdr_valid[0]),
    .hdr_data(engine_hdr_data),
    .hdr_hash(engine_hdr_hash),
    .hdr_credit(engine_hdr_credit[0]),
    .rep_valid(engine_rep_valid[0]),
    .rep_ready(engine_rep_ready[0]),
    .rep_data(engine_rep_data[0]),
    .tbl_valid(stage_tbl_valid[0]),
    .tbl_select(stage_tbl_select[0]),
    .tbl_index(stage_tbl_index[0]),
    .tbl_data(stage_tbl_data[0]),
    .bist_enable(stage_bist_enable[0]),
    .bist_flush(stage_bist_flush[0]),
    .bist_addr(stage_bist_addr[0]),
    .bist_write(stage_bist_write[0]),
    .bist_compare(stage_bist_compare[0]),
    .bist_background(stage_bist_background[0]),
    .bist_fail(engine_bist_fail[0]),
    .stat_idle(engine_stat_idle[0]),
    .stat_drop(engine_stat_drop[0]),
    .stat_miss(engine_stat_miss[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  bier_engine u_engine_1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .hdr_valid(engine_hdr_valid[1]),
    .hdr_data(engine_hdr_data),
    .hdr_hash(engine_hdr_hash),
    .hdr_credit(engine_hdr_credit[1]),
    .rep_valid(engine_rep_valid[1]),
    .rep_ready(engine_rep_ready[1]),
    .rep_data(engine_rep_data[1]),
    .tbl_valid(stage_tbl_valid[1]),
    .tbl_select(stage_tbl_select[1]),
    .tbl_index(stage_tbl_index[1]),
    .tbl_data(stage_tbl_data[1]),
    .bist_enable(stage_bist_enable[1]),
    .bist_flush(stage_bist_flush[1]),
    .bist_addr(stage_bist_addr[1]),
    .bist_write(stage_bist_write[1]),
    .bist_compare(stage_bist_compare[1]),
    .bist_background(stage_bist_background[1]),
    .bist_fail(engine_bist_fail[1]),
    .stat_idle(engine_stat_idle[1]),
    .stat_drop(engine_stat_drop[1]),
    .stat_miss(engine_stat_miss[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  bier_engine u_engine_2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .hdr_valid(engine_hdr_valid[2]),
    .hdr_data(engine_hdr_data),
    .hdr_hash(engine_hdr_hash),
    .hdr_credit(engine_hdr_credit[2]),
    .rep_valid(engine_rep_valid[2]),
    .rep_ready(engine_rep_ready[2]),
    .rep_data(engine_rep_data[2]),
    .tbl_valid(stage_tbl_valid[2]),
    .tbl_select(stage_tbl_select[2]),
    .tbl_index(stage_tbl_index[2]),
    .tbl_data(stage_tbl_data[2]),
    .bist_enable(stage_bist_enable[2]),
    .bist_flush(stage_bist_flush[2]),
    .bist_addr(stage_bist_addr[2]),
    .bist_write(stage_bist_write[2]),
    .bist_compare(stage_bist_compare[2]),
    .bist_background(stage_bist_background[2]),
    .bist_fail(engine_bist_fail[2]),
    .stat_idle(engine_stat_idle[2]),
    .stat_drop(engine_stat_drop[2]),
    .stat_miss(engine_stat_miss[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  bier_engine u_engine_3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .hdr_valid(engine_hdr_valid[3]),
    .hdr_data(engine_hdr_data),
    .hdr_hash(engine_hdr_hash),
    .hdr_credit(engine_hdr_credit[3]),
    .rep_valid(engine_rep_valid[3]),
    .rep_ready(engine_rep_ready[3]),
    .rep_data(engine_rep_data[3]),
    .tbl_valid(stage_tbl_valid[3]),
    .tbl_select(stage_tbl_select[3]),
    .tbl_index(stage_tbl_index[3]),
    .tbl_data(stage_tbl_data[3]),
    .bist_enable(stage_bist_enable[3]),
    .bist_flush(stage_bist_flush[3]),
    .bist_addr(stage_bist_addr[3]),
    .bist_write(stage_bist_write[3]),
    .bist_compare(stage_bist_compare[3]),
    .bist_background(stage_bist_background[3]),
    .bist_fail(engine_bist_fail[3]),
    .stat_idle(engine_stat_idle[3]),
    .stat_drop(engine_stat_drop[3]),
    .stat_miss(engine_stat_miss[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  bier_engine u_engine_4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .hdr_valid(engine_hdr_valid[4]),
    .hdr_data(column_b_data),
    .hdr_hash(column_b_hash),
    .hdr_credit(engine_hdr_credit[4]),
    .rep_valid(engine_rep_valid[4]),
    .rep_ready(engine_rep_ready[4]),
    .rep_data(engine_rep_data[4]),
    .tbl_valid(stage_tbl_valid[4]),
    .tbl_select(stage_tbl_select[4]),
    .tbl_index(stage_tbl_index[4]),
    .tbl_data(stage_tbl_data[4]),
    .bist_enable(stage_bist_enable[4]),
    .bist_flush(stage_bist_flush[4]),
    .bist_addr(stage_bist_addr[4]),
    .bist_write(stage_bist_write[4]),
    .bist_compare(stage_bist_compare[4]),
    .bist_background(stage_bist_background[4]),
    .bist_fail(engine_bist_fail[4]),
    .stat_idle(engine_stat_idle[4]),
    .stat_drop(engine_stat_drop[4]),
    .stat_miss(engine_stat_miss[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  bier_engine u_engine_5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .hdr_valid(engine_hdr_valid[5]),
    .hdr_data(column_b_data),
    .hdr_hash(column_b_hash),
    .hdr_credit(engine_hdr_credit[5]),
    .rep_valid(engine_rep_valid[5]),
    .rep_ready(engine_rep_ready[5]),
    .rep_data(engine_rep_data[5]),
    .tbl_valid(stage_tbl_valid[5]),
    .tbl_select(stage_tbl_select[5]),
    .tbl_index(stage_tbl_index[5]),
    .tbl_data(stage_tbl_data[5]),
    .bist_enable(stage_bist_enable[5]),
    .bist_flush(stage_bist_flush[5]),
    .bist_addr(stage_bist_addr[5]),
    .bist_write(stage_bist_write[5]),
    .bist_compare(stage_bist_compare[5]),
    .bist_background(stage_bist_background[5]),
    .bist_fail(engine_bist_fail[5]),
    .stat_idle(engine_stat_idle[5]),
    .stat_drop(engine_stat_drop[5]),
    .stat_miss(engine_stat_miss[5]),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  bier_engine u_engine_6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .hdr_valid(engine_hdr_valid[6]),
    .hdr_data(column_b_data),
    .hdr_hash(column_b_hash),
    .hdr_credit(engine_hdr_credit[6]),
    .rep_valid(engine_rep_valid[6]),
    .rep_ready(engine_rep_ready[6]),
    .rep_data(engine_rep_data[6]),
    .tbl_valid(stage_tbl_valid[6]),
    .tbl_select(stage_tbl_select[6]),
    .tbl_index(stage_tbl_index[6]),
    .tbl_data(stage_tbl_data[6]),
    .bist_enable(stage_bist_enable[6]),
    .bist_flush(stage_bist_flush[6]),
    .bist_addr(stage_bist_addr[6]),
    .bist_write(stage_bist_write[6]),
    .bist_compare(stage_bist_compare[6]),
    .bist_background(stage_bist_background[6]),
    .bist_fail(engine_bist_fail[6]),
    .stat_idle(engine_stat_idle[6]),
    .stat_drop(engine_stat_drop[6]),
    .stat_miss(engine_stat_miss[6]),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  bier_engine u_engine_7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .hdr_valid(engine_hdr_valid[7]),
    .hdr_data(column_b_data),
    .hdr_hash(column_b_hash),
    .hdr_credit(engine_hdr_credit[7]),
    .rep_valid(engine_rep_valid[7]),
    .rep_ready(engine_rep_ready[7]),
    .rep_data(engine_rep_data[7]),
    .tbl_valid(stage_tbl_valid[7]),
    .tbl_select(stage_tbl_select[7]),
    .tbl_index(stage_tbl_index[7]),
    .tbl_data(stage_tbl_data[7]),
    .bist_enable(stage_bist_enable[7]),
    .bist_flush(stage_bist_flush[7]),
    .bist_addr(stage_bist_addr[7]),
    .bist_write(stage_bist_write[7]),
    .bist_compare(stage_bist_compare[7]),
    .bist_background(stage_bist_background[7]),
    .bist_fail(engine_bist_fail[7]),
    .stat_idle(engine_stat_idle[7]),
    .stat_drop(engine_stat_drop[7]),
    .stat_miss(engine_stat_miss[7]),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

  // The flow inserts the top's own segments and the pclk chain
  assign scan_out = {1'b0, scan_chain[ENGINES]};

  // Send replicas from the east ports
  for (genvar e = 0; e < ENGINES; e++) begin : g_east
    bier_east_port u_east_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .engine_valid(engine_rep_valid[e]),
      .engine_ready(engine_rep_ready[e]),
      .engine_data(engine_rep_data[e]),
      .rep_valid(rep_valid[e]),
      .rep_ready(rep_ready[e]),
      .rep_data(rep_data[e*HDR_W +: HDR_W]),
      .empty(east_empty[e])
    );
  end

  // Report the forwarder empty
  assign forwarder_idle = west_empty & ~hash_valid & credits_full & (&engine_stat_idle) & (&east_empty);

  // Cross APB into the core
  bier_apb_slave u_apb_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_data(hold_data),
    .acknowledge(acknowledge),
    .core_alive(core_alive),
    .response_data(response_data),
    .response_error(response_error)
  );

  bier_apb_core u_apb_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .acknowledge(acknowledge),
    .core_alive(core_alive),
    .access(access),
    .hold_write(hold_write),
    .read_data(read_data),
    .access_error(access_error),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Keep the registers
  bier_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access(access),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_data(hold_data),
    .read_data(read_data),
    .access_error(access_error),
    .forward_enable(forward_enable),
    .bist_start(bist_start),
    .bist_abort(bist_abort),
    .bist_waiting(bist_waiting),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_aborted(bist_aborted),
    .bist_cycles(bist_cycles),
    .macro_state(macro_state),
    .macro_fail_address(macro_fail_address),
    .idle(bist_idle),
    .hdr_count(hdr_count),
    .rep_count(rep_count),
    .drop_count(drop_count),
    .miss_count(miss_count),
    .tbl_valid(tbl_valid),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data)
  );

  // Count events
  bier_event_counter #(
    .EVENTS(1)
  ) u_hdr_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .events(west_taken),
    .count(hdr_count)
  );

  bier_event_counter #(
    .EVENTS(ENGINES)
  ) u_rep_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .events(rep_valid & rep_ready),
    .count(rep_count)
  );

  bier_event_counter #(
    .EVENTS(ENGINES + 1)
  ) u_drop_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .events({flush_dropped, engine_stat_drop}),
    .count(drop_count)
  );

  bier_event_counter #(
    .EVENTS(ENGINES)
  ) u_miss_counter (
    .clk(clk),
    .rst_n(core_rst_n),
    .events(engine_stat_miss),
    .count(miss_count)
  );

  // Run memory BIST
  bier_bist_control u_bist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .abort(bist_abort),
    .forwarder_idle(forwarder_idle),
    .bist_fail(engine_bist_fail),
    .bist_enable(bist_enable),
    .bist_flush(bist_flush),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_background(bist_background),
    .idle(bist_idle),
    .waiting(bist_waiting),
    .running(bist_running),
    .done(bist_done),
    .failed(bist_failed),
    .aborted(bist_aborted),
    .cycles(bist_cycles),
    .macro_state(macro_state),
    .macro_fail_address(macro_fail_address)
  );

endmodule
