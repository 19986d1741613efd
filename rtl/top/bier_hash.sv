// Entropy hash stage

module bier_hash
  import bier_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [HDR_W-1:0]  in_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [HDR_W-1:0]  out_data,
  output logic [2:0]        out_engine,
  output logic [HASH_W-1:0] out_hash
);

  // CRC-16 (0x1021, initial 0xFFFF, entropy bit 19 first) unrolled over the
  // 20 entropy bits. Bit i of the result is the parity of the entropy bits in
  // mask i (CRC_MASKS bits 20i+19 to 20i), inverted where CRC_INIT_TERM is set
  // (the initial value run through 20 shifts). The masks are one flat vector
  // because Icarus takes no array parameters.
  localparam logic [15:0] CRC_INIT_TERM = 16'hC0D1;
  localparam logic [16*ENTROPY_W-1:0] CRC_MASKS = {
    20'hC0C88,
    20'h60644,
    20'hB0322,
    20'h58191,
    20'hECC40,
    20'h76620,
    20'h3B310,
    20'h9D988,
    20'hCECC4,
    20'h67662,
    20'hB3B31,
    20'h19110,
    20'h0C888,
    20'h06444,
    20'h03222,
    20'h81911
  };

  logic [ENTROPY_W-1:0] entropy;
  logic [2:0]           engine_next;
  logic [HASH_W-1:0]    hash_next;
  logic                 load;
  logic                 data_clk;

  // Hash the entropy
  assign entropy = in_data[ENTROPY_LSB +: ENTROPY_W];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      engine_next[i] = CRC_INIT_TERM[13 + i] ^ (^(entropy & CRC_MASKS[ENTROPY_W * (13 + i) +: ENTROPY_W]));
    end
    for (int i = 0; i < HASH_W; i++) begin
      hash_next[i] = CRC_INIT_TERM[i] ^ (^(entropy & CRC_MASKS[ENTROPY_W * i +: ENTROPY_W]));
    end
  end

  // Hold one header
  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  bier_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
    out_engine <= engine_next;
    out_hash <= hash_next;
  end

endmodule
