# Engine partition, derates and port budgets of every mode

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% where the cells take 5%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Derived from the top's placed context: run T18's placement with run E7's routed engine views
# (make port-budgets, runs/bier_fwd_port_budgets.txt, the table of each port). For every port
# (a bus counts as one) that table gives the top's share at SS, the worst over the eight
# engines, and the engine's limit, the largest external delay that E7's views meet after the
# setup uncertainty. Each latest arrival lies midway between the two, rounded to 5 ps, so that
# each side keeps half of the spare. Two ports have none: the top needs 620.8 ps to hdr_data
# (column B's header bus to engine 4) where E7 meets 615.7, and 722.0 ps after stat_idle
# (engine 7 to the BIST controller) where E7 meets 705.7. Each side then makes up half of the
# shortfall.
# The earliest arrival at each input is four fifths of the earliest that the table reads at FF,
# rounded down to 5 ps. With a minimum of zero, run E9 buffered the header inputs for hold so far
# that their setup missed by 33.8 ps; the top delivers them 51.0 ps after the edge at the earliest.
# Outputs keep a minimum of zero.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Inputs: ports, latest and earliest arrival (ps)
# rep_ready enters the replica queue's pop logic without a register of its own; every other
# input is registered on entry. rst_n is registered on entry like the other inputs.
set ::engine_input_budgets {
  {hdr_data[*]}        620  40
  {hdr_hash[*]}        595  55
  {hdr_valid}          585  45
  {rep_ready}          405 110
  {tbl_data[*]}        435  25
  {tbl_index[*]}       440  25
  {tbl_select[*]}      455  25
  {tbl_valid}          435  30
  {bist_addr[*]}       445  25
  {bist_background[*]} 430  25
  {bist_compare}       445  30
  {bist_enable}        435  25
  {bist_flush}         430  25
  {bist_write}         430  25
  {rst_n}              595  40
}
foreach {ports latest earliest} $::engine_input_budgets {
  set_input_delay {*}$core -max $latest [get_ports $ports]
  set_input_delay {*}$core -min $earliest [get_ports $ports]
}

# Outputs: ports and the top's share after them (ps)
set engine_output_budgets {
  {hdr_credit}         605
  {rep_data[*]}        450
  {rep_valid}          535
  {bist_fail[*]}       670
  {stat_drop}          580
  {stat_idle}          715
  {stat_miss}          615
}
foreach {ports share} $engine_output_budgets {
  set_output_delay {*}$core -max $share [get_ports $ports]
  set_output_delay {*}$core -min 0 [get_ports $ports]
}

# Scan
# scan_en is timed in the shift mode only, which leaves it free. Its budget is the top's fan-out
# to the farthest engine (1,354.8 ps in the table), rounded up to 50 ps.
set_input_delay {*}$core -max 1400 [get_ports {scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_en}]
# A chain segment that comes from the previous engine ends on a lockup latch that opens on the
# falling edge, so it reaches scan_in half a period after the rising edge at the earliest, and at
# the latest after the latch (about 50 ps) and up to 640 um of repeated wire at 0.65 ps/um.
# Engine 0's segments come from the top's scan_in ports without a latch (14.6 ps at FF in the
# table), so the earliest arrival is 10 ps by the rule above, and the engine repairs hold at
# these pins itself.
set wire_per_um 0.65
set far_um 640
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set scan_in_max [expr {round($half_period + 50 + $wire_per_um * $far_um)}]
set ::engine_scan_in_earliest 10
set_input_delay {*}$core -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $::engine_scan_in_earliest [get_ports {scan_in[*]}]
# scan_out leaves a lockup latch and goes to the next engine's scan_in or a top output; the top's
# share is 59.8 ps in the table, and 431 ps (15 ps of setup and 640 um of wire) stays its budget.
set_output_delay {*}$core -max 431 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
