// Header dispatch and credits

module bier_dispatch
  import bier_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [HDR_W-1:0]        in_data,
  input  logic [2:0]              in_engine,
  input  logic [HASH_W-1:0]       in_hash,
  output logic                    dropped,
  output logic [ENGINES-1:0]      engine_valid,
  output logic [HDR_W-1:0]        engine_data,
  output logic [HASH_W-1:0]       engine_hash,
  input  logic [ENGINES-1:0]      engine_credit,
  output logic                    credits_full
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [CREDIT_W-1:0] CREDIT_RESET = CREDIT_W'(QUEUE_DEPTH);

  logic [ENGINES-1:0][CREDIT_W-1:0] credit;
  logic [ENGINES-1:0]               credit_available;
  logic [ENGINES-1:0]               credit_at_reset;
  logic [ENGINES-1:0]               target;
  logic                             send;
  logic                             data_clk;

  // Send with a credit, or drop while flushing
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_available[e] = credit[e] != '0;
      credit_at_reset[e] = credit[e] == CREDIT_RESET;
      target[e] = in_engine == 3'(e);
    end
  end

  assign in_ready = flush | credit_available[in_engine];
  assign send = in_valid & ~flush & credit_available[in_engine];
  assign dropped = in_valid & flush;
  assign credits_full = &credit_at_reset;

  // Count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= CREDIT_RESET;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_credit[e] && !(send && target[e])) begin
          credit[e] <= credit[e] + 1'b1;
        end else if (!engine_credit[e] && send && target[e]) begin
          credit[e] <= credit[e] - 1'b1;
        end
      end
    end
  end

  // Drive the header bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= send ? target : '0;
    end
  end

  bier_clock_gate u_data_gate (
    .clk(clk),
    .enable(send),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    engine_data <= in_data;
    engine_hash <= in_hash;
  end

endmodule
