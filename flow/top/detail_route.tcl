# Forwarder top detailed route

source flow/top/setup.tcl
read_db $build/5_grt.odb
read_guides $build/5_grt.guide
set block [ord::get_db_block]

# Route on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
# Two rounds, a cap on time: the global route hands over overflow
# (review finding DR-9), and the faults that are left are counted in the final report. In run T17
# the first round, at 12 threads, was 40% done after 7.5 minutes, with 69,450 violations.
detailed_route -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter 2 -verbose 1

# The kit has no antenna diode cell, so antenna faults are mended by the router's layer hops only.
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $build/6_route.odb
puts "route: wrote $build/6_route.odb"
