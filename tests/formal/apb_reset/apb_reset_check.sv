// APB handshake under a free core reset

module apb_reset_check (
  input        clk,
  input        pclk,
  input        core_reset_n,
  input        apb_reset_n,
  input        psel,
  input        pwrite,
  input [11:0] paddr,
  input [31:0] pwdata
);

  // Each reset reaches its half from a flop of the synchronizer in its own domain
  reg core_rst_n = 1'b0;
  reg apb_rst_n = 1'b0;

  always @(posedge clk) begin
    core_rst_n <= core_reset_n;
  end

  always @(posedge pclk) begin
    apb_rst_n <= apb_reset_n;
  end

  // Connect the two halves of the handshake
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        request;
  wire [9:0]  hold_address;
  wire        hold_write;
  wire [31:0] hold_data;
  wire        acknowledge;
  wire        core_alive;
  wire        access;
  wire [31:0] read_data;
  wire        access_error;
  wire [31:0] response_data;
  wire        response_error;

  bier_apb_slave u_slave (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(1'b0),
    .paddr(paddr),
    .psel(psel),
    .penable(1'b0),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_data(hold_data),
    .acknowledge(acknowledge),
    .core_alive(core_alive),
    .response_data(response_data),
    .response_error(response_error)
  );

  bier_apb_core u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .request(request),
    .acknowledge(acknowledge),
    .core_alive(core_alive),
    .access(access),
    .hold_write(hold_write),
    .read_data(read_data),
    .access_error(access_error),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Stand in for the register file: one register that a core reset clears, read back with the
  // address beside it, and a refusal for every address with bit 9 set
  reg [3:0] value;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      value <= 4'd0;
    end else if (access && hold_write && !access_error) begin
      value <= hold_data[3:0];
    end
  end

  assign read_data = {value, 18'd0, hold_address};
  assign access_error = hold_address[9];

  // Keep each signal's value from the step before, to see the edges of both clocks
  reg        clk_past = 1'b0;
  reg        pclk_past = 1'b0;
  reg        core_rst_n_past = 1'b0;
  reg        apb_rst_n_past = 1'b0;
  reg        psel_past = 1'b0;
  reg        pready_past = 1'b0;
  reg        request_past = 1'b0;
  reg        access_past = 1'b0;
  reg        hold_write_past = 1'b0;
  reg [31:0] read_data_past = 32'd0;
  reg        access_error_past = 1'b0;

  always @($global_clock) begin
    clk_past <= clk;
    pclk_past <= pclk;
    core_rst_n_past <= core_rst_n;
    apb_rst_n_past <= apb_rst_n;
    psel_past <= psel;
    pready_past <= pready;
    request_past <= request;
    access_past <= access;
    hold_write_past <= hold_write;
    read_data_past <= read_data;
    access_error_past <= access_error;
  end

  wire clk_edge = clk && !clk_past;
  wire pclk_edge = pclk && !pclk_past;

  // Name the events of this step
  // busy mirrors the APB half leaving its idle state: it takes psel while idle, and returns to
  // idle one pclk cycle after raising pready.
  reg busy = 1'b0;

  wire core_reset_acts = clk_edge && !core_rst_n_past;
  wire take = pclk_edge && apb_rst_n_past && !busy && psel_past;
  wire serve = clk_edge && core_rst_n_past && access_past;
  wire respond = pready && !pready_past;

  // Count the core's answers since the last transfer was taken, and the core resets that acted
  // while its request was up. A reset in the same step as the request's rise counts as before
  // it, and one in the same step as the response as after it, because in both cases the flops
  // of the other half sample the earlier value. A reset that ends before the request rises
  // leaves the core free to serve the access normally.
  reg        cut = 1'b0;
  reg [1:0]  served = 2'd0;
  reg        served_write = 1'b0;
  reg        served_error = 1'b0;
  reg [31:0] served_data = 32'd0;

  wire       cut_now = take ? 1'b0 : cut;
  wire [1:0] served_now = take ? 2'd0 : served;

  always @($global_clock) begin
    if (pclk_edge) begin
      if (!apb_rst_n_past || (busy && pready_past)) begin
        busy <= 1'b0;
      end else if (take) begin
        busy <= 1'b1;
      end
    end
    cut <= cut_now || (core_reset_acts && request_past);
    if (serve) begin
      served <= served_now == 2'd3 ? 2'd3 : served_now + 2'd1;
      served_write <= hold_write_past;
      served_error <= access_error_past;
      served_data <= read_data_past;
    end else begin
      served <= served_now;
    end
  end

  // Start in reset, and hold the APB reset for its minimum length
  // presetn is low at four pclk edges, which its synchronizer passes on. The core's reset is left
  // free down to one edge, shorter than the eight that rst_n must last.
  reg [2:0] core_low_edges = 3'd0;
  reg [2:0] apb_low_edges = 3'd0;
  reg       core_started = 1'b0;
  reg       apb_started = 1'b0;
  wire      armed = core_started && apb_started;

  always @($global_clock) begin
    if (clk_edge) begin
      core_low_edges <= core_rst_n_past ? 3'd0 : core_low_edges == 3'd7 ? 3'd7 : core_low_edges + 3'd1;
    end
    if (pclk_edge) begin
      apb_low_edges <= apb_rst_n_past ? 3'd0 : apb_low_edges == 3'd7 ? 3'd7 : apb_low_edges + 3'd1;
    end
    if (core_low_edges != 3'd0) begin
      core_started <= 1'b1;
    end
    if (apb_low_edges >= 3'd4) begin
      apb_started <= 1'b1;
    end
  end

  always @* begin
    assume (clk != clk_past);
    if (!apb_rst_n && apb_low_edges < 3'd4) begin
      assume (!apb_reset_n);
    end
  end

  // Check every response
  always @* begin
    if (armed && respond) begin
      assert (busy || take);
      assert (!cut_now || pslverr);
      assert (served_now != 2'd0 || pslverr);
      if (!cut_now && served_now == 2'd1) begin
        assert (pslverr == served_error);
        if (!served_write && !served_error) begin
          assert (prdata == served_data);
        end
      end
    end
    if (armed) begin
      assert (served <= 2'd1);
    end
  end

  // Reach a read that the core served and a reset then cut, a read that ends OKAY, and an
  // access that the core refused
  always @* begin
    if (armed && respond) begin
      cover (cut_now && served_now == 2'd1 && !served_write && !served_error && prdata == served_data);
      cover (!cut_now && !pslverr && !served_write);
      cover (!cut_now && served_now == 2'd1 && served_error);
    end
  end

endmodule
