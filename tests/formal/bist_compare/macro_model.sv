// Macros with free read words

// Each read or write returns a free word, and the output holds while the macro is idle, as in the
// kit's macros and the bench's models.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  (* anyseq *) logic [63:0] word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  (* anyseq *) logic [127:0] word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  (* anyseq *) logic [31:0] word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule
