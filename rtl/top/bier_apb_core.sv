// APB handshake, core side

module bier_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  output logic        acknowledge,
  output logic        core_alive,
  output logic        access,
  input  logic        hold_write,
  input  logic [31:0] read_data,
  input  logic        access_error,
  output logic [31:0] response_data,
  output logic        response_error
);

  typedef enum logic [2:0] {
    SETTLE,
    SETTLE_LAST,
    CHECK,
    IDLE,
    ANSWERED
  } state_t;

  state_t     state;
  logic [5:0] settle_count;
  logic       request_sync;
  logic       read_load;
  logic       read_clk;

  // Synchronize the request
  bier_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .reset(~rst_n),
    .d(request),
    .q(request_sync)
  );

  // Flag the end of the settle window to the APB side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else if (state == SETTLE_LAST) begin
      core_alive <= 1'b1;
    end
  end

  // Serve each request once. A request already high when the synchronizer has
  // filled after a core reset was raised before or during that reset, so it
  // is answered with an error and has no effect.
  assign access = (state == IDLE) & request_sync;
  assign read_load = access & ~hold_write;

  // A core reset sets the response error. The APB half may have taken the acknowledge into its
  // synchronizer before the reset dropped it, and then ends the access with this flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= 6'd0;
      acknowledge <= 1'b0;
      response_error <= 1'b1;
    end else begin
      case (state)
        // Wait out the APB half's own reset synchronizer, so that after both resets
        // the core never takes a request from an APB half not yet reset.
        SETTLE: begin
          settle_count <= settle_count + 6'd1;
          if (&settle_count) begin
            state <= SETTLE_LAST;
          end
        end
        SETTLE_LAST: begin
          state <= CHECK;
        end
        CHECK: begin
          if (request_sync) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
            response_error <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
            response_error <= access_error;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold read data for the APB side
  // The gate stays shut in reset, so that a core reset never changes the word while the APB half
  // may be sampling it.
  bier_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .reset(1'b0),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    response_data <= read_data;
  end

endmodule
