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
  localparam int QUEUE_DEPTH = 4;
  localparam int SCAN_CHAINS = 64;

  // table selects on the tbl_ bus
  localparam logic [2:0] TBL_MAP = 3'd0;
  localparam logic [2:0] TBL_MASK_LOW = 3'd1;
  localparam logic [2:0] TBL_MASK_HIGH = 3'd2;
  localparam logic [2:0] TBL_PORT = 3'd3;
  localparam logic [2:0] TBL_VARIANTS = 3'd4;

endpackage
