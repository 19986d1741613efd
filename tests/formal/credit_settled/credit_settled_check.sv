// Engine credit settled check

// ENGINE picks the column: below ENGINES/2 the engine takes the dispatch's header bus directly, else
// through the header stage. PLANTED also drops the loop term from the mutant's idle, which is not
// equivalent.
module credit_settled_check
  import bier_pkg::*;
#(
  parameter int ENGINE = 5,
  parameter bit PLANTED = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic                     in_valid,
  input  logic [2:0]               in_engine,
  input  logic [HDR_W-1:0]         in_data,
  input  logic [HASH_W-1:0]        in_hash,
  input  logic [ENGINES-1:0]       other_credit,
  input  logic                     rep_ready,
  input  logic                     tbl_valid,
  input  logic [2:0]               tbl_select,
  input  logic [TABLE_INDEX_W-1:0] tbl_index,
  input  logic [TABLE_DATA_W-1:0]  tbl_data,
  input  logic                     bist_enable,
  input  logic                     bist_flush,
  input  logic [TABLE_INDEX_W-1:0] bist_addr,
  input  logic                     bist_write,
  input  logic                     bist_compare,
  input  logic [1:0]               bist_background,
  input  logic                     other_idle,
  input  logic                     start,
  input  logic                     abort,
  input  logic [BIST_MACROS-1:0]   macro_fail
);

  logic                        core_rst_n;
  logic                        engine_rst_n;
  logic                        in_ready;
  logic                        dropped;
  logic [ENGINES-1:0]          engine_valid;
  logic [HDR_W-1:0]            engine_data;
  logic [HASH_W-1:0]           engine_hash;
  logic [ENGINES-1:0]          dispatch_credit;
  logic                        credits_full;
  logic                        hdr_valid;
  logic [HDR_W-1:0]            hdr_data;
  logic [HASH_W-1:0]           hdr_hash;
  logic                        hdr_credit;
  logic                        rep_valid;
  logic [HDR_W-1:0]            rep_data;
  logic [MACROS-1:0]           bist_fail;
  logic                        stat_idle;
  logic                        stat_drop;
  logic                        stat_miss;
  logic [SCAN_CHAINS-1:0]      scan_out;

  logic [COUNT_W:0]            column_outstanding;
  logic [COUNT_W+1:0]          outstanding;
  logic                        idle_mutant;
  logic                        stat_idle_mutant;
  logic                        forwarder_idle;
  logic                        mutant_forwarder_idle;

  logic                        control_bist_enable;
  logic                        control_bist_flush;
  logic [7:0]                  control_bist_addr;
  logic                        control_bist_write;
  logic                        control_bist_compare;
  logic [1:0]                  control_bist_background;
  logic                        control_idle;
  logic                        control_waiting;
  logic                        control_running;
  logic                        control_done;
  logic                        control_failed;
  logic                        control_aborted;
  logic [31:0]                 control_cycles;
  logic [BIST_MACROS-1:0][1:0] control_macro_state;
  logic [BIST_MACROS-1:0][7:0] control_macro_fail_address;

  logic                        mutant_bist_enable;
  logic                        mutant_bist_flush;
  logic [7:0]                  mutant_bist_addr;
  logic                        mutant_bist_write;
  logic                        mutant_bist_compare;
  logic [1:0]                  mutant_bist_background;
  logic                        mutant_idle;
  logic                        mutant_waiting;
  logic                        mutant_running;
  logic                        mutant_done;
  logic                        mutant_failed;
  logic                        mutant_aborted;
  logic [31:0]                 mutant_cycles;
  logic [BIST_MACROS-1:0][1:0] mutant_macro_state;
  logic [BIST_MACROS-1:0][7:0] mutant_macro_fail_address;

  logic                        first = 1'b1;
  logic [3:0]                  low_edges = 4'd0;
  logic                        armed = 1'b0;

  // reset the top and then the engine as bier_fwd does
  bier_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(core_rst_n)
  );

  always_ff @(posedge clk) begin
    engine_rst_n <= core_rst_n;
  end

  // dispatch headers with credits
  bier_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .flush(flush),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_engine(in_engine),
    .in_hash(in_hash),
    .dropped(dropped),
    .engine_valid(engine_valid),
    .engine_data(engine_data),
    .engine_hash(engine_hash),
    .engine_credit(dispatch_credit),
    .credits_full(credits_full)
  );

  // connect the engine's column
  if (ENGINE < ENGINES / 2) begin : g_column_a
    assign hdr_valid = engine_valid[ENGINE];
    assign hdr_data = engine_data;
    assign hdr_hash = engine_hash;

    always_comb begin
      dispatch_credit = other_credit;
      dispatch_credit[ENGINE] = hdr_credit;
    end

    assign column_outstanding = (COUNT_W + 1)'(engine_valid[ENGINE]);
  end else begin : g_column_b
    logic [ENGINES/2-1:0] stage_valid;
    logic [ENGINES/2-1:0] stage_credit;
    logic [ENGINES/2-1:0] returned_credit;

    always_comb begin
      stage_credit = other_credit[ENGINES-1:ENGINES/2];
      stage_credit[ENGINE-ENGINES/2] = hdr_credit;
    end

    bier_header_stage #(.LANES(ENGINES / 2)) u_header_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(1'b0),
      .in_valid(engine_valid[ENGINES-1:ENGINES/2]),
      .in_data(engine_data),
      .in_hash(engine_hash),
      .out_valid(stage_valid),
      .out_data(hdr_data),
      .out_hash(hdr_hash),
      .in_credit(stage_credit),
      .out_credit(returned_credit)
    );

    assign hdr_valid = stage_valid[ENGINE-ENGINES/2];
    assign dispatch_credit = {returned_credit, other_credit[ENGINES/2-1:0]};
    assign column_outstanding = (COUNT_W + 1)'(engine_valid[ENGINE]) + (COUNT_W + 1)'(stage_valid[ENGINE-ENGINES/2]) +
                                (COUNT_W + 1)'(returned_credit[ENGINE-ENGINES/2]);
  end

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
    .tbl_valid(tbl_valid),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .bist_enable(bist_enable),
    .bist_flush(bist_flush),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_background(bist_background),
    .bist_fail(bist_fail),
    .stat_idle(stat_idle),
    .stat_drop(stat_drop),
    .stat_miss(stat_miss),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Count what the dispatch is owed: headers on the way and in the engine, and credits on the way
  // back.
  always_comb begin
    outstanding = (COUNT_W + 2)'(column_outstanding) + (COUNT_W + 2)'(u_engine.intake_valid) +
                  (COUNT_W + 2)'(u_engine.u_credit.owed) + (COUNT_W + 2)'(hdr_credit);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      outstanding = outstanding + (COUNT_W + 2)'(u_engine.u_header_queue.valid[i]);
    end
  end

  // Form the mutant's stat_idle from the engine's own terms. credit_settled has no other load, so
  // every other register of the mutant follows the engine.
  assign idle_mutant = !u_engine.intake_valid && u_engine.queue_empty && (PLANTED || !u_engine.loop_live) &&
                       u_engine.reserved_none && !u_engine.rep_valid && u_engine.drop_settled;

  always_ff @(posedge clk) begin
    if (u_engine.reset) begin
      stat_idle_mutant <= 1'b0;
    end else begin
      stat_idle_mutant <= idle_mutant;
    end
  end

  // Form the forwarder's idle flag as bier_fwd does, with the other engines and the ports in
  // other_idle. Sample it in a BIST controller for the engine and in one for the mutant.
  assign forwarder_idle = other_idle & credits_full & stat_idle;
  assign mutant_forwarder_idle = other_idle & credits_full & stat_idle_mutant;

  bier_bist_control u_bist_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .abort(abort),
    .forwarder_idle(forwarder_idle),
    .bist_fail(macro_fail),
    .bist_enable(control_bist_enable),
    .bist_flush(control_bist_flush),
    .bist_addr(control_bist_addr),
    .bist_write(control_bist_write),
    .bist_compare(control_bist_compare),
    .bist_background(control_bist_background),
    .idle(control_idle),
    .waiting(control_waiting),
    .running(control_running),
    .done(control_done),
    .failed(control_failed),
    .aborted(control_aborted),
    .cycles(control_cycles),
    .macro_state(control_macro_state),
    .macro_fail_address(control_macro_fail_address)
  );

  bier_bist_control u_mutant_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .abort(abort),
    .forwarder_idle(mutant_forwarder_idle),
    .bist_fail(macro_fail),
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

    // The dispatch never counts a credit that the engine still owes it. A header sent in the two
    // cycles before the engine leaves reset can be lost, which only lowers the sum.
    if (armed && core_rst_n && engine_rst_n && !u_engine.reset) begin
      credit_sum: assert ((COUNT_W + 2)'(u_dispatch.credit[ENGINE]) + outstanding <= (COUNT_W + 2)'(QUEUE_DEPTH));
    end

    // The BIST controller samples the forwarder's idle flag while the top is out of reset. There
    // the mutant may differ only while the dispatch still misses a credit of this engine, which
    // holds the flag low in both.
    if (armed && core_rst_n && stat_idle_mutant != stat_idle) begin
      credit_missing: assert (!u_dispatch.credit_at_reset[ENGINE]);
    end

    // Both controllers give the same outputs.
    if (armed) begin
      same_bus: assert ({mutant_bist_enable, mutant_bist_flush, mutant_bist_addr, mutant_bist_write, mutant_bist_compare,
                         mutant_bist_background} ==
                        {control_bist_enable, control_bist_flush, control_bist_addr, control_bist_write,
                         control_bist_compare, control_bist_background});
      same_status: assert ({mutant_idle, mutant_waiting, mutant_running, mutant_done, mutant_failed, mutant_aborted,
                            mutant_cycles} ==
                           {control_idle, control_waiting, control_running, control_done, control_failed,
                            control_aborted, control_cycles});
      same_macro_state: assert (mutant_macro_state == control_macro_state);
      same_fail_address: assert (mutant_macro_fail_address == control_macro_fail_address);
    end

    // reach a cycle in which the mutant's stat_idle differs
    if (armed && core_rst_n) begin
      cover (stat_idle_mutant != stat_idle);
    end
  end

endmodule
