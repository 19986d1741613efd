// Memory BIST controller

module bier_bist_control
  import bier_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        abort,
  input  logic                        forwarder_idle,
  input  logic [BIST_MACROS-1:0]      bist_fail,
  output logic                        bist_enable,
  output logic                        bist_flush,
  output logic [7:0]                  bist_addr,
  output logic                        bist_write,
  output logic                        bist_compare,
  output logic [1:0]                  bist_background,
  output logic                        idle,
  output logic                        waiting,
  output logic                        running,
  output logic                        done,
  output logic                        failed,
  output logic                        aborted,
  output logic [31:0]                 cycles,
  output logic [BIST_MACROS-1:0][1:0] macro_state,
  output logic [BIST_MACROS-1:0][7:0] macro_fail_address
);

  // Commands pass a repeater register beside each engine, results come back three cycles
  // after a compare at the engine port and are registered here once more, so the compare
  // address is kept five cycles.
  localparam int RESULT_DELAY = 5;

  typedef enum logic [1:0] {
    OFF,
    DRAIN_WAIT,
    MARCH,
    MARCH_END
  } state_t;

  state_t                        state;
  logic                          idle_held;
  logic                          background_phase;
  logic [2:0]                    element;
  logic                          second_op;
  logic [7:0]                    address;
  logic                          descending;
  logic                          two_ops;
  logic                          element_end;
  logic                          last_op;
  logic                          op_write;
  logic                          op_data;
  logic [RESULT_DELAY-1:0]       compare_valid;
  logic [RESULT_DELAY-1:0][7:0]  compare_address;
  logic [BIST_MACROS-1:0]        fail_q;
  logic                          result_valid;
  logic [7:0]                    result_address;
  logic                          results_pending;
  logic                          finish;
  logic                          active;
  logic                          start_command;
  logic                          abort_command;

  // Register the commands
  // start and abort are decoded from the APB hold registers on pclk. Registering them here ends
  // that crossing at two flops, so that the fan-out to every macro's state starts from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      start_command <= start;
      abort_command <= abort;
    end
  end

  assign waiting = state == DRAIN_WAIT;
  assign running = (state == MARCH) | (state == MARCH_END);
  assign active = state != OFF;

  // Watch the forwarder drain. Two idle samples in a row are needed, the
  // later one taken inside the wait, because the edge that starts the wait
  // can still take a header at the west port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      idle_held <= 1'b0;
    end else begin
      idle <= forwarder_idle;
      idle_held <= idle & waiting;
    end
  end

  // Step through March C-: {w0} up, (r0,w1) up, (r1,w0) up, (r0,w1) down,
  // (r1,w0) down, {r0} up, for the solid and then the checkerboard background
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign element_end = (descending ? address == 8'd0 : address == 8'd255) & (second_op | ~two_ops);
  assign last_op = background_phase & (element == 3'd5) & element_end;
  assign op_write = (element == 3'd0) | second_op;
  assign op_data = (element == 3'd1) | (element == 3'd3) ? second_op : ((element == 3'd2) | (element == 3'd4)) & ~second_op;

  always_ff @(posedge clk) begin
    if (!rst_n || state != MARCH || abort_command) begin
      background_phase <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!element_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else begin
        address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
        element <= element == 3'd5 ? 3'd0 : element + 3'd1;
        if (element == 3'd5) begin
          background_phase <= 1'b1;
        end
      end
    end
  end

  // Drive the engines' BIST ports
  always_ff @(posedge clk) begin
    if (!rst_n || state != MARCH || abort_command) begin
      bist_addr <= 8'd0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      bist_background <= 2'd0;
    end else begin
      bist_addr <= address;
      bist_write <= op_write;
      bist_compare <= ~op_write;
      bist_background <= {background_phase, op_data};
    end
  end

  // Match results with their compare address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
      fail_q <= '0;
    end else begin
      compare_valid <= {compare_valid[RESULT_DELAY-2:0], bist_compare};
      fail_q <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    compare_address[0] <= bist_addr;
    for (int i = 1; i < RESULT_DELAY; i++) begin
      compare_address[i] <= compare_address[i - 1];
    end
  end

  assign result_valid = compare_valid[RESULT_DELAY-1] & running;
  assign result_address = compare_address[RESULT_DELAY-1];
  assign results_pending = bist_compare | (|compare_valid);
  assign finish = (state == MARCH_END) & ~results_pending;

  // Sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      bist_enable <= 1'b0;
      bist_flush <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (abort_command && active) begin
      state <= OFF;
      bist_enable <= 1'b0;
      bist_flush <= 1'b0;
      aborted <= 1'b1;
    end else begin
      case (state)
        OFF: begin
          if (start_command) begin
            state <= DRAIN_WAIT;
            bist_flush <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
          end
        end
        DRAIN_WAIT: begin
          if (idle && idle_held) begin
            state <= MARCH;
            bist_enable <= 1'b1;
          end
        end
        MARCH: begin
          if (last_op) begin
            state <= MARCH_END;
          end
        end
        default: begin
          if (finish) begin
            state <= OFF;
            bist_enable <= 1'b0;
            bist_flush <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Count the cycles of a run
  always_ff @(posedge clk) begin
    if (!rst_n || (start_command && !active)) begin
      cycles <= '0;
    end else if (active) begin
      cycles <= cycles + 32'd1;
    end
  end

  // Record each macro's state and first failing address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_state <= '0;
      macro_fail_address <= '0;
    end else begin
      for (int m = 0; m < BIST_MACROS; m++) begin
        if (abort_command && active) begin
          macro_state[m] <= MACRO_NOT_RUN;
          macro_fail_address[m] <= 8'd0;
        end else if (start_command && !active) begin
          macro_state[m] <= MACRO_RUNNING;
          macro_fail_address[m] <= 8'd0;
        end else if (result_valid && fail_q[m] && macro_state[m] == MACRO_RUNNING) begin
          macro_state[m] <= MACRO_FAILED;
          macro_fail_address[m] <= result_address;
        end else if (finish && macro_state[m] == MACRO_RUNNING) begin
          macro_state[m] <= MACRO_PASSED;
        end
      end
    end
  end

  always_comb begin
    failed = 1'b0;
    for (int m = 0; m < BIST_MACROS; m++) begin
      failed = failed | (macro_state[m] == MACRO_FAILED);
    end
  end

endmodule
