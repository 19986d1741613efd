// Forwarder testbench definitions

package bier_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00c;
  localparam logic [11:0] REG_TBL_WRITE = 12'h010;
  localparam logic [11:0] REG_VARIANTS = 12'h014;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h018;
  localparam logic [11:0] REG_TBL_DATA0 = 12'h020;
  localparam logic [11:0] REG_HDR_COUNT = 12'h040;
  localparam logic [11:0] REG_REP_COUNT = 12'h044;
  localparam logic [11:0] REG_DROP_COUNT = 12'h048;
  localparam logic [11:0] REG_MISS_COUNT = 12'h04c;
  localparam logic [11:0] REG_BIST_MACRO = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4246_5201;

  // STATUS bits
  localparam int ST_ENABLE = 0;
  localparam int ST_BIST_WAIT = 1;
  localparam int ST_BIST_RUN = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_BIST_FAIL = 4;
  localparam int ST_BIST_ABORTED = 5;
  localparam int ST_IDLE = 6;

  // BIST_MACRO states
  localparam logic [1:0] BIST_NOT_RUN = 2'd0;
  localparam logic [1:0] BIST_RUNNING = 2'd1;
  localparam logic [1:0] BIST_PASSED = 2'd2;
  localparam logic [1:0] BIST_FAILED = 2'd3;

  // forwarder shape
  localparam int ENGINES = 8;
  localparam int CONTEXTS = 3;
  localparam int MACROS = 32;
  localparam int MARCH_OPERATIONS = 5120;

  // CRC-16 of the entropy, polynomial 0x1021, initial value 0xFFFF, bit 19 first
  function automatic logic [15:0] entropy_hash(logic [19:0] entropy);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hffff;
    for (int i = 19; i >= 0; i--) begin
      feedback = crc[15] ^ entropy[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic int engine_of(logic [319:0] header);
    logic [15:0] hash;
    hash = entropy_hash(header[275:256]);
    return int'(hash[15:13]);
  endfunction

  function automatic int popcount(logic [255:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // headers that every engine drops by rule
  function automatic bit dropped_by_rule(logic [319:0] header);
    return header[287:276] > 12'd3 || header[255:0] == '0;
  endfunction

endpackage
