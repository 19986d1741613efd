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
# Every port but rep_ready meets a top flop one wire away, so each budget is the top's share of
# that register-to-register path at SS: its clock-to-output of about 75 ps (DFFHQNx2, loaded)
# or its setup of about 15 ps, plus a repeated wire of 0.65 ps/um (BUFx4 every 150 to 200 um
# on M6 and M7). The dispatch, staging and BIST registers and the counters are up to 640 um
# from the farthest engine, and the east skid buffers up to 250 um (column A, across column B).
# The minimum is zero, below the top's fast clock-to-output, so the wire is margin for hold.
# The top's placed context will refine these figures.
set launch 75
set capture 15
set wire_per_um 0.65
set far_um 640
set east_um 250
set west_in [expr {round($launch + $wire_per_um * $far_um)}]
set east_in [expr {round($launch + $wire_per_um * $east_um)}]
set east_out [expr {round($capture + $wire_per_um * $east_um)}]
set far_out [expr {round($capture + $wire_per_um * $far_um)}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Header stream and credit
set header_in [get_ports {hdr_valid hdr_data[*] hdr_hash[*]}]
set_input_delay {*}$core -max $west_in $header_in
set_input_delay {*}$core -min 0 $header_in
set_output_delay {*}$core -max $far_out [get_ports hdr_credit]
set_output_delay {*}$core -min 0 [get_ports hdr_credit]

# Replica stream
# rep_ready enters the replica queue's pop logic without a register of its own.
set replica_out [get_ports {rep_valid rep_data[*]}]
set_output_delay {*}$core -max $east_out $replica_out
set_output_delay {*}$core -min 0 $replica_out
set_input_delay {*}$core -max $east_in [get_ports rep_ready]
set_input_delay {*}$core -min 0 [get_ports rep_ready]

# Table writes
set table_in [get_ports {tbl_valid tbl_select[*] tbl_index[*] tbl_data[*]}]
set_input_delay {*}$core -max $west_in $table_in
set_input_delay {*}$core -min 0 $table_in

# BIST commands and results
set bist_in [get_ports {bist_enable bist_flush bist_addr[*] bist_write bist_compare bist_background[*]}]
set_input_delay {*}$core -max $west_in $bist_in
set_input_delay {*}$core -min 0 $bist_in
set_output_delay {*}$core -max $far_out [get_ports {bist_fail[*]}]
set_output_delay {*}$core -min 0 [get_ports {bist_fail[*]}]

# Status
set status_out [get_ports {stat_idle stat_drop stat_miss}]
set_output_delay {*}$core -max $far_out $status_out
set_output_delay {*}$core -min 0 $status_out

# Reset, registered on entry like the other inputs
set_input_delay {*}$core -max $west_in [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan
# Each segment ends on a lockup latch that opens on the falling edge, so the previous engine's
# segment reaches scan_in half a period after the rising edge at the earliest, and at the latest
# after the latch (about 50 ps) and the same 640 um of wire.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set scan_in_max [expr {round($half_period + 50 + $wire_per_um * $far_um)}]
set_input_delay {*}$core -max $scan_in_max [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $half_period [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $far_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $west_in [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
