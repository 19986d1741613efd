# Engine detailed route

source flow/engine/setup.tcl
read_db $build_dir/6_grt.odb
set_routing_layers -signal M2-M6 -clock M5-M6

# Detailed route
# The kit has no antenna diode cell, so antenna faults are mended by the router's layer hops only.
# After a dozen rounds the last few markers no longer move, and each round costs two minutes.
detailed_route -output_drc $reports_dir/6_route_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas -report_file $reports_dir/6_route_antennas.txt

write_db $build_dir/6_route.odb
puts "route: wrote $build_dir/6_route.odb"
