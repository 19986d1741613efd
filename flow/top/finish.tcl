# Forwarder top fill, final database and reports

source flow/top/setup.tcl
read_db $build/6_eco.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

# Fill the rows
# Filler cells carry only the rails, so they go in after routing.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Count the routing faults
# the ECO's report: its own route's markers, or the detailed route's where it routed nothing
if {![file exists $reports/6_eco_drc.rpt]} {
  error "finish: no routing marker report from the ECO ($reports/6_eco_drc.rpt)"
}
set drc_count [regexp -all -line {^violation type} [exec cat $reports/6_eco_drc.rpt]]
puts "finish: $drc_count routing violations left"

# Timing with placement-style estimates of the routed nets
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set report [open $reports/6_final.rpt w]
foreach {scene type label} {ss max "setup at SS" ff min "hold at FF"} {
  puts $report [format "%-12s worst slack %8s ps  TNS %10s ps (placement estimates)" $label \
    [picoseconds [sta::worst_slack_scene $scene $type]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene $type]]]
}
puts $report "routing violations $drc_count"
puts $report [format "cells %d (taps and fill aside), SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report
puts [string trim [exec cat $reports/6_final.rpt]]

# Picture for the run record
file mkdir runs
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/bier_fwd_route.png

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "finish: wrote $build/6_final.odb"
