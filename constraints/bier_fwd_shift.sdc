# Forwarder top, scan shift mode

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift and capture
# scan_en is left free here, so that its fan-out to every scan enable and clock gate meets the
# shift clock like any input. The test program changes it at most 2,000 ps after a clk edge and
# captures on clk at this mode's period, which leaves it the rest of the period to settle.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port reference
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Header stream
set_input_delay {*}$core -max 356 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max 444 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# Replica streams
set_output_delay {*}$core -max 444 [get_ports {rep_valid[*] rep_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rep_valid[*] rep_data[*]}]
set_input_delay {*}$core -max 356 [get_ports {rep_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {rep_ready[*]}]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains on clk
# The last chain holds the pclk flops, and every other chain the clk flops.
set chains [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
set core_chains_in [get_ports $core_chains_in]
set core_chains_out [get_ports $core_chains_out]
set apb_chain_in [get_ports "scan_in\[$chains\]"]
set apb_chain_out [get_ports "scan_out\[$chains\]"]
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 2000 $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max 2000 $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out

# Scan chain on pclk
# scan_en's arrival on clk times the clk flops and clock gates, and its arrival on pclk those of
# pclk. Each change is one event that both clocks see, not a handshake crossing, so across the
# clocks it is bounded by the shift period that it has on its own clock, in place of the
# handshake's 888 ps.
set_input_delay {*}$apb -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_input_delay {*}$apb -max 2000 $apb_chain_in
set_input_delay {*}$apb -min 0 $apb_chain_in
set_output_delay {*}$apb -max 2000 $apb_chain_out
set_output_delay {*}$apb -min 0 $apb_chain_out

# Resets
# Both resets are asynchronous at the pins and feed only their two-flop synchronizers. One core period
# bounds each pin's wire, and a signal with no clock has no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB handshake between pclk and clk
# The four-phase handshake holds address and data for two core cycles after the request is seen, so one core
# period bounds every crossing bit, in both directions. Hold between the asynchronous clocks has no meaning.
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
