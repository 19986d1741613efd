// Scan shift testbench for the netlists

`timescale 1ns/1ps

module bier_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 73;
  localparam int CORE_CHAINS = 72;
`else
  localparam int CHAINS = 72;
  localparam int CORE_CHAINS = 72;
`endif

  // Shift long enough to fill a chain of 1,200 flops and still compare 200 bits after it.
  localparam int CYCLES = 1400;
  localparam int OVERLAP = 200;
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int seed = 1;

  // The pclk chain shifts on its own clock, a quarter period apart, since the two clocks are
  // asynchronous and each chain holds one domain.
  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  // Hold every other input as the shift mode does: resets released, the rest low
`ifdef SCAN_TOP
  wire hdr_ready;
  wire [7:0] rep_valid;
  wire [2559:0] rep_data;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  bier_fwd dut (
    .clk(clk),
    .rst_n(1'b1),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_data(320'd0),
    .rep_valid(rep_valid),
    .rep_ready(8'd0),
    .rep_data(rep_data),
    .pclk(pclk),
    .presetn(1'b1),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire hdr_credit;
  wire rep_valid;
  wire [319:0] rep_data;
  wire [3:0] bist_fail;
  wire stat_idle;
  wire stat_drop;
  wire stat_miss;

  bier_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .hdr_valid(1'b0),
    .hdr_data(320'd0),
    .hdr_hash(8'd0),
    .hdr_credit(hdr_credit),
    .rep_valid(rep_valid),
    .rep_ready(1'b0),
    .rep_data(rep_data),
    .tbl_valid(1'b0),
    .tbl_select(3'd0),
    .tbl_index(8'd0),
    .tbl_data(128'd0),
    .bist_enable(1'b0),
    .bist_flush(1'b0),
    .bist_addr(8'd0),
    .bist_write(1'b0),
    .bist_compare(1'b0),
    .bist_background(2'd0),
    .bist_fail(bist_fail),
    .stat_idle(stat_idle),
    .stat_drop(stat_drop),
    .stat_miss(stat_miss),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Drive and sample each chain between the falling edge and the next rising edge, when the
  // lockup latches are open and every flop has settled.
  bit core_done = 1'b0;
  bit apb_done = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < CYCLES; t++) begin
        pattern[k][t] = 1'($random(seed));
      end
    end
  end

  initial begin
    @(negedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      #(PERIOD / 4.0);
      for (int k = 0; k < CORE_CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = pattern[k][t];
      end
      if (t % 200 == 0) begin
        $display("scan: clk cycle %0d of %0d", t, CYCLES);
      end
      @(negedge clk);
    end
    core_done = 1'b1;
  end

  initial begin
    if (CHAINS > CORE_CHAINS) begin
      @(negedge pclk);
      for (int t = 0; t < CYCLES; t++) begin
        #(PERIOD / 4.0);
        for (int k = CORE_CHAINS; k < CHAINS; k++) begin
          seen[k][t] = scan_out[k];
          scan_in[k] = pattern[k][t];
        end
        @(negedge pclk);
      end
    end
    apb_done = 1'b1;
  end

  // Find for each chain the delay at which its output repeats its input, every bit known. The
  // delay in clock cycles is the number of flops, since the lockup latches add none.
  // Icarus misreads an element of an unpacked array inside $isunknown and ===, so each bit is
  // copied to a plain variable first.
  task automatic measure(input int k, output int delay, output bit inverted);
    bit matched;
    logic value;
    bit expected;
    delay = -1;
    inverted = 1'b0;
    for (int d = 1; d <= CYCLES - OVERLAP && delay < 0; d++) begin
      value = seen[k][d];
      if (!$isunknown(value)) begin
        inverted = value ^ pattern[k][0];
        matched = 1'b1;
        for (int t = d; t < CYCLES && matched; t++) begin
          value = seen[k][t];
          expected = pattern[k][t - d] ^ inverted;
          matched = value === expected;
        end
        if (matched) begin
          delay = d;
        end
      end
    end
  endtask

  function automatic int unknown_tail(int k);
    logic value;
    int count;
    count = 0;
    for (int t = CYCLES - OVERLAP; t < CYCLES; t++) begin
      value = seen[k][t];
      count += int'($isunknown(value));
    end
    return count;
  endfunction

  initial begin
    int delay;
    bit inverted;
    int broken;
    broken = 0;
    wait (core_done && apb_done);
    for (int k = 0; k < CHAINS; k++) begin
      measure(k, delay, inverted);
      if (delay < 0) begin
        $display("CHAIN %0d BROKEN: no delay up to %0d cycles carries the pattern, %0d of the last %0d bits unknown", k,
                 CYCLES - OVERLAP, unknown_tail(k), OVERLAP);
        broken++;
      end else begin
        $display("CHAIN %0d FLOPS %0d INVERTED %0d", k, delay, inverted);
      end
    end
    if (broken > 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken", broken, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains carried the pattern", CHAINS);
    end
    $finish;
  end

endmodule
