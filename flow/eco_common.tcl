# Procedures of a timing ECO on a routed database
#
# Sourced by the top's ECO (flow/top/eco.tcl). The engine's ECO (flow/engine/eco.tcl) holds the
# same steps written out; it made run E15 and moves onto these procedures when it next runs.
#
# The caller defines:
#   eco_global_route ARGS   global_route with the level's own wrapping
#   eco_setup_slack, eco_hold_slack   worst slack in ps at SS (max) and FF (min)
# and sets ::eco_reports to the stage's report folder.

# A cell's threshold voltage flavor: L, R, SL or empty
proc eco_flavor {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return [expr {[info exists vt] ? $vt : ""}]
}

# Swap a cell to another flavor of the same size. Cells of one size share their footprint and pins
# across LVT, RVT and SLVT, so a swap needs no new placement or routing.
proc eco_swap {inst vt} {
  set name [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $name "_$vt" target
  if {$target eq $name} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  return 1
}

# The standard cells along a timing path, in order
proc eco_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    # a port of the level has no cell (the top's first ECO trial stopped on rep_ready here)
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Every cell on a path short of setup at SS to SLVT, up to four rounds
proc eco_setup_swaps {} {
  set swapped 0
  for {set round 0} {$round < 4 && [eco_setup_slack] < 0} {incr round} {
    foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 200 \
        -endpoint_path_count 1] {
      foreach inst [eco_path_insts $path] {
        if {[eco_flavor $inst] ne "SL"} {
          incr swapped [eco_swap $inst SL]
        }
      }
    }
  }
  return $swapped
}

# Nets with a pin over the slew limit at SS or FF
proc eco_slew_nets {} {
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

# The instance that drives a load pin's net
proc eco_driver_of {pin_name} {
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Split a net over the slew limit: its loads are cut in two along the longer side of their spread,
# and the half farther from the driver gets a buffer of the driver's size at its middle (with fewer
# than four loads, one buffer halfway from the driver to their middle). Returns
# the new buffer's name, or empty where the net is left as it is (said in the log).
proc eco_split_net {name index touched_var} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: slew miss on $name not split: [llength $driver] cell drivers"
    return ""
  }
  set driver_db [sta::sta_to_db_pin $driver]
  if {[[$driver_db getNet] getSigType] eq "CLOCK"} {
    puts "eco: slew miss on $name not split: a clock net, whose wires the ECO keeps"
    return ""
  }
  lassign [[$driver_db getInst] getLocation] dx dy
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list [get_full_name $pin] $x $y]
  }
  if {![llength $loads]} {
    puts "eco: slew miss on $name not split: no load"
    return ""
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  if {[llength $loads] < 4} {
    # A long wire to a few loads: a repeater halfway from the driver to their middle, as in the
    # engine's ECO (the top's first ECO trial left 14 such nets with one load over the limit)
    set far $loads
    set cx [expr {round(($dx + double([tcl::mathop::+ {*}$xs]) / [llength $xs]) / 2)}]
    set cy [expr {round(($dy + double([tcl::mathop::+ {*}$ys]) / [llength $ys]) / 2)}]
  } else {
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set own [expr {$axis == 1 ? $dx : $dy}]
    set far [expr {$own < [lindex $sorted $half $axis] ? [lrange $sorted $half end] : [lrange $sorted 0 [expr {$half - 1}]]}]
    set cx [expr {round(double([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]]) / [llength $far])}]
    set cy [expr {round(double([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]]) / [llength $far])}]
  }
  set master [[[$driver_db getInst] getMaster] getName]
  set cell [expr {[string match BUF* $master] ? $master : "BUFx6f_ASAP7_75t_SL"}]
  # A net that placement keeps from the repairs (the top's relay legs, do-not-touch) is split too,
  # since here its slew is the one thing left to mend, and keeps the mark. The resizer refuses some
  # loads (RSZ-3017 before a flop's D pin in the top's first ECO trial); such a net is left as it is
  # and named in the log.
  set db_net [$driver_db getNet]
  set kept [$db_net isDoNotTouch]
  $db_net setDoNotTouch 0
  set failed [catch {insert_buffer -buffer_cell $cell -load_pins [lmap load $far {lindex $load 0}] \
    -buffer_name eco_slew_$index -net_name eco_slew_${index}_net} message]
  $db_net setDoNotTouch $kept
  if {$failed} {
    puts "eco: slew miss on $name not split: $message"
    return ""
  }
  lappend touched [[$driver_db getNet] getName]
  # the buffer is the new driver of the far loads' net, whatever name it was given
  set inst [eco_driver_of [lindex $far 0 0]]
  if {$inst eq "" || [[$inst getMaster] getName] ne $cell || [$inst getName] eq [[$driver_db getInst] getName]} {
    error "eco: no slew buffer in front of the far loads of $name"
  }
  $inst setLocation $cx $cy
  $inst setPlacementStatus PLACED
  lappend touched [[[$inst findITerm Y] getNet] getName]
  puts "eco: $name split, [llength $far] of [llength $loads] loads behind [$inst getName] ($cell)"
  return [$inst getName]
}

# A buffer in front of each hold miss at FF, up to ROUNDS deep, until the worst slack reaches the
# target. Each round takes every endpoint under the target. Returns the new buffers' names.
proc eco_hold_buffers {target cell touched_var {rounds 3} {setup_guard 0}} {
  upvar $touched_var touched
  set added {}
  for {set round 0} {$round < $rounds && [eco_hold_slack] < $target} {incr round} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $target -group_path_count 5000 \
        -endpoint_path_count 1] {
      lappend misses [get_property $path endpoint]
    }
    # Leave an endpoint whose setup slack a buffer would take, since a setup miss made from a hold
    # miss is the worse of the two. The paths are read out first: a slack query updates the
    # timing and frees them. The property is in the library's unit, ps in this kit.
    set pins {}
    set kept 0
    foreach pin $misses {
      if {$setup_guard > 0 && ![catch {get_property $pin slack_max} setup] && $setup < $setup_guard} {
        puts [format "eco: hold miss at %s not buffered: %.1f ps setup slack" [get_full_name $pin] $setup]
        incr kept
        continue
      }
      lappend pins $pin
    }
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set load [sta::sta_to_db_pin $pin]
      if {$load eq "NULL"} {
        puts "eco: hold miss at [get_full_name $pin] not buffered: a port"
        continue
      }
      lappend touched [[$load getNet] getName]
      set name eco_hold_[llength $added]
      # The resizer may refuse a load, as it did a slew split's in the top's first ECO trial
      # (RSZ-3017); such a miss is left and named in the log.
      if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net} message]} {
        puts "eco: hold miss at [get_full_name $pin] not buffered: $message"
        continue
      }
      set net [$load getNet]
      set inst ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
        error "eco: no hold buffer in front of [[$load getInst] getName] [[$load getMTerm] getName]"
      }
      lappend added [$inst getName]
      lappend touched [$net getName]
      lassign [[$load getInst] getLocation] x y
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
    puts [format "eco: round %d, %d hold buffers, %d misses left for setup, %.1f ps hold at FF" $round \
      [llength $pins] $kept [eco_hold_slack]]
  }
  return $added
}

# Legalize the new cells alone, PADDING sites clear of their neighbours; every other cell stays put.
# In run E13, 295 buffers legalized against their neighbours left 150 M2 spacing and short markers
# around them, even after every signal net was routed again.
proc eco_legalize {added {padding 2}} {
  set block [ord::get_db_block]
  if {$padding > 0} {
    set_placement_padding -instances $added -left $padding -right $padding
  }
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
}

# Detailed route after the incremental global route, freeing the net of any pin that the router
# finds without an access point (run E13's first try stopped with DRT-1231 on a flop's SE pin
# beside a new buffer, on a net that was not touched). Returns the router's last marker count.
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::eco_reports/6_eco_drc.rpt {*}$args -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
      error "eco: detailed route failed: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: [$net getName] routed again, since $inst_name/$pin_name had no access point"
    eco_global_route -start_incremental
    odb::dbWire_destroy [$net getWire]
    eco_global_route -end_incremental
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {![llength $counts]} {
    error "eco: the detailed route printed no violation count"
  }
  return [lindex $counts end]
}
