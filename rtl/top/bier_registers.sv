// Core register file and table broadcast

module bier_registers
  import bier_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             access,
  input  logic [9:0]                       hold_address,
  input  logic                             hold_write,
  input  logic [31:0]                      hold_data,
  output logic [31:0]                      read_data,
  output logic                             access_error,
  output logic                             forward_enable,
  output logic                             bist_start,
  output logic                             bist_abort,
  input  logic                             bist_waiting,
  input  logic                             bist_running,
  input  logic                             bist_done,
  input  logic                             bist_failed,
  input  logic                             bist_aborted,
  input  logic [31:0]                      bist_cycles,
  input  logic [BIST_MACROS-1:0][1:0]      macro_state,
  input  logic [BIST_MACROS-1:0][7:0]      macro_fail_address,
  input  logic                             idle,
  input  logic [31:0]                      hdr_count,
  input  logic [31:0]                      rep_count,
  input  logic [31:0]                      drop_count,
  input  logic [31:0]                      miss_count,
  output logic                             tbl_valid,
  output logic [2:0]                       tbl_select,
  output logic [7:0]                       tbl_index,
  output logic [127:0]                     tbl_data
);

  localparam logic [9:0] WORD_ID = REG_ID[11:2];
  localparam logic [9:0] WORD_CTRL = REG_CTRL[11:2];
  localparam logic [9:0] WORD_STATUS = REG_STATUS[11:2];
  localparam logic [9:0] WORD_BIST_CTRL = REG_BIST_CTRL[11:2];
  localparam logic [9:0] WORD_TBL_WRITE = REG_TBL_WRITE[11:2];
  localparam logic [9:0] WORD_VARIANTS = REG_VARIANTS[11:2];
  localparam logic [9:0] WORD_BIST_CYCLES = REG_BIST_CYCLES[11:2];
  localparam logic [9:0] WORD_TBL_DATA0 = REG_TBL_DATA0[11:2];
  localparam logic [9:0] WORD_HDR_COUNT = REG_HDR_COUNT[11:2];
  localparam logic [9:0] WORD_BIST_MACRO0 = REG_BIST_MACRO0[11:2];

  logic               hit_id;
  logic               hit_ctrl;
  logic               hit_status;
  logic               hit_bist_ctrl;
  logic               hit_tbl_write;
  logic               hit_variants;
  logic               hit_bist_cycles;
  logic               hit_tbl_data;
  logic               hit_counter;
  logic               hit_macro;
  logic               read_only;
  logic               write_only;
  logic               known;
  logic               bist_busy;
  logic               write_refused;
  logic               write_done;
  logic               broadcast;
  logic               forward_enable_next;
  logic [7:0]         variants;
  logic [3:0][31:0]   staging;
  logic [3:0]         staging_load;
  logic [3:0]         staging_clk;
  logic [7:0]         tbl_low;
  logic [31:0]        counter_word;
  logic [31:0]        macro_word;
  logic [4:0]         macro_index;

  // Decode the address
  assign hit_id = hold_address == WORD_ID;
  assign hit_ctrl = hold_address == WORD_CTRL;
  assign hit_status = hold_address == WORD_STATUS;
  assign hit_bist_ctrl = hold_address == WORD_BIST_CTRL;
  assign hit_tbl_write = hold_address == WORD_TBL_WRITE;
  assign hit_variants = hold_address == WORD_VARIANTS;
  assign hit_bist_cycles = hold_address == WORD_BIST_CYCLES;
  assign hit_tbl_data = hold_address[9:2] == WORD_TBL_DATA0[9:2];
  assign hit_counter = hold_address[9:2] == WORD_HDR_COUNT[9:2];
  assign hit_macro = hold_address[9:5] == WORD_BIST_MACRO0[9:5];

  assign read_only = hit_id | hit_status | hit_bist_cycles | hit_counter | hit_macro;
  assign write_only = hit_bist_ctrl | hit_tbl_write;
  assign known = read_only | write_only | hit_ctrl | hit_variants | hit_tbl_data;

  // Refuse table writes, enables and starts while BIST owns the engines
  assign bist_busy = bist_waiting | bist_running;
  assign write_refused = (bist_busy & (hit_tbl_write | hit_variants | ((hit_ctrl | hit_bist_ctrl) & hold_data[0])))
                       | (hit_tbl_write & hold_data[10]);
  assign access_error = ~known | (hold_write ? read_only | write_refused : write_only);
  assign write_done = access & hold_write & ~access_error;

  // Control BIST
  assign bist_start = write_done & hit_bist_ctrl & hold_data[0];
  assign bist_abort = write_done & hit_bist_ctrl & hold_data[1] & bist_busy;

  // Hold the forwarding enable
  always_comb begin
    forward_enable_next = forward_enable;
    if (bist_start) begin
      forward_enable_next = 1'b0;
    end else if (write_done && hit_ctrl) begin
      forward_enable_next = hold_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_enable <= 1'b0;
    end else begin
      forward_enable <= forward_enable_next;
    end
  end

  // Stage the table word
  // The staging registers have no reset, so that a TBL_WRITE cut by a core reset and repeated
  // after it still broadcasts the word that software staged.
  for (genvar w = 0; w < 4; w++) begin : g_staging
    assign staging_load[w] = write_done & hit_tbl_data & (hold_address[1:0] == 2'(w));

    bier_clock_gate u_staging_gate (
      .clk(clk),
      .enable(staging_load[w]),
      .reset(1'b0),
      .test_enable(scan_en),
      .gclk(staging_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge staging_clk[w]) begin
      word <= hold_data;
    end

    assign staging[w] = word;
  end

  // Broadcast table and variant writes
  assign broadcast = write_done & (hit_tbl_write | hit_variants);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      variants <= '0;
      tbl_valid <= 1'b0;
    end else begin
      if (write_done && hit_variants) begin
        variants <= hold_data[7:0];
      end
      tbl_valid <= broadcast;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast) begin
      tbl_select <= hit_variants ? TBL_VARIANTS : hold_data[10:8];
      tbl_index <= hit_variants ? 8'd0 : hold_data[7:0];
      tbl_low <= hit_variants ? hold_data[7:0] : staging[0][7:0];
    end
  end

  assign tbl_data = {staging[3], staging[2], staging[1], staging[0][31:8], tbl_low};

  // Select read data
  assign macro_index = hold_address[4:0];
  assign macro_word = {16'd0, macro_fail_address[macro_index], 6'd0, macro_state[macro_index]};

  always_comb begin
    case (hold_address[1:0])
      2'd0: counter_word = hdr_count;
      2'd1: counter_word = rep_count;
      2'd2: counter_word = drop_count;
      default: counter_word = miss_count;
    endcase
  end

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = FORWARDER_ID;
    end
    if (hit_ctrl) begin
      read_data = {31'd0, forward_enable};
    end
    if (hit_status) begin
      read_data = {25'd0, idle, bist_aborted, bist_failed, bist_done, bist_running, bist_waiting, forward_enable};
    end
    if (hit_variants) begin
      read_data = {24'd0, variants};
    end
    if (hit_bist_cycles) begin
      read_data = bist_cycles;
    end
    if (hit_tbl_data) begin
      read_data = staging[hold_address[1:0]];
    end
    if (hit_counter) begin
      read_data = counter_word;
    end
    if (hit_macro) begin
      read_data = macro_word;
    end
  end

endmodule
