// APB slave, pclk side of the register handshake

module bier_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  // paddr[1:0] are ignored. penable is not needed, because a transfer is
  // taken on psel while idle and pready is raised only in its access phase.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  hold_address,
  output logic        hold_write,
  output logic [31:0] hold_data,
  input  logic        acknowledge,
  input  logic        core_alive,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAITING,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] down_count;
  logic       acknowledge_sync;
  logic       core_alive_sync;
  logic       start;
  logic       read_done;
  logic       hold_clk;
  logic       read_clk;

  // Synchronize the core's acknowledge and alive flag. Both read high during
  // and just after an APB reset: no request is raised before the core has
  // dropped the previous acknowledge, and by then the alive flag is true too.
  bier_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .reset(~rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  bier_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_alive_sync (
    .clk(pclk),
    .reset(~rst_n),
    .d(core_alive),
    .q(core_alive_sync)
  );

  // Take a transfer in its setup phase. An access phase seen while idle is a
  // transfer whose setup phase fell in the last cycles of an APB reset, and is
  // taken too so that the master is not left waiting.
  assign start = (state == IDLE) & psel;

  // Take the read word with every read response, error or not. A core reset can set
  // response_error just as it is sampled, so pslverr alone takes it, and prdata then holds
  // the core's word whichever way that flop settles.
  assign read_done = (state == WAITING) & acknowledge_sync & ~hold_write;

  // Hold the transfer for the core
  bier_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(start),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= paddr[11:2];
    hold_write <= pwrite;
    hold_data <= pwdata;
  end

  // Run the handshake. Once the request is up, the core's answer is awaited
  // even across a short core reset, because the core answers a request that
  // was up before its reset ended with an error and no effect. Only a core
  // seen in reset for four pclk cycles in a row ends the access here. By then
  // the request has been up since before that reset ended, so the core can no
  // longer take it as new.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      down_count <= 2'd0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!core_alive_sync) begin
              state <= DONE;
              pready <= 1'b1;
              pslverr <= 1'b1;
            end else begin
              state <= PENDING;
            end
          end
        end
        PENDING: begin
          if (!core_alive_sync) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= WAITING;
            request <= 1'b1;
          end
        end
        WAITING: begin
          if (acknowledge_sync) begin
            state <= DONE;
            down_count <= 2'd0;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
          end else if (core_alive_sync) begin
            down_count <= 2'd0;
          end else if (down_count != 2'd3) begin
            down_count <= down_count + 2'd1;
          end else begin
            state <= DONE;
            down_count <= 2'd0;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Capture read data
  bier_clock_gate u_read_gate (
    .clk(pclk),
    .enable(read_done),
    .reset(~rst_n),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= response_data;
    end
  end

endmodule
