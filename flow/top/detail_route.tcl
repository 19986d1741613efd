# Forwarder top detailed route

source flow/top/setup.tcl
read_db $build/5_grt.odb
read_guides $build/5_grt.guide
set block [ord::get_db_block]

# Route on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
# Full rounds once the global route left no open overflow (overflow away from the gcells at the
# engines' pins, global_route.tcl). With open overflow, five rounds (the last numbered 4) cap the
# time and the faults that are left are counted in the final report (review finding DR-9). In run T17 (4,001 overflow) the
# first round, at 12 threads, was 40% done after 7.5 minutes with 69,450 violations. On run T29's
# route (22 open overflow, six threads) the rounds left 28,370, 13,558, 12,317, 9,539, 9,245 and
# 9,046 violations in about 100 minutes, each round after the fourth taking off 2 to 3%, when the
# run was stopped; run T30's left 29,019, 13,462 and 12,119 in its first three.
if {![regexp -line {^open overflow (\d+)} [exec cat $reports/5_grt.rpt] -> overflow]} {
  error "route: no open overflow figure in $reports/5_grt.rpt"
}
if {$overflow > 0} {
  puts "route: the global route left $overflow open overflow; five rounds only"
  detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 4 -verbose 1
} else {
  detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
}

# The kit has no antenna diode cell, so antenna faults are mended by the router's layer hops only.
check_antennas -report_file $reports/6_route_antennas.rpt

write_db $build/6_route.odb
puts "route: wrote $build/6_route.odb"
