// Broadcast stage bist_compare check

// The engine and its broadcast stage run from the BIST controller. A second BIST port, fed like the
// engine's own but with the stage's bist_compare held at STUCK, stands in for the mutant's, and its
// macros follow the engine's where both make the same access. ENGINE only places the engine's fail
// flags on the controller.
module bist_compare_check
  import bier_pkg::*;
#(
  parameter int ENGINE = 6,
  parameter bit STUCK = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     abort,
  input  logic                     forwarder_idle,
  input  logic [BIST_MACROS-1:0]   other_fail,
  input  logic                     tbl_valid,
  input  logic [2:0]               tbl_select,
  input  logic [TABLE_INDEX_W-1:0] tbl_index,
  input  logic [TABLE_DATA_W-1:0]  tbl_data,
  input  logic                     hdr_valid,
  input  logic [HDR_W-1:0]         hdr_data,
  input  logic [HASH_W-1:0]        hdr_hash,
  input  logic                     rep_ready
);

  localparam int FIRST_MACRO = MACROS * ENGINE;

  logic                          core_rst_n;
  logic                          engine_rst_n;

  logic                          bist_enable;
  logic                          bist_flush;
  logic [TABLE_INDEX_W-1:0]      bist_addr;
  logic                          bist_write;
  logic                          bist_compare;
  logic [1:0]                    bist_background;
  logic [BIST_MACROS-1:0]        bist_fail;
  logic                          idle;
  logic                          waiting;
  logic                          running;
  logic                          done;
  logic                          failed;
  logic                          aborted;
  logic [31:0]                   cycles;
  logic [BIST_MACROS-1:0][1:0]   macro_state;
  logic [BIST_MACROS-1:0][7:0]   macro_fail_address;

  logic [BIST_MACROS-1:0]        mutant_bist_fail;
  logic                          mutant_bist_enable;
  logic                          mutant_bist_flush;
  logic [TABLE_INDEX_W-1:0]      mutant_bist_addr;
  logic                          mutant_bist_write;
  logic                          mutant_bist_compare;
  logic [1:0]                    mutant_bist_background;
  logic                          mutant_idle;
  logic                          mutant_waiting;
  logic                          mutant_running;
  logic                          mutant_done;
  logic                          mutant_failed;
  logic                          mutant_aborted;
  logic [31:0]                   mutant_cycles;
  logic [BIST_MACROS-1:0][1:0]   mutant_macro_state;
  logic [BIST_MACROS-1:0][7:0]   mutant_macro_fail_address;

  logic                          stage_tbl_valid;
  logic [2:0]                    stage_tbl_select;
  logic [TABLE_INDEX_W-1:0]      stage_tbl_index;
  logic [TABLE_DATA_W-1:0]       stage_tbl_data;
  logic                          stage_bist_enable;
  logic                          stage_bist_flush;
  logic [TABLE_INDEX_W-1:0]      stage_bist_addr;
  logic                          stage_bist_write;
  logic                          stage_bist_compare;
  logic [1:0]                    stage_bist_background;

  logic                          hdr_credit;
  logic                          rep_valid;
  logic [HDR_W-1:0]              rep_data;
  logic [MACROS-1:0]             engine_fail;
  logic                          stat_idle;
  logic                          stat_drop;
  logic                          stat_miss;
  logic [SCAN_CHAINS-1:0]        scan_out;

  logic                          mutant_enable;
  logic                          mutant_flush;
  logic                          mutant_access;
  logic                          mutant_write;
  logic [TABLE_INDEX_W-1:0]      mutant_address;
  logic [MASK_HALF_W-1:0]        mutant_pattern;
  logic [MACROS-1:0]             mutant_fail;

  logic [MACROS-1:0]             engine_ce;
  logic [MACROS-1:0]             engine_we;
  logic [MACROS-1:0][7:0]        engine_addr;
  logic [MACROS-1:0][127:0]      engine_wdata;
  logic [MACROS-1:0][127:0]      engine_rdata;
  logic [MACROS-1:0]             mutant_ce;
  logic [MACROS-1:0]             mutant_we;
  logic [MACROS-1:0][7:0]        mutant_addr;
  logic [MACROS-1:0][127:0]      mutant_wdata;
  logic [MACROS-1:0][127:0]      mutant_rdata;
  logic [MACROS-1:0]             same_access;
  logic [MACROS-1:0]             shared_read;
  logic [MACROS-1:0]             own_read;
  logic [MACROS-1:0][127:0]      held_rdata;
  (* anyseq *) logic [MACROS-1:0][127:0] own_word;

  logic                          first = 1'b1;
  logic [3:0]                    low_edges = 4'd0;
  logic                          armed = 1'b0;

  // reset the top and then the engine as bier_fwd does
  bier_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(core_rst_n)
  );

  always_ff @(posedge clk) begin
    engine_rst_n <= core_rst_n;
  end

  // run BIST
  always_comb begin
    bist_fail = other_fail;
    bist_fail[FIRST_MACRO +: MACROS] = engine_fail;
  end

  bier_bist_control u_bist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .abort(abort),
    .forwarder_idle(forwarder_idle),
    .bist_fail(bist_fail),
    .bist_enable(bist_enable),
    .bist_flush(bist_flush),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_background(bist_background),
    .idle(idle),
    .waiting(waiting),
    .running(running),
    .done(done),
    .failed(failed),
    .aborted(aborted),
    .cycles(cycles),
    .macro_state(macro_state),
    .macro_fail_address(macro_fail_address)
  );

  // Run a second controller on the mutant's fail flags. The engine and its stage stay on the first,
  // which the assertion on the two controllers' outputs allows.
  always_comb begin
    mutant_bist_fail = other_fail;
    mutant_bist_fail[FIRST_MACRO +: MACROS] = mutant_fail;
  end

  bier_bist_control u_mutant_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .abort(abort),
    .forwarder_idle(forwarder_idle),
    .bist_fail(mutant_bist_fail),
    .bist_enable(mutant_bist_enable),
    .bist_flush(mutant_bist_flush),
    .bist_addr(mutant_bist_addr),
    .bist_write(mutant_bist_write),
    .bist_compare(mutant_bist_compare),
    .bist_background(mutant_bist_background),
    .idle(mutant_idle),
    .waiting(mutant_waiting),
    .running(mutant_running),
    .done(mutant_done),
    .failed(mutant_failed),
    .aborted(mutant_aborted),
    .cycles(mutant_cycles),
    .macro_state(mutant_macro_state),
    .macro_fail_address(mutant_macro_fail_address)
  );

  // repeat the broadcast beside the engine
  bier_broadcast_stage u_stage (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(1'b0),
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
    .tbl_valid(stage_tbl_valid),
    .tbl_select(stage_tbl_select),
    .tbl_index(stage_tbl_index),
    .tbl_data(stage_tbl_data),
    .bist_enable(stage_bist_enable),
    .bist_flush(stage_bist_flush),
    .bist_addr(stage_bist_addr),
    .bist_write(stage_bist_write),
    .bist_compare(stage_bist_compare),
    .bist_background(stage_bist_background)
  );

  // place the engine
  bier_engine u_engine (
    .clk(clk),
    .rst_n(engine_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_hash(hdr_hash),
    .hdr_credit(hdr_credit),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready),
    .rep_data(rep_data),
    .tbl_valid(stage_tbl_valid),
    .tbl_select(stage_tbl_select),
    .tbl_index(stage_tbl_index),
    .tbl_data(stage_tbl_data),
    .bist_enable(stage_bist_enable),
    .bist_flush(stage_bist_flush),
    .bist_addr(stage_bist_addr),
    .bist_write(stage_bist_write),
    .bist_compare(stage_bist_compare),
    .bist_background(stage_bist_background),
    .bist_fail(engine_fail),
    .stat_idle(stat_idle),
    .stat_drop(stat_drop),
    .stat_miss(stat_miss),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // run the mutant's BIST port on the stuck line
  bier_bist u_mutant_bist (
    .clk(clk),
    .reset(u_engine.reset),
    .bist_enable(stage_bist_enable),
    .bist_flush(stage_bist_flush),
    .bist_addr(stage_bist_addr),
    .bist_write(stage_bist_write),
    .bist_compare(STUCK),
    .bist_background(stage_bist_background),
    .enable(mutant_enable),
    .flush(mutant_flush),
    .access(mutant_access),
    .write(mutant_write),
    .address(mutant_address),
    .pattern(mutant_pattern),
    .map_rdata(mutant_rdata[0][MAP_W-1:0]),
    .mask_low_rdata(mutant_rdata[1]),
    .mask_high_rdata(mutant_rdata[2]),
    .port_rdata(mutant_rdata[3][PORT_WORD_W-1:0]),
    .bist_fail(mutant_fail)
  );

  // collect the engine's macro pins, map, mask low, mask high and port
  assign engine_ce = {u_engine.port_ce, u_engine.mask_high_ce, u_engine.mask_low_ce, u_engine.map_ce};
  assign engine_we = {u_engine.port_we, u_engine.mask_high_we, u_engine.mask_low_we, u_engine.map_we};
  assign engine_addr = {u_engine.mask_port_addr, u_engine.mask_port_addr, u_engine.mask_port_addr, u_engine.map_addr};
  assign engine_wdata = {128'(u_engine.port_wdata), u_engine.mask_wdata, u_engine.mask_wdata, 128'(u_engine.map_wdata)};
  assign engine_rdata = {128'(u_engine.port_rdata), u_engine.mask_high_rdata, u_engine.mask_low_rdata, 128'(u_engine.map_rdata)};

  // Give the mutant the engine's functional pins and its own BIST pins, as the engine's multiplexers
  // do. The functional logic is the same in both, as long as it reads the same words.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mutant_ce[m] = mutant_enable ? mutant_access : engine_ce[m];
      mutant_we[m] = mutant_enable ? mutant_write : engine_we[m];
      mutant_addr[m] = mutant_enable ? mutant_address : engine_addr[m];
      mutant_wdata[m] = engine_wdata[m];
      if (mutant_enable) begin
        mutant_wdata[m] = m == 0 ? 128'(mutant_pattern[MAP_W-1:0]) : (m == 3 ? 128'(mutant_pattern[PORT_WORD_W-1:0]) : mutant_pattern);
      end
    end
  end

  // A macro whose writes are the same holds the same words, so the same access at the same address
  // returns the same word. Any other access of the mutant returns a free word.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      same_access[m] = mutant_ce[m] && engine_ce[m] && mutant_we[m] == engine_we[m] && mutant_addr[m] == engine_addr[m];
    end
  end

  always_ff @(posedge clk) begin
    shared_read <= same_access;
    own_read <= mutant_ce & ~same_access;
    held_rdata <= mutant_rdata;
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      if (shared_read[m]) begin
        mutant_rdata[m] = engine_rdata[m];
      end else if (own_read[m]) begin
        mutant_rdata[m] = own_word[m];
      end else begin
        mutant_rdata[m] = held_rdata[m];
      end
    end
  end

  // Count the edges of each reset, and arm once the first has reached every register. By its
  // eighth edge the engine's own reset has been high for four cycles.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst_n) begin
      low_edges <= 4'd0;
    end else if (low_edges != 4'd8) begin
      low_edges <= low_edges + 4'd1;
    end
    if (low_edges == 4'd8) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    // Hold rst_n low at the first edge and at 8 edges of every reset, its minimum length.
    if (first || (low_edges != 4'd0 && low_edges != 4'd8)) begin
      assume (!rst_n);
    end

    if (armed) begin
      // The mutant makes every access of the engine, and writes exactly when the engine writes.
      for (int m = 0; m < MACROS; m++) begin
        assert (!engine_ce[m] || same_access[m]);
        assert ((mutant_ce[m] && mutant_we[m]) == (engine_ce[m] && engine_we[m]));
        assert (!(engine_ce[m] && engine_we[m]) || mutant_wdata[m] == engine_wdata[m]);
      end

      // The controller takes the fail flags of the next edge only for its own compares.
      if (u_bist_control.compare_valid[3]) begin
        assert (mutant_fail == engine_fail);
      end

      // Both controllers give the same outputs.
      assert ({mutant_bist_enable, mutant_bist_flush, mutant_bist_addr, mutant_bist_write, mutant_bist_compare,
               mutant_bist_background} ==
              {bist_enable, bist_flush, bist_addr, bist_write, bist_compare, bist_background});
      assert ({mutant_idle, mutant_waiting, mutant_running, mutant_done, mutant_failed, mutant_aborted, mutant_cycles} ==
              {idle, waiting, running, done, failed, aborted, cycles});
      assert (mutant_macro_state == macro_state);
      assert (mutant_macro_fail_address == macro_fail_address);

      // The loop takes a map word in M and mask and port words in K, each read by its own access.
      if (u_engine.u_loop.m_run) begin
        assert (mutant_rdata[0] == engine_rdata[0]);
      end
      if (u_engine.u_loop.k_run) begin
        assert (mutant_rdata[3:1] == engine_rdata[3:1]);
      end
    end
  end

  // reach fail flags that differ, and a read that only the mutant makes
  always_comb begin
    if (armed) begin
      cover (mutant_fail != engine_fail);
      cover (mutant_ce != engine_ce);
    end
  end

endmodule
