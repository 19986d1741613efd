# Engine placement and timing repair

source flow/engine/setup.tcl
read_db $build_dir/3_gpl.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)

# Keep SLVT out of buffering and resizing. Only the setup repair below may use it.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
set_dont_use $slvt
estimate_parasitics -placement
puts "place: before repair [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps at SS"

# port buffers, then slew, capacitance and fan-out
buffer_ports -inputs -outputs

# Free scan_en while repair builds its buffer tree. Under the functional case analysis repair
# leaves the constant net alone, and every SE pin would hang on the port.
unset_case_analysis [get_ports scan_en]
repair_fanout_limit
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts "place: after repair_design [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps at SS"

# setup repair at SS, where SLVT is allowed
unset_dont_use $slvt
set_dont_use $dont_use
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
puts "place: after repair_timing [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps at SS"

# legal placement
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# reports
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set report [open $reports_dir/4_place.txt w]
foreach {scene type label} {ss max "setup at SS" ff max "setup at FF" ff min "hold at FF"} {
  puts $report [format "%-12s WNS %8s ps  TNS %10s ps" $label \
    [picoseconds [expr {min(0, [sta::worst_slack_scene $scene $type])}]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene $type]]]
  puts $report [format "%-12s worst slack %8s ps" "" [picoseconds [sta::worst_slack_scene $scene $type]]]
}
puts $report [format "cells %d (taps and end caps aside), %.1f um2" $cells $cell_area]
puts $report [format "SLVT %d cells, %.1f%%" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $reports_dir/4_place.txt]
report_checks -scenes ss -path_delay max -group_path_count 20 -format end > $reports_dir/4_place_endpoints.txt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports_dir/4_place_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 1 > $reports_dir/4_place_hold.txt
utl::redirectFileBegin $reports_dir/4_place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd

# picture and worst path for the run record
file mkdir runs
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/bier_engine_place.png
report_checks -scenes ss -path_delay max -fields {fanout cap} -digits 1 > runs/bier_engine_place_worst_path.txt

write_db $build_dir/4_place.odb
puts "place: wrote $build_dir/4_place.odb"
