// East port equivalence miter

module east_port_miter #(
  parameter WIDTH = 320
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             engine_valid,
  input [WIDTH-1:0] engine_data,
  input             rep_ready
);

  wire             previous_engine_ready;
  wire             previous_rep_valid;
  wire [WIDTH-1:0] previous_rep_data;
  wire             previous_empty;
  wire             current_engine_ready;
  wire             current_rep_valid;
  wire [WIDTH-1:0] current_rep_data;
  wire             current_empty;

  // Drive both ports from the same inputs
  bier_east_port_previous u_previous (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .engine_valid(engine_valid),
    .engine_ready(previous_engine_ready),
    .engine_data(engine_data),
    .rep_valid(previous_rep_valid),
    .rep_ready(rep_ready),
    .rep_data(previous_rep_data),
    .empty(previous_empty)
  );

  bier_east_port u_current (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .engine_valid(engine_valid),
    .engine_ready(current_engine_ready),
    .engine_data(engine_data),
    .rep_valid(current_rep_valid),
    .rep_ready(rep_ready),
    .rep_data(current_rep_data),
    .empty(current_empty)
  );

  // Count clock edges up to three
  reg [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Reset at the first edge, and hold scan_en low
  // rst_n is free after the first edge, so resets in mid-traffic are covered too. scan_en high
  // opens every clock gate, which only scan shift does, and that replaces the flops' data inputs.
  always @* begin
    assume (!scan_en);
    if (edges == 2'd0) begin
      assume (!rst_n);
    end
  end

  // Compare the ports
  // The data registers have no reset, so rep_data is known only from the second edge on, after
  // the open gates have loaded it.
  always @* begin
    if (edges != 2'd0) begin
      assert (current_rep_valid == previous_rep_valid);
      assert (current_engine_ready == previous_engine_ready);
      assert (current_empty == previous_empty);
    end
    if (edges >= 2'd2) begin
      assert (current_rep_data == previous_rep_data);
    end
  end

  // Reach a pop from a full port, and a reset in mid-traffic
  always @* begin
    if (edges == 2'd3) begin
      cover (!previous_engine_ready && rep_ready && previous_rep_data != engine_data);
      cover (previous_rep_valid && !rst_n);
    end
  end

endmodule
