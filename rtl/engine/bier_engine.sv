// Engine partition

module bier_engine
  import bier_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hdr_valid,
  input  logic [HDR_W-1:0]         hdr_data,
  input  logic [HASH_W-1:0]        hdr_hash,
  output logic                     hdr_credit,
  output logic                     rep_valid,
  input  logic                     rep_ready,
  output logic [HDR_W-1:0]         rep_data,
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
  output logic [MACROS-1:0]        bist_fail,
  output logic                     stat_idle,
  output logic                     stat_drop,
  output logic                     stat_miss,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  logic                     reset;

  logic                     intake_valid;
  logic                     intake_accept;
  logic                     intake_drop;
  header_t                  intake_header;
  logic [POSITION_W-1:0]    intake_first;

  logic                     head_valid;
  header_t                  head;
  logic [POSITION_W-1:0]    head_first;
  logic                     queue_drop;
  logic                     queue_empty;

  logic                     take;
  logic [1:0]               busy_live;
  logic [1:0][ENTROPY_W-1:0] busy_entropy;
  logic                     context_drop;
  logic                     map_read;
  logic [POSITION_W-1:0]    map_address;
  logic                     mask_read;
  logic [TABLE_INDEX_W-1:0] mask_address;
  logic                     replica_write;
  logic                     replica_commit;
  logic [HDR_W-1:0]         replica;
  logic                     loop_live;
  logic                     reserved_none;
  logic                     move;

  logic                     skip;
  logic                     map_write;
  logic [TABLE_INDEX_W-1:0] request_index;
  logic [MAP_W-1:0]         map_data;
  logic                     mask_low_write;
  logic                     mask_high_write;
  logic                     port_write;
  logic [TABLE_INDEX_W-1:0] pending_index;
  logic [TABLE_DATA_W-1:0]  pending_data;
  logic [2*SETS-1:0]        variants;

  logic                     bist_on;
  logic                     flush;
  logic                     bist_access;
  logic                     bist_write_q;
  logic [TABLE_INDEX_W-1:0] bist_address;
  logic [MASK_HALF_W-1:0]   bist_pattern;

  logic                     map_ce;
  logic                     map_we;
  logic [TABLE_INDEX_W-1:0] map_addr;
  logic [MAP_W-1:0]         map_wdata;
  logic [MAP_W-1:0]         map_rdata;
  logic                     mask_low_ce;
  logic                     mask_low_we;
  logic                     mask_high_ce;
  logic                     mask_high_we;
  logic                     port_ce;
  logic                     port_we;
  logic [TABLE_INDEX_W-1:0] mask_port_addr;
  logic [MASK_HALF_W-1:0]   mask_wdata;
  logic [PORT_WORD_W-1:0]   port_wdata;
  logic [MASK_HALF_W-1:0]   mask_low_rdata;
  logic [MASK_HALF_W-1:0]   mask_high_rdata;
  logic [PORT_WORD_W-1:0]   port_rdata;
  logic                     pending_write;

  logic                     credit_settled;
  logic                     drop_settled;
  logic                     idle;

  // Register rst_n like every other input port. The engine therefore leaves reset one cycle after
  // rst_n rises.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // check and prepare each header
  bier_intake u_intake (
    .clk(clk),
    .reset(reset),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_hash(hdr_hash),
    .variants(variants),
    .flush(flush),
    .valid(intake_valid),
    .accept(intake_accept),
    .drop(intake_drop),
    .header(intake_header),
    .first(intake_first)
  );

  // queue the headers
  bier_header_queue u_header_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_valid(intake_valid),
    .write_accept(intake_accept),
    .write_header(intake_header),
    .write_first(intake_first),
    .busy_live(busy_live),
    .busy_entropy(busy_entropy),
    .take(take),
    .flush(flush),
    .head_valid(head_valid),
    .head(head),
    .head_first(head_first),
    .flush_drop(queue_drop),
    .empty(queue_empty)
  );

  // run the three loop contexts
  bier_loop u_loop (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head(head),
    .head_first(head_first),
    .take(take),
    .busy_live(busy_live),
    .busy_entropy(busy_entropy),
    .flush(flush),
    .skip(skip),
    .context_drop(context_drop),
    .map_read(map_read),
    .map_address(map_address),
    .map_rdata(map_rdata),
    .mask_read(mask_read),
    .mask_address(mask_address),
    .mask_rdata({mask_high_rdata, mask_low_rdata}),
    .port_rdata(port_rdata),
    .move(move),
    .replica_write(replica_write),
    .replica_commit(replica_commit),
    .replica(replica),
    .stat_miss(stat_miss),
    .live(loop_live),
    .reserved_none(reserved_none)
  );

  // queue the replicas
  bier_replica_queue u_replica_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(replica_write),
    .commit(replica_commit),
    .replica(replica),
    .move(move),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready),
    .rep_data(rep_data)
  );

  // take table writes
  bier_table_write u_table_write (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .tbl_valid(tbl_valid),
    .tbl_select(tbl_select),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .skip(skip),
    .map_write(map_write),
    .request_index(request_index),
    .map_data(map_data),
    .mask_low_write(mask_low_write),
    .mask_high_write(mask_high_write),
    .port_write(port_write),
    .pending_index(pending_index),
    .pending_data(pending_data),
    .variants(variants)
  );

  // take BIST commands
  bier_bist u_bist (
    .clk(clk),
    .reset(reset),
    .bist_enable(bist_enable),
    .bist_flush(bist_flush),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_compare(bist_compare),
    .bist_background(bist_background),
    .enable(bist_on),
    .flush(flush),
    .access(bist_access),
    .write(bist_write_q),
    .address(bist_address),
    .pattern(bist_pattern),
    .map_rdata(map_rdata),
    .mask_low_rdata(mask_low_rdata),
    .mask_high_rdata(mask_high_rdata),
    .port_rdata(port_rdata),
    .bist_fail(bist_fail)
  );

  // Give the macro pins to BIST while the registered bist_enable is high. It is static during
  // March, so the multiplexers add no register to a functional path.
  assign pending_write = mask_low_write | mask_high_write | port_write;

  // drive the map pins
  assign map_ce = bist_on ? bist_access : (map_read | map_write);
  assign map_we = bist_on ? bist_write_q : map_write;
  assign map_addr = bist_on ? bist_address : (map_write ? request_index : map_address);
  assign map_wdata = bist_on ? bist_pattern[MAP_W-1:0] : map_data;

  // drive the mask and port pins
  assign mask_low_ce = bist_on ? bist_access : (mask_read | mask_low_write);
  assign mask_low_we = bist_on ? bist_write_q : mask_low_write;
  assign mask_high_ce = bist_on ? bist_access : (mask_read | mask_high_write);
  assign mask_high_we = bist_on ? bist_write_q : mask_high_write;
  assign port_ce = bist_on ? bist_access : (mask_read | port_write);
  assign port_we = bist_on ? bist_write_q : port_write;
  assign mask_port_addr = bist_on ? bist_address : (pending_write ? pending_index : mask_address);
  assign mask_wdata = bist_on ? bist_pattern : pending_data;
  assign port_wdata = bist_on ? bist_pattern[PORT_WORD_W-1:0] : pending_data[PORT_WORD_W-1:0];

  // place the macros
  bier_sram_map u_map (
    .clk(clk),
    .ce(map_ce),
    .we(map_we),
    .addr(map_addr),
    .wdata(map_wdata),
    .rdata(map_rdata)
  );

  bier_sram_mask u_mask_low (
    .clk(clk),
    .ce(mask_low_ce),
    .we(mask_low_we),
    .addr(mask_port_addr),
    .wdata(mask_wdata),
    .rdata(mask_low_rdata)
  );

  bier_sram_mask u_mask_high (
    .clk(clk),
    .ce(mask_high_ce),
    .we(mask_high_we),
    .addr(mask_port_addr),
    .wdata(mask_wdata),
    .rdata(mask_high_rdata)
  );

  bier_sram_port u_port (
    .clk(clk),
    .ce(port_ce),
    .we(port_we),
    .addr(mask_port_addr),
    .wdata(port_wdata),
    .rdata(port_rdata)
  );

  // return a credit for each header taken, dropped or flushed
  bier_pulse_counter #(
    .WIDTH(COUNT_W)
  ) u_credit (
    .clk(clk),
    .reset(reset),
    .events(2'(intake_drop) + 2'(take) + 2'(queue_drop)),
    .pulse(hdr_credit),
    .settled(credit_settled)
  );

  // count drops at the input, in the queue and in the contexts
  bier_pulse_counter #(
    .WIDTH(DROP_OWED_W)
  ) u_drop (
    .clk(clk),
    .reset(reset),
    .events(2'(intake_drop) + 2'(queue_drop) + 2'(context_drop)),
    .pulse(stat_drop),
    .settled(drop_settled)
  );

  // report idle
  assign idle = !intake_valid && queue_empty && !loop_live && reserved_none && !rep_valid && credit_settled && drop_settled;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= idle;
    end
  end

  // leave scan to the flow
  assign scan_out = '0;

  // check that writes never meet reads
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pending_write && mask_read));
      assert (!(map_write && map_read));
    end
  end

endmodule
