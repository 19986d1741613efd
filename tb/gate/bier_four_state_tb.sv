// Four-state reset testbench

`timescale 1ns/1ps

module bier_four_state_tb;

  localparam real CLK_PERIOD = 0.888;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int ENGINES = 8;
  localparam int MACROS = 32;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  string sequence_name = "together";

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(CLK_PERIOD / 3.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Data inputs stay unknown, and the controls sit idle
  logic hdr_valid = 1'b0;
  wire hdr_ready;
  logic [319:0] hdr_data = 'x;
  wire [7:0] rep_valid;
  logic [7:0] rep_ready = '1;
  wire [2559:0] rep_data;
  logic [11:0] paddr = 'x;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 'x;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic [72:0] scan_in = 'x;
  wire [72:0] scan_out;

  bier_fwd dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready),
    .rep_data(rep_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each engine's control outputs: hdr_credit, rep_valid, stat_idle, stat_drop, stat_miss, bist_fail
  wire [8:0] engine_control [ENGINES];
  assign engine_control[0] = {dut.u_engine_0.hdr_credit, dut.u_engine_0.rep_valid, dut.u_engine_0.stat_idle,
                              dut.u_engine_0.stat_drop, dut.u_engine_0.stat_miss, dut.u_engine_0.bist_fail};
  assign engine_control[1] = {dut.u_engine_1.hdr_credit, dut.u_engine_1.rep_valid, dut.u_engine_1.stat_idle,
                              dut.u_engine_1.stat_drop, dut.u_engine_1.stat_miss, dut.u_engine_1.bist_fail};
  assign engine_control[2] = {dut.u_engine_2.hdr_credit, dut.u_engine_2.rep_valid, dut.u_engine_2.stat_idle,
                              dut.u_engine_2.stat_drop, dut.u_engine_2.stat_miss, dut.u_engine_2.bist_fail};
  assign engine_control[3] = {dut.u_engine_3.hdr_credit, dut.u_engine_3.rep_valid, dut.u_engine_3.stat_idle,
                              dut.u_engine_3.stat_drop, dut.u_engine_3.stat_miss, dut.u_engine_3.bist_fail};
  assign engine_control[4] = {dut.u_engine_4.hdr_credit, dut.u_engine_4.rep_valid, dut.u_engine_4.stat_idle,
                              dut.u_engine_4.stat_drop, dut.u_engine_4.stat_miss, dut.u_engine_4.bist_fail};
  assign engine_control[5] = {dut.u_engine_5.hdr_credit, dut.u_engine_5.rep_valid, dut.u_engine_5.stat_idle,
                              dut.u_engine_5.stat_drop, dut.u_engine_5.stat_miss, dut.u_engine_5.bist_fail};
  assign engine_control[6] = {dut.u_engine_6.hdr_credit, dut.u_engine_6.rep_valid, dut.u_engine_6.stat_idle,
                              dut.u_engine_6.stat_drop, dut.u_engine_6.stat_miss, dut.u_engine_6.bist_fail};
  assign engine_control[7] = {dut.u_engine_7.hdr_credit, dut.u_engine_7.rep_valid, dut.u_engine_7.stat_idle,
                              dut.u_engine_7.stat_drop, dut.u_engine_7.stat_miss, dut.u_engine_7.bist_fail};

  int errors = 0;
  int core_samples = 0;
  int apb_samples = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FOUR-STATE ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // Check the control outputs in every cycle once their domain's reset has acted
  always @(negedge clk) begin
    if (core_armed) begin
      logic [8:0] control;
      core_samples++;
      if ($isunknown(hdr_ready)) begin
        fail($sformatf("hdr_ready is %b", hdr_ready));
      end
      if ($isunknown(rep_valid)) begin
        fail($sformatf("rep_valid is %b", rep_valid));
      end
      for (int e = 0; e < ENGINES; e++) begin
        control = engine_control[e];
        if ($isunknown(control)) begin
          fail($sformatf("u_engine_%0d hdr_credit rep_valid stat_idle stat_drop stat_miss bist_fail are %b", e,
                         control));
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(pready)) begin
        fail($sformatf("pready is %b", pready));
      end
      if ($isunknown(pslverr)) begin
        fail($sformatf("pslverr is %b", pslverr));
      end
    end
  end

  // Resets at their minimum length. Each domain's outputs are checked from a few cycles after
  // its own reset ends, while the other domain may still be unknown.
  task automatic core_reset();
    $display("four-state: rst_n low for %0d clk cycles at %0t ps", CORE_RESET_CYCLES, $time);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    core_armed = 1'b1;
  endtask

  task automatic apb_reset();
    $display("four-state: presetn low for %0d pclk cycles at %0t ps", APB_RESET_CYCLES, $time);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge pclk);
    apb_armed = 1'b1;
  endtask

  // APB read, driven and sampled on falling pclk edges. An access takes about eight pclk cycles.
  bit apb_broken = 1'b0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1 && waited < 30) begin
      @(negedge pclk);
      waited++;
    end
    data = prdata;
    error = pslverr;
    if (pready !== 1'b1) begin
      fail($sformatf("read of %h: no pready in 30 pclk cycles, pready is %b", address, pready));
      apb_broken = 1'b1;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
  endtask

  // Read a register and compare it with its reset value
  task automatic check_register(string name, logic [11:0] address, logic [31:0] reset_value, logic [31:0] mask);
    logic [31:0] data;
    logic error;
    if (apb_broken) begin
      $display("four-state: %-14s not read, APB gave no response before", name);
      return;
    end
    apb_read(address, data, error);
    $display("four-state: %-14s = %h pslverr %b", name, data, error);
    if ($isunknown(error) || error !== 1'b0) begin
      fail($sformatf("read of %s ended with pslverr %b", name, error));
    end
    if ($isunknown(data & mask)) begin
      fail($sformatf("%s reads %h", name, data));
    end else if ((data & mask) !== (reset_value & mask)) begin
      fail($sformatf("%s reads %h, its reset value is %h", name, data, reset_value));
    end
  endtask

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    $display("four-state: sequence %s from an unknown state", sequence_name);

    // In together both resets start at time zero, the power-on case. In apb_first the APB reset
    // ends before the core reset starts, so the core side stays unknown until then and the RTL's
    // own $error checks may fire in it. The reverse order is not run: an APB side that has never
    // been reset may make an access once the core is out of reset, and a later APB reset does not
    // undo it.
    if (sequence_name == "together") begin
      fork
        core_reset();
        apb_reset();
      join
    end else if (sequence_name == "apb_first") begin
      apb_reset();
      @(negedge clk);
      core_reset();
    end else begin
      $display("FOUR-STATE FAIL: unknown sequence %s", sequence_name);
      $finish;
    end

    $display("four-state: both resets done at %0t ps, checking from here", $time);

    // Wait out the cycles after a core reset in which an access ends with PSLVERR
    repeat (8) @(negedge pclk);
    check_register("ID", 12'h000, 32'h4246_5201, '1);
    check_register("CTRL", 12'h004, 32'h0, '1);
    check_register("STATUS", 12'h008, 32'h40, '1);
    check_register("VARIANTS", 12'h014, 32'h0, '1);
    check_register("BIST_CYCLES", 12'h018, 32'h0, '1);
    check_register("HDR_COUNT", 12'h040, 32'h0, '1);
    check_register("REP_COUNT", 12'h044, 32'h0, '1);
    check_register("DROP_COUNT", 12'h048, 32'h0, '1);
    check_register("MISS_COUNT", 12'h04c, 32'h0, '1);
    for (int m = 0; m < MACROS; m++) begin
      check_register($sformatf("BIST_MACRO[%0d]", m), 12'h100 + 12'(4 * m), 32'h0, 32'h0000_ff03);
    end
    repeat (4) @(negedge clk);

    // Print every checked output with its last value
    $display("four-state: hdr_ready      = %b", hdr_ready);
    $display("four-state: rep_valid      = %b", rep_valid);
    $display("four-state: pready         = %b", pready);
    $display("four-state: pslverr        = %b", pslverr);
    for (int e = 0; e < ENGINES; e++) begin
      $display("four-state: u_engine_%0d      hdr_credit %b rep_valid %b stat_idle %b stat_drop %b stat_miss %b bist_fail %b",
               e, engine_control[e][8], engine_control[e][7], engine_control[e][6], engine_control[e][5],
               engine_control[e][4], engine_control[e][3:0]);
    end
    $display("four-state: %0d clk and %0d pclk cycles checked", core_samples, apb_samples);
    if (errors > 0) begin
      $display("FOUR-STATE FAIL: %0d unknown or wrong values after reset (sequence %s)", errors, sequence_name);
    end else begin
      $display("FOUR-STATE PASS: no control output unknown after reset (sequence %s)", sequence_name);
    end
    $finish;
  end

  initial begin
    #200_000;
    $display("FOUR-STATE FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
