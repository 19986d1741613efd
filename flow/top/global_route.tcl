# Forwarder top global route

source flow/top/setup.tcl
read_db $build/4_place.odb
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)

# Signals on M2 to M7, clocks from M4
# M8 and M9 carry only power. The layer adjustment keeps a quarter of each layer for the detailed
# router, as the platform does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Stop after ten rounds of rip-up and keep the overflow that is left, so that a congested placement
# still shows where it is congested. Each round past the tenth took several minutes, and 22 rounds
# did not end the overflow.
global_route -congestion_report_file $reports/5_route_congestion.rpt -congestion_iterations 10 -allow_congestion -verbose

# Timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_route_timing.rpt
report_worst_slack -min -digits 1 >> $reports/5_route_timing.rpt
report_tns -max -digits 1 >> $reports/5_route_timing.rpt
puts [string trim [exec cat $reports/5_route_timing.rpt]]

write_db $build/5_route.odb
write_guides $build/5_route.guide
puts "route: wrote $build/5_route.odb"
