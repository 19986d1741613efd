// East port skid buffer

module bier_east_port
  import bier_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             engine_valid,
  output logic             engine_ready,
  input  logic [HDR_W-1:0] engine_data,
  output logic             rep_valid,
  input  logic             rep_ready,
  output logic [HDR_W-1:0] rep_data,
  output logic             empty
);

  localparam int SLICE_W = 20;
  localparam int READ_COPIES = HDR_W / SLICE_W;

  logic [HDR_W-1:0]       first_data;
  logic [HDR_W-1:0]       second_data;
  logic [READ_COPIES-1:0] read_second;
  logic                   write_second;
  logic                   push;
  logic                   pop;
  logic                   advance;
  logic                   first_load;
  logic                   second_load;
  logic                   first_clk;
  logic                   second_clk;
  logic                   gate_reset;

  // The engine pops on engine_ready in the same cycle, so every replica shown
  // while engine_ready is high must be taken. engine_ready is low only while
  // both entries hold a replica.
  assign push = engine_valid & engine_ready;
  assign pop = rep_valid & rep_ready;

  // Load the entries from registered state only
  // rep_ready arrives late from the receiver and must not reach a clock gate's enable, whose clock
  // comes early (run T20's flat timing: -194.9 ps into the port register's gates). An entry loads
  // on a push at the write select alone, and rep_ready moves only the read select and the occupancy.
  assign first_load = push & ~write_second;
  assign second_load = push & write_second;

  // Move the read select to the other entry when the replica shown changes
  // A pop that empties the port leaves the select where it is, so rep_data holds the replica
  // just taken until the next push.
  assign advance = engine_ready ? push & (~rep_valid | pop) : pop;

  assign empty = ~rep_valid;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      engine_ready <= 1'b1;
    end else begin
      rep_valid <= ~engine_ready | push | (rep_valid & ~pop);
      engine_ready <= engine_ready ? ~(push & rep_valid & ~pop) : pop;
    end
  end

  // Open the gates in reset, from a copy of the reset registered beside the port
  // The gates open in reset only so that the two entries, which have no reset, load known data.
  // That needs no reset in the same cycle: the copy opens them one cycle later and holds them
  // open one cycle after the reset, while neither entry holds a replica (rep_valid and
  // engine_ready are reset directly, and the engines leave reset two cycles after the top), so
  // the core reset need not reach the port's clock gates across the die in one cycle.
  // Every port keeps its own copy through synthesis, which would otherwise merge the eight.
  (* keep *)
  always_ff @(posedge clk) begin
    gate_reset <= ~rst_n;
  end

  // Step the selects
  // The selects take their reset from the same copy. Its last cycle is the first after the core
  // reset, where a push may already come: the open gates then load the replica into both entries.
  always_ff @(posedge clk) begin
    if (gate_reset) begin
      write_second <= 1'b1;
    end else begin
      write_second <= write_second ^ push;
    end
  end

  // Select each slice of rep_data with its own copy of the read select
  // One select for all 320 bits missed the output budget across the port's 60 um of pins in the
  // top's placement (run T21), so every copy steps as that select did and drives only its own 20
  // bits. Each copy is a kept register of its own, since synthesis merges equal bits inside one
  // multi-bit register even when it is kept.
  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (gate_reset) begin
        read_second[copy] <= 1'b0;
      end else begin
        read_second[copy] <= read_second[copy] ^ advance;
      end
    end

    assign rep_data[copy*SLICE_W +: SLICE_W] = read_second[copy] ? second_data[copy*SLICE_W +: SLICE_W]
                                                                 : first_data[copy*SLICE_W +: SLICE_W];
  end

  // Load the first entry
  bier_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .reset(gate_reset),
    .test_enable(scan_en),
    .gclk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= engine_data;
  end

  // Load the second entry
  bier_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .reset(gate_reset),
    .test_enable(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= engine_data;
  end

endmodule
