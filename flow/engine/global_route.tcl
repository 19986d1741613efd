# Engine global route and repair

source flow/engine/setup.tcl
read_db $build_dir/5_cts.odb
set block [ord::get_db_block]

# M6 corridors for the top
# An M6 routing blockage over each corridor keeps the engine's own wires out, so that a top wire
# there runs between two supply straps and beside no engine signal (corridors.tcl).
source flow/engine/corridors.tcl
set m6 [[$block getTech] findLayer M6]
foreach rect [corridor_rects $block] {
  odb::dbObstruction_create $block $m6 {*}$rect
}
puts "route: M6 blocked over [llength $::corridor_gaps] corridors, gaps $::corridor_gaps"
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Signals on M2 to M6, clocks on M5 and M6
# The top owns M7 and above. A quarter of each layer is kept for the detailed router. The macros
# block M4, so with M4 open to clocks the router took the leaf net from the tree's third level to
# the west edge's header registers around the west macro column, through the gap between its two
# macros (run E16: 136 um routed for 56 um estimated, the registers 42.7 ps after the port
# registers' mean at SS against -13.8 ps in the tree stage). On M5 and M6 it crosses over the
# column (trial on E16's tree: the group at -11.2 to -8.8 ps, every port register within 23.2 ps).
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports_dir/6_grt_congestion.rpt -congestion_iterations 30 -verbose

# Timing with global-route parasitics
# Repair what the routes show, then route the changed nets again.
estimate_parasitics -global_routing
puts "route: global route [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps setup at SS, \
[format %.1f [expr {[sta::worst_slack_scene ff min] * 1e12}]] ps hold at FF"

# Free scan_en for hold repair, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
port_hold_margin
global_route -start_incremental
# Detailed routing cost run E4 12 ps of setup and 0.2 ps of slew against this stage, and run E5
# 31 ps of setup (+15.0 ps here, -16.0 ps at sign-off on one endpoint): repair with margins of
# 35 ps and 10% of slew here.
repair_fanout_limit
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 35 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_grt_congestion_after_repair.rpt
estimate_parasitics -global_routing
puts "route: after repair [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps setup at SS, \
[format %.1f [expr {[sta::worst_slack_scene ff min] * 1e12}]] ps hold at FF"

write_db $build_dir/6_grt.odb
puts "route: wrote $build_dir/6_grt.odb"
