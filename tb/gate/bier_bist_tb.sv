// Memory BIST testbench for the netlists

`timescale 1ns/1ps

module bier_bist_tb;

  localparam real CLK_PERIOD = 0.888;
  localparam real PCLK_PERIOD = 10.0;
  localparam int MACROS = 32;
  localparam int CYCLE_LIMIT = 20000;
  localparam int MARCH_OPERATIONS = 5120;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00c;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h018;
  localparam logic [11:0] REG_BIST_MACRO = 12'h100;

  localparam int ST_ENABLE = 0;
  localparam int ST_BIST_WAIT = 1;
  localparam int ST_BIST_RUN = 2;
  localparam int ST_BIST_DONE = 3;
  localparam int ST_BIST_FAIL = 4;
  localparam int ST_BIST_ABORTED = 5;

  localparam logic [1:0] NOT_RUN = 2'd0;
  localparam logic [1:0] PASSED = 2'd2;
  localparam logic [1:0] FAILED = 2'd3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(CLK_PERIOD / 4.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic hdr_valid = 1'b0;
  wire hdr_ready;
  logic [319:0] hdr_data = '0;
  wire [7:0] rep_valid;
  logic [7:0] rep_ready = '1;
  wire [2559:0] rep_data;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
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
    .scan_en(1'b0),
    .scan_in(73'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BIST ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // APB access, driven and sampled on falling pclk edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output logic error);
    int waited;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data_in;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    if (pready !== 1'b1) begin
      fail($sformatf("no pready in 100 pclk cycles on an access to %h", address));
    end
    data_out = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h ended with pslverr %b", address, error));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h ended with pslverr %b", data, address, error));
    end
  endtask

  // The fault that the bench expects. The macro models take theirs from +bist_fault, so a run
  // that plants one without announcing it here must fail.
  string fault_path = "";
  int fault_address = 0;
  int faulty_macro = -1;
  function automatic string macro_name(int k);
    case (k)
      0: return "u_map";
      1: return "u_mask_low";
      2: return "u_mask_high";
      default: return "u_port";
    endcase
  endfunction

  function automatic int macro_of(string path);
    string name;
    for (int m = 0; m < MACROS; m++) begin
      name = $sformatf("u_engine_%0d.%s.u_macro", m / 4, macro_name(m % 4));
      if (path == name) begin
        return m;
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] state;
    logic [7:0] address;
    longint start_cycle;
    int passed;
    string outcome;

    if ($value$plusargs("expect_fault=%s", fault_path)) begin
      void'($value$plusargs("expect_fault_addr=%d", fault_address));
      faulty_macro = macro_of(fault_path);
      if (faulty_macro < 0) begin
        $display("BIST FAIL: +expect_fault=%s names no macro (u_engine_E.u_map.u_macro and so on)", fault_path);
        $finish;
      end
      $display("bist: expecting a fault in %s, macro %0d, address %0d", fault_path, faulty_macro, fault_address);
    end

    // Hold both resets, then release them
    $display("bist: reset");
    repeat (16) @(negedge clk);
    repeat (6) @(negedge pclk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(negedge pclk);

    $display("bist: every macro reads not run before BIST");
    for (int m = 0; m < MACROS; m++) begin
      reg_read(REG_BIST_MACRO + 12'(4 * m), value);
      if (value[1:0] !== NOT_RUN) begin
        fail($sformatf("BIST_MACRO[%0d] reads %h before any BIST", m, value));
      end
    end

    $display("bist: start");
    start_cycle = cycle;
    reg_write(REG_BIST_CTRL, 32'd1);
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("BIST still busy after %0d cycles, STATUS %h", WATCHDOG_CYCLES, status));
        break;
      end
    end while (status[ST_BIST_WAIT] !== 1'b0 || status[ST_BIST_RUN] !== 1'b0);
    $display("bist: ended after about %0d core cycles, STATUS %h", cycle - start_cycle, status);

    if (status[ST_BIST_DONE] !== 1'b1 || status[ST_BIST_ABORTED] !== 1'b0 || status[ST_ENABLE] !== 1'b0) begin
      fail($sformatf("STATUS %h after BIST, expected DONE set, ABORTED and ENABLE clear", status));
    end
    if (status[ST_BIST_FAIL] !== (faulty_macro >= 0)) begin
      fail($sformatf("STATUS.BIST_FAIL is %b, expected %0d", status[ST_BIST_FAIL], faulty_macro >= 0));
    end
    reg_read(REG_BIST_CYCLES, value);
    $display("bist: BIST_CYCLES %0d", value);
    if (value < MARCH_OPERATIONS || value >= CYCLE_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d, expected at least %0d and under %0d", value, MARCH_OPERATIONS, CYCLE_LIMIT));
    end

    // Read back every macro's state and first failing address
    passed = 0;
    for (int m = 0; m < MACROS; m++) begin
      reg_read(REG_BIST_MACRO + 12'(4 * m), value);
      state = value[1:0];
      address = value[15:8];
      if (state === PASSED) begin
        outcome = "passed";
      end else if (state === FAILED) begin
        outcome = "failed";
      end else begin
        outcome = $sformatf("state %b", state);
      end
      $display("bist: BIST_MACRO[%0d] u_engine_%0d.%s %s, first failing address %0d", m, m / 4, macro_name(m % 4),
               outcome, address);
      if (m == faulty_macro) begin
        if (state !== FAILED || address !== 8'(fault_address)) begin
          fail($sformatf("BIST_MACRO[%0d] reads %h, expected failed at address %0d", m, value, fault_address));
        end
      end else if (state !== PASSED) begin
        fail($sformatf("BIST_MACRO[%0d] reads %h, expected passed", m, value));
      end else begin
        passed++;
      end
    end

    if (errors > 0) begin
      $display("BIST FAIL: %0d errors, %0d macros passed", errors, passed);
    end else if (faulty_macro >= 0) begin
      $display("BIST PASS: %0d macros passed, macro %0d failed at address %0d as planted", passed, faulty_macro,
               fault_address);
    end else begin
      $display("BIST PASS: all %0d macros passed", passed);
    end
    $finish;
  end

  initial begin
    #100_000;
    $display("BIST FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
