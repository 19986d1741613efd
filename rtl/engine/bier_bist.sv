// Memory BIST port

module bier_bist
  import bier_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     bist_enable,
  input  logic                     bist_flush,
  input  logic [TABLE_INDEX_W-1:0] bist_addr,
  input  logic                     bist_write,
  input  logic                     bist_compare,
  input  logic [1:0]               bist_background,
  output logic                     enable,
  output logic                     flush,
  output logic                     access,
  output logic                     write,
  output logic [TABLE_INDEX_W-1:0] address,
  output logic [MASK_HALF_W-1:0]   pattern,
  input  logic [MAP_W-1:0]         map_rdata,
  input  logic [MASK_HALF_W-1:0]   mask_low_rdata,
  input  logic [MASK_HALF_W-1:0]   mask_high_rdata,
  input  logic [PORT_WORD_W-1:0]   port_rdata,
  output logic [MACROS-1:0]        bist_fail
);

  logic                   compare;
  logic [1:0]             background;
  logic                   check;
  logic                   check_address;
  logic [1:0]             check_background;
  logic [MASK_HALF_W-1:0] expected;

  // register the BIST port
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      flush <= 1'b0;
      address <= '0;
      write <= 1'b0;
      compare <= 1'b0;
      background <= '0;
    end else begin
      enable <= bist_enable;
      flush <= bist_flush;
      address <= bist_addr;
      write <= bist_write;
      compare <= bist_compare;
      background <= bist_background;
    end
  end

  // Solid gives every bit the value of background bit 0. Checkerboard inverts the bits whose index
  // parity differs from the address parity.
  function automatic logic [MASK_HALF_W-1:0] background_word(input logic [1:0] code, input logic address_parity);
    logic even_bit;
    logic odd_bit;
    even_bit = code[0] ^ (code[1] & address_parity);
    odd_bit = code[0] ^ (code[1] & !address_parity);
    background_word = {(MASK_HALF_W / 2){odd_bit, even_bit}};
  endfunction

  // drive the macros in the next cycle
  assign access = write | compare;
  assign pattern = background_word(background, address[0]);

  // delay the compare to the read word
  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
      check_address <= 1'b0;
      check_background <= '0;
    end else begin
      check <= compare & enable;
      check_address <= address[0];
      check_background <= background;
    end
  end

  assign expected = background_word(check_background, check_address);

  // register the fail flags
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_fail <= '0;
    end else begin
      bist_fail[0] <= check && map_rdata != expected[MAP_W-1:0];
      bist_fail[1] <= check && mask_low_rdata != expected;
      bist_fail[2] <= check && mask_high_rdata != expected;
      bist_fail[3] <= check && port_rdata != expected[PORT_WORD_W-1:0];
    end
  end

endmodule
