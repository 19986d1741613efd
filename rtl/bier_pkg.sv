// Forwarder constants

package bier_pkg;

  // stream widths
  localparam int HDR_W = 320;
  localparam int BITS_W = 256;
  localparam int HASH_W = 8;

  // header field positions
  localparam int ENTROPY_LSB = 256;
  localparam int ENTROPY_W = 20;
  localparam int SET_LSB = 276;
  localparam int SET_W = 12;
  localparam int HANDLE_LSB = 288;
  localparam int HANDLE_W = 32;

  // replica field positions
  localparam int LABEL_LSB = 256;
  localparam int LABEL_W = 20;
  localparam int PORT_LSB = 276;
  localparam int PORT_W = 12;

  // forwarder size
  localparam int ENGINES = 8;
  localparam int QUEUE_DEPTH = 6;
  localparam int SCAN_CHAINS = 72;

  // table selects on the tbl_ bus
  localparam logic [2:0] TBL_MAP = 3'd0;
  localparam logic [2:0] TBL_MASK_LOW = 3'd1;
  localparam logic [2:0] TBL_MASK_HIGH = 3'd2;
  localparam logic [2:0] TBL_PORT = 3'd3;
  localparam logic [2:0] TBL_VARIANTS = 3'd4;

  // engine tables
  localparam int SETS = 4;
  localparam int POSITION_W = 8;
  localparam int NEIGHBOR_W = 4;
  localparam int TABLE_INDEX_W = 8;
  localparam int TABLE_DATA_W = 128;
  localparam int MAP_W = 64;
  localparam int MASK_HALF_W = 128;
  localparam int PORT_WORD_W = 32;
  localparam int MACROS = 4;

  // engine queue counters
  localparam int SLOT_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // Drops owed stay below the queue depth plus the three contexts plus one arrival.
  localparam int DROP_OWED_W = $clog2(QUEUE_DEPTH + 5);

  // header as held in the header queue and the loop contexts
  typedef struct packed {
    logic [BITS_W-1:0]    bits;
    logic [HANDLE_W-1:0]  handle;
    logic [ENTROPY_W-1:0] entropy;
    logic [1:0]           set;
    logic [1:0]           variant;
  } header_t;

  // top register byte offsets, each block of registers by its first
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00C;
  localparam logic [11:0] REG_TBL_WRITE = 12'h010;
  localparam logic [11:0] REG_VARIANTS = 12'h014;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h018;
  localparam logic [11:0] REG_TBL_DATA0 = 12'h020;
  localparam logic [11:0] REG_HDR_COUNT = 12'h040;
  localparam logic [11:0] REG_BIST_MACRO0 = 12'h100;
  localparam logic [31:0] FORWARDER_ID = 32'h4246_5201;

  // top BIST, one state for each of the engines' macros
  localparam int BIST_MACROS = 32;
  localparam logic [1:0] MACRO_NOT_RUN = 2'd0;
  localparam logic [1:0] MACRO_RUNNING = 2'd1;
  localparam logic [1:0] MACRO_PASSED = 2'd2;
  localparam logic [1:0] MACRO_FAILED = 2'd3;

endpackage
