# Forwarder top detailed route

source flow/top/setup.tcl
read_db $build/5_grt.odb
read_guides $build/5_grt.guide
set block [ord::get_db_block]

# Route on M2 to M7
# Eight rounds of repair after the first route, a cap on time: the global route hands over overflow
# (review finding DR-9), and the faults that are left are counted in the final report.
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 8 -verbose 1

# Mend antennas that detailed routing left, in at most three rounds
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 8 -verbose 1
}
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $build/6_route.odb
puts "route: wrote $build/6_route.odb"
