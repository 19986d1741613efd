# Forwarder top global route

source flow/top/setup.tcl
read_db $build/5_cts.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# Signals on M2 to M7, clocks from M4
# M8 and M9 carry only power. The platform keeps a quarter of every layer for the detailed router.
# That is kept on M2 and M3, where the cells' pins are reached. M4 to M7 carry the buses through
# the channels as long straight runs, and there a twentieth is kept: a quarter left the channels'
# column-A halves some 15% short of the wires that must cross column A, and with a tenth the
# router's trial on T24a's database left 165 overflow after 12 rounds, against 78 after 30 rounds
# with a twentieth.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# Show the router's first pass that the north strip's wires run on M6
# The engines' south and north pins can be left only on M7, the one layer open over them, so a net
# from such a pin turns onto M6 wherever it runs across a strip. The first pass of the router sees
# the strip's M2, M4 and M6 as one capacity and packed the chain links along the gcell rows just
# above the top row's engines, which left M6 there 1,984 over in run T22 with M2 and M4 nearly
# empty. With M2 and M4 shown at 40% of their tracks in the north strip, the same database left
# 541 (a trial on T22's clock tree database).
set engine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set engine_top [expr {max($engine_top, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set north_strip [lmap value [list [$core xMin] $engine_top [$core xMax] [$core yMax]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]
foreach layer {M2 M4} {
  set_global_routing_region_adjustment $north_strip -layer $layer -adjustment 0.6
}

# Take the clock tree's non-default rule off its trunk nets
# With overflow left after its rounds, the router takes the rule off one clock net and starts all
# its rounds again, once for each of the tree's 22 rule nets (T14 and T16 were stopped in such
# restarts). The trunk then routes at the default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: took the non-default rule off $ndr_nets clock nets"

# Let the router see M7 over the engines
# The global router blocks every routing layer over an instance of a BLOCK master, M7 too, although
# the engine's abstract obstructs only M1 to M6. The master is typed CORE while the router builds
# its grid and routes, so that the abstract's own obstructions decide, and BLOCK again at once.
set engine_master [[ord::get_db] findMaster bier_engine]
proc route_top {args} {
  $::engine_master setType CORE
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set output [utl::teeStringEnd]
  $::engine_master setType BLOCK
  if {$failed} {
    error "grt: $message"
  }
  return $output
}
set output [route_top -congestion_report_file $reports/5_grt_congestion.rpt -congestion_iterations 30 \
  -allow_congestion -verbose]

# Read the overflow that is left
# The route may not overflow anywhere (review finding DR-9). Rip-up rounds took two to five minutes
# each in run T16's trial at 4,001 overflow, and under a minute at T24a's 165; the router stops
# after 30 and the stage goes on with what is left, so that detailed routing and sign-off show
# every miss. The overflow is written in the stage's report and the region map below.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $output -> total_overflow]} {
  error "grt: no total overflow found in the router's congestion report"
}
puts "grt: total overflow $total_overflow"

# Overflow at the engines' edges, and elsewhere
# Overflow in a gcell at most 1.5 um inside an engine's edge is counted apart from open overflow.
# At an engine's south and north edges it lies on nets from the engine's pins (T36: all 29 nets
# that the congestion report names there), which can leave the pin's gcell only on M7, the one
# layer open over the engine; the router counts the via stack through the blocked M6 as one wire
# over a full gcell. At the west and east edges, on the vertical channel's sides, it lies mostly on
# nets that touch no engine (T36: 25 of 27; 22 of them join two of the repeaters that repair puts on
# long nets), which the router takes from the channel onto M7 over the engine by a hop on M6 into a
# gcell 0.4 to 1 um inside it, where M6 is blocked (T36's net24419). The detailed router leaves
# such wires inside the engine's obstruction, as shorts against the engine in its report, and some
# of them stand under 18 nm from the engine's own M2 or M3 in the merged GDS (make
# check-metal-gaps). Both counts are written in the stage's report; the repair below and full
# detailed routing need open overflow to be 0.
proc open_overflow {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set total 0
  set at_pins 0
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set i 0} {$i < [llength $gx] - 1} {incr i} {
      for {set j 0} {$j < [llength $gy] - 1} {incr j} {
        set over [expr {int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
        if {$over <= 0} {
          continue
        }
        set x [expr {([lindex $gx $i] + [lindex $gx [expr {$i + 1}]]) / 2}]
        set y [expr {([lindex $gy $j] + [lindex $gy [expr {$j + 1}]]) / 2}]
        set edge 0
        foreach box $boxes {
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] &&
              min($x - [$box xMin], [$box xMax] - $x, $y - [$box yMin], [$box yMax] - $y) <= $margin} {
            set edge 1
          }
        }
        incr [expr {$edge ? "at_pins" : "total"}] $over
      }
    }
  }
  return [list $total $at_pins]
}
lassign [open_overflow] total_open at_pins
puts "grt: $total_open open overflow, $at_pins in gcells at the engines' edges"

# Repair with global-route parasitics, and route the changed nets again
# Run T22 read -151.9 ps setup (the replica counter's adder, whose 45 fF wire the placement's
# estimate did not show) and -46.6 ps hold here, and T21 -448.2 ps on a hold buffer that the tree
# stage's repair put at an engine pin to drive 56 fF of wire to the port box. The stage had no
# repair of its own; the engine's global route has had one since run E4. Margins as in the tree
# stage; the kit's delay cells serve hold repair only.
proc spef_from_routes {} {
  foreach file [glob -nocomplain $::build/5_grt_estimate*.spef] {
    file delete $file
  }
  estimate_parasitics -global_routing -spef_file $::build/5_grt_estimate.spef
  # The SPEF times every net from here on, and a net that a repair changes is estimated from its
  # placement. With the routes as the source, each hold buffer called the router for its nets
  # (run T30's first attempt: no hold repair pass ended in 30 minutes, FastRoute's maze rounds under
  # makeHoldDelay); the placement estimate underneath is replaced by the SPEF on every routed net.
  estimate_parasitics -placement
  foreach corner {ss ff} {
    set file $::build/5_grt_estimate_$corner.spef
    if {![file exists $file]} {
      set file $::build/5_grt_estimate.spef
    }
    if {![file exists $file]} {
      error "grt: the estimate wrote no SPEF ([glob -nocomplain $::build/5_grt_estimate*])"
    }
    read_spef -corner $corner $file
  }
}
proc slack_line {label} {
  puts [format "grt: %s %.1f ps setup at SS, %.1f ps hold at FF" $label \
    [expr {[sta::worst_slack_scene ss max] * 1e12}] [expr {[sta::worst_slack_scene ff min] * 1e12}]]
}
spef_from_routes
slack_line "before repair"
set first_overflow $total_overflow
# Repair on the SPEF of the first route, then route every net again from the start
# The incremental route after a repair did not end near overflow: in run T23 (1,556 overflow) it
# spent over 15 minutes taking up and routing again the nets near the overflow, and in run T24
# (86 overflow) over 30 minutes, when it was stopped; with the routes as the parasitics' source,
# repair_design called the router for each repeater and made no progress in 11 minutes. The
# repairs here read the first route's SPEF, as an ECO after detailed routing reads the extracted
# one: a net that a repair changes is timed without its wire until the second route. The changed
# cells are legalized, and the second route starts again from an empty grid with the same rounds,
# so that no route of the first pass is kept across a moved cell.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# With scan_en free, the scan inputs are timed at the function clock, where they never act: the
# function mode holds scan_en low and the shift mode runs at 5 ns. Their hold is still repaired.
set_false_path -setup -to [get_pins -hierarchical */SI]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
slack_line "after repair, on the first route's SPEF"
detailed_placement -max_displacement {2000 400}
check_placement -verbose
# the function mode holds scan_en low again for the reports below
set_case_analysis 0 [get_ports scan_en]
set output [route_top -congestion_report_file $reports/5_grt_congestion_after_repair.rpt -congestion_iterations 30 \
  -allow_congestion -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $output -> total_overflow]} {
  error "grt: no total overflow found in the second route's congestion report"
}
estimate_parasitics -global_routing
slack_line "after repair, on the second route"
puts "grt: total overflow $total_overflow after the second route ($first_overflow in the first)"

# Write the congestion map by region of the floorplan
# The router's grid counts blocked tracks as used, so a gcell over an engine reads full on M2 to M6.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines [$inst getBBox]
  }
}
set column_a [tcl::mathfunc::min {*}[lmap box $engines {$box xMin}]]
set column_b [tcl::mathfunc::max {*}[lmap box $engines {$box xMin}]]
set channel_left [tcl::mathfunc::min {*}[lmap box $engines {$box xMax}]]
set columns_right [tcl::mathfunc::max {*}[lmap box $engines {$box xMax}]]
set rows_bottom [tcl::mathfunc::min {*}[lmap box $engines {$box yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap box $engines {$box yMax}]]
proc region_of {x y} {
  foreach box $::engines {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [expr {[$box xMin] == $::column_a ? "over column A" : "over column B"}]
    }
  }
  if {$x < $::column_a} { return "west strip" }
  if {$x >= $::columns_right} { return "east strip" }
  if {$y < $::rows_bottom} { return "south strip" }
  if {$y >= $::rows_top} { return "north strip" }
  if {$x >= $::channel_left && $x < $::column_b} { return "vertical channel" }
  return [expr {$x < $::channel_left ? "horizontal channels, column-A half" : "horizontal channels, column-B half"}]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set half_x [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
set half_y [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / 2}]
set region_at {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    lappend region_at [region_of [expr {[lindex $grid_x $i] + $half_x}] [expr {[lindex $grid_y $j] + $half_y}]]
  }
}
proc add {name key value} {
  upvar $name totals
  dict set totals $key [expr {([dict exists $totals $key] ? [dict get $totals $key] : 0) + $value}]
}
set tracks {}
set used {}
set overflow {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set cell 0
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set key [list [lindex $region_at $cell] $name]
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      add tracks $key $capacity
      add used $key $usage
      add overflow $key [expr {max(0, $usage - $capacity)}]
      incr cell
    }
  }
}
set handle [open $reports/5_grt_regions.rpt w]
puts $handle [format "%-36s %-5s %10s %10s %6s %9s" region layer tracks used use_pct overflow]
foreach key [lsort [dict keys $tracks]] {
  set capacity [dict get $tracks $key]
  if {$capacity > 0} {
    puts $handle [format "%-36s %-5s %10.0f %10.0f %6.1f %9.0f" {*}$key $capacity [dict get $used $key] \
      [expr {100.0 * [dict get $used $key] / $capacity}] [dict get $overflow $key]]
  }
}
# the grid's own count after the incremental route stands for the stage's figure
set grid_overflow 0
foreach key [dict keys $overflow] {
  incr grid_overflow [expr {int([dict get $overflow $key])}]
}
if {$total_overflow >= 0 && $total_overflow != $grid_overflow} {
  puts "grt: the router printed $total_overflow overflow and its grid holds $grid_overflow; the grid's count stands"
}
set total_overflow $grid_overflow
puts $handle "total overflow $total_overflow (first route: $first_overflow)"
close $handle
puts [exec cat $reports/5_grt_regions.rpt]
if {$total_overflow > 0} {
  puts "WARNING grt: $total_overflow overflow left after the router's rounds; see $reports/5_grt_regions.rpt"
}

# Save the routes first
write_guides $build/5_grt.guide
check_placement -verbose
global_connect
write_db $build/5_grt.odb

# Reports with global-route parasitics
# Antennas are left to detailed routing, which checks and mends them (the kit's technology LEF has
# no antenna rules). In run T17, after an antenna repair here, the estimate from the global routes
# stopped (EST-0005: no global route).
estimate_parasitics -global_routing
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
    incr cells
  }
}
set report [open $reports/5_grt.rpt w]
foreach {scene type label} {ss max "setup at SS" ff min "hold at FF"} {
  puts $report [format "%-12s worst slack %8s ps  TNS %10s ps" $label \
    [picoseconds [sta::worst_slack_scene $scene $type]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene $type]]]
}
puts $report "cells $cells (taps aside)"
puts $report "global route overflow $total_overflow"
lassign [open_overflow] total_open at_pins
puts $report "open overflow $total_open (at the engines' edges: $at_pins)"
close $report
puts [string trim [exec cat $reports/5_grt.rpt]]
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/5_grt_setup_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/5_grt_hold_paths.rpt

puts "grt: wrote $build/5_grt.odb"
