// Header repeater for one column of engines
//
// The engines of column B stand a column away from the dispatch. This stage holds the header bus
// for them at the foot of the vertical channel between the columns, so that one copy of the bus
// crosses column A, in the south strip, and rises in the channel to each engine's west pins. The
// header reaches those engines one cycle later than column A's, and each credit comes back one
// cycle later. Both only delay: the dispatch's credit count still bounds every engine's queue.

module bier_header_stage
  import bier_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      in_valid,
  input  logic [HDR_W-1:0]      in_data,
  input  logic [HASH_W-1:0]     in_hash,
  output logic [LANES-1:0]      out_valid,
  output logic [HDR_W-1:0]      out_data,
  output logic [HASH_W-1:0]     out_hash,
  input  logic [LANES-1:0]      in_credit,
  output logic [LANES-1:0]      out_credit
);

  logic data_clk;

  // Valid and credit, one cycle each way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The credit register has no reset, so that the core reset need not meet the credits from the
  // far engines in one cycle (run T17, placement: -126.1 ps). The engines leave reset two cycles
  // after the top and send no credit in reset, so this register holds zero from before the
  // dispatch leaves reset until after it.
  always_ff @(posedge clk) begin
    out_credit <= in_credit;
  end

  // Header word, loaded only with a header for this column, since an engine reads it only in its
  // valid cycle
  bier_clock_gate u_data_gate (
    .clk(clk),
    .enable(|in_valid),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
    out_hash <= in_hash;
  end

endmodule
