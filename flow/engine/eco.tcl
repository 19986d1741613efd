# Engine timing ECO on the routed database

source flow/engine/setup.tcl
read_db $build_dir/6_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

# Time the extracted wires, one read for each corner
# The routed wires decide the last misses, so the ECO reads them back. Its figures equal
# sign-off's on run E6 (-18.2 ps setup, -0.8 ps hold). Extraction drops the router's patches from
# the database, which then lacked nine M2 shapes in the GDS (run E7), so it runs in a session of
# its own (ECO_STEP=extract) and this one only reads its SPEF.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  exit
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
proc setup_slack {} {
  return [expr {[sta::worst_slack_scene ss max] * 1e12}]
}
proc hold_slack {} {
  return [expr {[sta::worst_slack_scene ff min] * 1e12}]
}
puts [format "eco: routed %.1f ps setup at SS, %.1f ps hold at FF" [setup_slack] [hold_slack]]

# Swap threshold voltages only
# Cells of one size share their footprint and pins across LVT, RVT and SLVT, so a swap needs no
# new placement or routing. Repair that adds or resizes cells needs a new route, and a new route
# of this block moved its clock wires and left new misses each time (runs E4 and E6).
proc flavor {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return [expr {[info exists vt] ? $vt : ""}]
}
proc swap {inst vt} {
  set name [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $name "_$vt" target
  if {$target eq $name} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  return 1
}
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Speed up every cell on a path short of setup
# To 5 ps, not 0: run E16's ECO ended at +0.3 ps and its sign-off at -0.45 ps on one input path.
set setup_target 5.0
set swapped 0
for {set round 0} {$round < 4 && [setup_slack] < $setup_target} {incr round} {
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max $setup_target -group_path_count 200 \
      -endpoint_path_count 1] {
    foreach inst [path_insts $path] {
      if {[flavor $inst] ne "SL"} {
        incr swapped [swap $inst SL]
      }
    }
  }
}
puts [format "eco: %d cells to SLVT, %.1f ps setup at SS" $swapped [setup_slack]]

# Mend hold by the flavor of the launching cell
# The launching cells are gathered first: a path held across a swap can point at freed timing
# data, and the run crashed when paths were read after a swap. Each cell is tried in RVT and then
# LVT, and a swap stands only if the worst hold slack improves and setup stays met.
set launchers {}
foreach path [find_timing_paths -path_delay min -corner ff -slack_max 0 -group_path_count 50 \
    -endpoint_path_count 1] {
  set inst [lindex [path_insts $path] 0]
  if {$inst ne "" && $inst ni $launchers} {
    lappend launchers $inst
  }
}
set slowed 0
foreach inst $launchers {
  foreach vt {R L} {
    set was [flavor $inst]
    if {$was eq "" || $was eq $vt || [hold_slack] >= 0} {
      continue
    }
    set hold_before [hold_slack]
    set setup_before [setup_slack]
    swap $inst $vt
    if {[hold_slack] <= $hold_before || [setup_slack] < min(0.0, $setup_before)} {
      swap $inst $was
    } else {
      incr slowed
    }
  }
}
puts [format "eco: %d launching cells changed flavor for hold, %.1f ps hold at FF" $slowed [hold_slack]]

# Strengthen the drivers of pins over the slew limit
set strengthened 0
# Run E11's sign-off found two pins over the limit at FF alone (0.3246 ns), so both corners are read.
utl::teeStringBegin
report_check_types -max_slew -violators -corner ss
report_check_types -max_slew -violators -corner ff
set slew_report [utl::teeStringEnd]
foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-?\d} $slew_report] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && [flavor $inst] ne "SL"} {
      incr strengthened [swap $inst SL]
    }
  }
}
puts "eco: $strengthened slew drivers to SLVT"

# Buffer the data of the last hold misses, and route their nets again
# After the swaps, run E11 had 76 scan links between the header queue's slots short of hold at FF,
# by up to 10.2 ps: the slots' gated clocks stood up to 69 ps apart once routed. A hold margin of
# 15 ps at global route (run E12) took 668 buffers and 22 ps of setup and left the same misses.
# Each missing pin gets a buffer of its own, up to three deep, and only the nets whose pins
# changed are routed again. Every other cell stays where it is.
set hold_target 5.0
set added {}
set touched {}
# the slew misses that a flavor swap left, read at both corners against a 10 ps margin
set slew_margin 0.010
proc slew_nets {} {
  set nets {}
  foreach corner {ss ff} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -corner $corner
    set text [utl::teeStringEnd]
    foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-?\d} $text] {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
  }
  return [lsort -unique $nets]
}
set_max_transition [expr {(0.320 - $slew_margin) * 1000}] [current_design]
set slew_misses [slew_nets]
if {[hold_slack] < $hold_target || [llength $slew_misses]} {
  set_routing_layers -signal M2-M6 -clock M5-M6
  global_route -start_incremental
}

# Split each net still over the slew limit
# Run E14's sign-off found 9 pins over 0.32 ns (up to 0.3459 ns at FF), all loads of one BUFx10
# (place1152) whose 25 loads spread over the block; its flavor was already SLVT. The loads are cut
# in two along the longer side of their spread, and the half farther from the driver gets a buffer
# of the driver's size at its middle, so both wires are about half as long.
set split 0
foreach name $slew_misses {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: slew miss on $name not split: [llength $driver] cell drivers"
    continue
  }
  set driver_db [sta::sta_to_db_pin $driver]
  if {[[$driver_db getNet] getSigType] eq "CLOCK"} {
    puts "eco: slew miss on $name not split: a clock net, whose wires the ECO keeps"
    continue
  }
  lassign [[$driver_db getInst] getLocation] dx dy
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set db [sta::sta_to_db_pin $pin]
    lassign [[$db getInst] getLocation] x y
    lappend loads [list [get_full_name $pin] $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  if {[llength $loads] < 4} {
    # A long wire to a few loads: a repeater halfway from the driver to their middle (run E19's
    # ECO met one such net with a single load)
    set far $loads
    set cx [expr {round(($dx + [tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs]) / 2)}]
    set cy [expr {round(($dy + [tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys]) / 2)}]
  } else {
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set own [expr {$axis == 1 ? $dx : $dy}]
    set middle [lindex $sorted $half $axis]
    set far [expr {$own < $middle ? $high : $low}]
    set cx [expr {round([tcl::mathfunc::double [expr [join [lmap load $far {lindex $load 1}] +]]] / [llength $far])}]
    set cy [expr {round([tcl::mathfunc::double [expr [join [lmap load $far {lindex $load 2}] +]]] / [llength $far])}]
  }
  set master [[$driver_db getInst] getMaster]
  set cell [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx6f_ASAP7_75t_SL"}]
  set name_new eco_slew_$split
  lappend touched [[$driver_db getNet] getName]
  insert_buffer -buffer_cell $cell -load_pins [lmap load $far {lindex $load 0}] -buffer_name $name_new \
    -net_name ${name_new}_net
  # the buffer is the new driver of the far loads' net, whatever name it was given
  set inst ""
  foreach iterm [[[sta::sta_to_db_pin [get_pins [lindex $far 0 0]]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $cell || [$inst getName] eq [[$driver_db getInst] getName]} {
    error "eco: no slew buffer in front of the far loads of $name"
  }
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  lappend added [$inst getName]
  lappend touched [[[$inst findITerm Y] getNet] getName]
  puts "eco: $name split, [llength $far] of [llength $loads] loads behind [$inst getName] ($cell)"
  incr split
}
for {set round 0} {$round < 3 && [hold_slack] < $hold_target} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_target -group_path_count 1000 \
      -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    set load [sta::sta_to_db_pin $pin]
    lappend touched [[$load getNet] getName]
    set name eco_hold_[llength $added]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
    # the buffer is the new driver of the load's net, whatever name it was given
    set net [$load getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
      error "eco: no hold buffer in front of [$load getInst] [[$load getMTerm] getName]"
    }
    lappend added [$inst getName]
    lappend touched [$net getName]
    lassign [[$load getInst] getLocation] x y
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  puts [format "eco: round %d, %d hold buffers, %.1f ps hold at FF" $round [llength $pins] [hold_slack]]
}
if {[llength $added]} {
  # legalize the new buffers alone, two sites clear of their neighbours
  # In run E13 the 295 buffers, legalized against their neighbours, left 150 M2 spacing and short
  # markers around them, even after every signal net was routed again.
  set_placement_padding -instances $added -left 2 -right 2
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Route again, freeing the nets of any pin that the router finds without access
  # Run E13's first try stopped with DRT-1231 on a flop's SE pin beside a new buffer, on a net that
  # was not touched. That net's wires are taken up and the route starts again.
  proc eco_route {} {
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $::reports_dir/6_eco_drc.rpt -droute_end_iter 12 -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
        error "eco: detailed route failed: $message"
      }
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
      puts "eco: [$net getName] routed again, since $inst_name/$pin_name had no access point"
      global_route -start_incremental
      odb::dbWire_destroy [$net getWire]
      global_route -end_incremental
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $output]
    return [expr {[llength $counts] ? [lindex $counts end] : 0}]
  }
  set violations [eco_route]

  # Route every signal net again from its guide if the new buffers' nets could not be finished
  # In run E13 the 76 buffers' nets ended with 120 M2 spacing and short markers against the wires
  # around them, which the incremental route does not move. The clock nets keep their wires, so
  # the clock arrivals that hold was judged on stay as they were.
  if {$violations > 0} {
    set freed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    puts "eco: $violations markers after the incremental route; $freed signal nets routed again from their guides"
    set violations [eco_route]
  }
  puts "eco: $violations routing markers after the ECO"
  puts "eco: [llength $added] hold buffers placed and [llength [lsort -unique $touched]] nets routed again"
}

puts [format "eco: after the ECO %.1f ps setup at SS, %.1f ps hold at FF" [setup_slack] [hold_slack]]
report_check_types -max_slew -max_capacitance -violators -corner ss > $reports_dir/6_eco_electrical.rpt
write_db $build_dir/6_eco.odb
puts "eco: wrote $build_dir/6_eco.odb"
