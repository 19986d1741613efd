# Engine constraints check, one mode

source flow/engine/setup.tcl
read_db $build_dir/3_gpl.odb
source $platform/setRC.tcl

# every object named, every endpoint constrained
set sdc $::env(SDC)
set mode [string map {bier_engine_ {}} [file rootname [file tail $sdc]]]
read_constraints $sdc

check_constraints $reports_dir/ci_check_setup_$mode.txt
puts "check: $mode clean"
