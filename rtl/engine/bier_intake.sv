// Header intake

module bier_intake
  import bier_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  hdr_valid,
  input  logic [HDR_W-1:0]      hdr_data,
  input  logic [HASH_W-1:0]     hdr_hash,
  input  logic [2*SETS-1:0]     variants,
  input  logic                  flush,
  output logic                  valid,
  output logic                  accept,
  output logic                  drop,
  output header_t               header,
  output logic [POSITION_W-1:0] first
);

  logic [HDR_W-1:0]  data;
  logic [HASH_W-1:0] hash;
  logic              found;
  logic              set_unknown;
  logic [1:0]        count_code;
  logic [1:0]        hash_mod_three;
  logic [1:0]        set;
  logic [1:0]        variant;

  // register the header port
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      data <= '0;
      hash <= '0;
    end else begin
      valid <= hdr_valid;
      data <= hdr_data;
      hash <= hdr_hash;
    end
  end

  // split the header
  assign set = data[SET_LSB +: 2];
  assign set_unknown = |data[SET_LSB+2 +: SET_W-2];
  assign header.bits = data[BITS_W-1:0];
  assign header.handle = data[HANDLE_LSB +: HANDLE_W];
  assign header.entropy = data[ENTROPY_LSB +: ENTROPY_W];
  assign header.set = set;
  assign header.variant = variant;

  // find the first bit before queueing
  bier_find_first u_first (
    .bits(data[BITS_W-1:0]),
    .found(found),
    .position(first)
  );

  // drop bad and flushed headers
  assign drop = valid & (set_unknown | !found | flush);
  assign accept = valid & !set_unknown & found & !flush;

  // The two-bit digits of the hash sum to the hash modulo 3, because 4 is 1 modulo 3.
  function automatic logic [1:0] modulo_three(input logic [HASH_W-1:0] value);
    logic [3:0] digit_sum;
    digit_sum = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: modulo_three = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: modulo_three = 2'd1;
      default: modulo_three = 2'd2;
    endcase
  endfunction

  // pick the variant
  assign count_code = variants[{set, 1'b0} +: 2];
  assign hash_mod_three = modulo_three(hash);

  always_comb begin
    case (count_code)
      2'd0: variant = 2'd0;
      2'd1: variant = {1'b0, hash[0]};
      2'd2: variant = hash_mod_three;
      default: variant = hash[1:0];
    endcase
  end

endmodule
