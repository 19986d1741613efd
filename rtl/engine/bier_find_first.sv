// Lowest set bit

module bier_find_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] position
);

  // Split in halves down to pairs, so that the encoder is a balanced tree of log2(WIDTH)
  // multiplexer levels rather than a ripple chain.
  if (WIDTH == 2) begin : g_pair
    assign found = bits[0] | bits[1];
    assign position = !bits[0];
  end else begin : g_halves
    localparam int HALF = WIDTH / 2;

    logic                    found_low;
    logic                    found_high;
    logic [$clog2(HALF)-1:0] position_low;
    logic [$clog2(HALF)-1:0] position_high;

    bier_find_first #(
      .WIDTH(HALF)
    ) u_low (
      .bits(bits[HALF-1:0]),
      .found(found_low),
      .position(position_low)
    );

    bier_find_first #(
      .WIDTH(HALF)
    ) u_high (
      .bits(bits[WIDTH-1:HALF]),
      .found(found_high),
      .position(position_high)
    );

    // prefer the lower half
    assign found = found_low | found_high;
    assign position = found_low ? {1'b0, position_low} : {1'b1, position_high};
  end

endmodule
