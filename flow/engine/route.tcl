# Engine routing

source flow/engine/setup.tcl
read_db $build_dir/5_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Signals on M2 to M6, clocks from M4
# The top owns M7 and above. A quarter of each layer is kept for the detailed router.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports_dir/6_grt_congestion.rpt -congestion_iterations 30 -verbose

# Timing with global-route parasitics
# Repair what the routes show, then route the changed nets again.
estimate_parasitics -global_routing
puts "route: global route [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps setup at SS, \
[format %.1f [expr {[sta::worst_slack_scene ff min] * 1e12}]] ps hold at FF"
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_grt_congestion_after_repair.rpt
estimate_parasitics -global_routing
puts "route: after repair [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps setup at SS, \
[format %.1f [expr {[sta::worst_slack_scene ff min] * 1e12}]] ps hold at FF"

# Antenna diodes ahead of detailed routing
repair_antennas -ratio_margin 30
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports_dir/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_end_iter 64 -verbose 1

# Mend antennas that detailed routing left, in at most three rounds
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports_dir/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports_dir/6_route_antennas.txt

write_db $build_dir/6_route.odb
puts "route: wrote $build_dir/6_route.odb"
