# Forwarder top clock tree and repair

source flow/top/setup.tcl
read_db $build/4_place.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# Time clock wires on M5, where the tree runs
# The platform's clock estimate is 51 ohm/um, nearly three times the layer's own.
set_wire_rc -clock -layer M5

# Read the engine's insertion delay from its timing views
# A view written with an ideal clock port gives a zero earliest clock tree path and no tree. Its
# latest path is then only the clock gates' delay into unbuffered loads, and its data arcs count
# from the pin, so such an engine is balanced with no insertion delay.
proc view_insertion {lib} {
  set text [exec cat $lib]
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "cts: $lib is not in picoseconds"
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "cts: $lib has no clk pin"
  }
  set pin [string range $text $start [expr {[string first {pin(} $text [expr {$start + 1}]] - 1}]]
  set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $pin -> value]} {
      error "cts: $lib gives clk no ${side}_clock_tree_path"
    }
    dict set path $side $value
  }
  if {[dict get $path min] == 0.0} {
    return [list 0.0 "no tree (earliest path 0, latest [dict get $path max] ps)"]
  }
  set mean [expr {([dict get $path min] + [dict get $path max]) / 2}]
  return [list $mean "tree from [dict get $path min] to [dict get $path max] ps"]
}
foreach corner {ss ff} {
  lassign [view_insertion $::env(ENGINE_LIB_[string toupper $corner])] insertion note
  dict set engine_insertion $corner $insertion
  puts "cts: engine view at [string toupper $corner]: $note, balanced at [format %.1f $insertion] ps"
}

# Leave the engines on the tree
# The tree builder reads each engine's insertion delay from its view and balances its clock pin
# against the registers, which tapping an existing net by hand could not do (run T9: engine pins
# 19 to 384 ps late at SS).
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend engines [list $inst $iterm [$iterm getNet]]
  }
}

# Build the trees of clk and pclk
# The clk port lies on the south edge below the vertical channel, so the trunk rises from there.
set buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $buffers -sink_clustering_enable \
  -repair_clock_nets

# Time the built tree
# The registers' mean arrival is read from the tree itself, so the SDC is read again only once the
# engines hang on it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {ss ff} {
  dict set target $corner [expr {[mean_clock_arrival clk $corner] - [dict get $engine_insertion $corner]}]
  puts [format "cts: top registers' mean clk arrival %.1f ps at %s, engine pins wanted at %.1f ps" \
    [mean_clock_arrival clk $corner] [string toupper $corner] [dict get $target $corner]]
}
proc arrival_ps {pin corner} {
  set arrival [get_property $pin [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  return $arrival
}

# Report each engine's pin against the target
estimate_parasitics -placement
set handle [open $reports/5_cts_engines.rpt w]
puts $handle [format "%-12s %6s %10s %10s %10s" engine corner target_ps pin_ps offset_ps]
foreach engine $engines {
  set name [[lindex $engine 0] getName]
  foreach corner {ss ff} {
    set arrival [arrival_ps [get_pins $name/clk] $corner]
    puts $handle [format "%-12s %6s %10.1f %10.1f %10.1f" $name $corner [dict get $target $corner] $arrival \
      [expr {$arrival - [dict get $target $corner]}]]
  }
}
close $handle
puts [string trim [exec cat $reports/5_cts_engines.rpt]]
report_clock_skew > $reports/5_cts_skew.rpt

# Read the SDC again on the built tree
# The port budgets count from the registers' mean arrival, which only the tree gives.
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair %.1f ps setup at SS, %.1f ps hold at FF" \
  [expr {[sta::worst_slack_scene ss max] * 1e12}] [expr {[sta::worst_slack_scene ff min] * 1e12}]]

# Free scan_en for repair
# The shift paths get their hold buffers only while the enable is not a constant. Its own setup
# is no concern of the core clock: it settles between shift and capture, and the sign-off modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair setup at SS, then hold at FF with a margin for flat timing
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect

# Reports at SS and FF
estimate_parasitics -placement
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set report [open $reports/5_cts.rpt w]
foreach {scene type label} {ss max "setup at SS" ff min "hold at FF"} {
  puts $report [format "%-12s worst slack %8s ps  TNS %10s ps" $label \
    [picoseconds [sta::worst_slack_scene $scene $type]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene $type]]]
}
puts $report [format "cells %d (taps aside), SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $report
puts [string trim [exec cat $reports/5_cts.rpt]]
report_clock_skew >> $reports/5_cts_skew.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/5_cts_setup_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/5_cts_hold_paths.rpt

write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"
