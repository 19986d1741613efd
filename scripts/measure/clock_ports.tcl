# Clock insertion and skew at the port registers

set corner $::env(MEASURE_CORNER)
set measure clock_ports_$corner
source scripts/measure/level.tcl

if {[catch {read_corner $corner} message]} {
  fail $message
  finish
}
annotate_parasitics
if {[catch read_constraints message]} {
  fail $message
  finish
}

# Take the derates off, so that each arrival is the tree's own delay at this corner
unset_timing_derate
set period [get_property [get_clocks clk] period]
say [format "corner %s, clk period %.1f ps, insertion without derates" $corner $period]

# Walk the clock network from the clk port
# A buffer or inverter passes the clock on, and so does a clock gate. Anything else is a sink.
set nets [list [[$block findBTerm clk] getNet]]
set buffers 0
set gates 0
set sinks 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr buffers
    } elseif {[string match ICG* $master]} {
      incr gates
    } else {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
say "clock network: $buffers buffers and inverters, $gates clock gates, $sinks sinks, at most $widest loads a net"
if {$buffers == 0} {
  fail "no clock tree: the clk port and its gates drive their sinks without a buffer"
}

# Find the port registers
# The stream ports at the top, every port but the clock and scan in the engine. Each input's
# registers are the ends of its timed paths, and each output's the starts.
if {$level eq "bier_fwd"} {
  set ports [get_ports {hdr_* rep_*}]
} else {
  set ports {}
  foreach port [get_ports *] {
    if {![string match scan_* [get_name $port]] && [get_name $port] ne "clk"} {
      lappend ports $port
    }
  }
}
set inputs {}
set outputs {}
foreach port $ports {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {[dict exists $clock_pins $cell]} {
    dict set registers $cell [dict get $clock_pins $cell]
  }
}
set from_inputs [dict size $registers]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  if {[dict exists $clock_pins $cell]} {
    dict set registers $cell [dict get $clock_pins $cell]
  }
}
say "port registers: [dict size $registers] ($from_inputs behind [llength $inputs] inputs, the rest ahead of [llength $outputs] outputs)"
if {[dict size $registers] == 0} {
  fail "no port register found"
  finish
}

# Each register's insertion: the mean of its early and late arrival at its active edge
proc insertion {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(SDFH|DFFH|fakeram|bier_engine)} $master]} {
    return -code error "[get_full_name $pin] is on a $master, whose active edge is not known here"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return -code error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}
proc spread {name times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-30s %6d  min %7.1f  max %7.1f  mean %7.1f  skew %6.1f ps" $name [llength $times] $low $high $mean \
    [expr {$high - $low}]]
  return $mean
}
set times {}
dict for {cell pin} $registers {
  if {[catch {insertion $pin} time]} {
    fail $time
  } else {
    lappend times $time
  }
}
if {![llength $times]} {
  fail "no port register with a clock arrival"
  finish
}
say "insertion at the clock pins:"
set port_mean [spread "  port registers" $times]

# Every register but the engines, and the latches, whose edge this script does not take
set all_times {}
set left_out 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "bier_engine"} {
    continue
  }
  if {[catch {insertion $pin} time]} {
    incr left_out
  } else {
    lappend all_times $time
  }
}
spread "  every register" $all_times
say "  ($left_out latches and other registers of another active edge left out)"
say "note: skew at the port registers of one level is judged by sign-off's clocks check, not here"

# The engine: what its timing view will carry
# write_timing_model gives the clock tree path as the least and greatest arrival over every
# register, so the top balances against their midpoint rather than the port registers' mean.
if {$level eq "bier_engine"} {
  set low [tcl::mathfunc::min {*}$all_times]
  set high [tcl::mathfunc::max {*}$all_times]
  set middle [expr {($low + $high) / 2.0}]
  say [format "clock tree path for the view: %.1f to %.1f ps, midpoint %.1f ps, port registers' mean %+.1f ps from it" \
    $low $high $middle [expr {$port_mean - $middle}]]
  finish
}

# The top: each engine's insertion from its view
# An engine's port registers are counted at the arrival at its clk pin plus the midpoint of
# its view's least and greatest clock tree path. The view has no figure for the port registers
# alone; the engine's own run of this script gives their offset from that midpoint.
set view [engine_view $corner]
set text [read [set handle [open $view]]]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  fail "$view is not in ps"
  finish
}
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
  if {![regexp $pattern $text -> tree_$side]} {
    fail "$view has no scalar rising ${side}_clock_tree_path"
    finish
  }
}
set tree_middle [expr {($tree_min + $tree_max) / 2.0}]
say [format "engine view %s: clock tree path %.1f to %.1f ps, midpoint %.1f ps" $view $tree_min $tree_max $tree_middle]

# A view written before the engine's tree has an earliest path of zero and says nothing of it.
if {$tree_min == 0.0} {
  fail "$view has no clock tree: its earliest clock tree path is 0"
}
set limit [expr {0.05 * $period}]
say [format "limit: each engine's insertion within %.1f ps (5%% of the period) of the top's port registers' mean" $limit]
set engine_times {}
foreach inst [get_cells -filter "ref_name == bier_engine" *] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk]
  if {[catch {insertion $pin} at_pin]} {
    fail $at_pin
    continue
  }
  set time [expr {$at_pin + $tree_middle}]
  lappend engine_times $time
  set distance [expr {$time - $port_mean}]
  say [format "  %-12s clk pin %7.1f  + %6.1f = %7.1f ps, %+6.1f ps from the top's port registers" \
    $name $at_pin $tree_middle $time $distance]
  if {abs($distance) > $limit} {
    fail [format "%s is %+.1f ps from the top's port registers, over %.1f ps" $name $distance $limit]
  }
}
if {[llength $engine_times] != 8} {
  fail "[llength $engine_times] engines measured, 8 placed in the plan"
} else {
  spread "  engines, by their views" $engine_times
  spread "  engines and port registers" [concat $engine_times $times]
}

# Show the engines' own port registers where the engine's run of this script left their offset
set engine_report $out_dir/clock_ports_${corner}_bier_engine.txt
set offset ""
if {[file exists $engine_report]} {
  set handle [open $engine_report]
  regexp {port registers' mean ([-+0-9.]+) ps from it} [read $handle] -> offset
  close $handle
}
if {$offset ne ""} {
  set shifted [lmap time $engine_times {expr {$time + $offset}}]
  say [format "engines' port registers, %+.1f ps from the view's midpoint by %s (information only):" $offset \
    $engine_report]
  spread "  engines' port registers" $shifted
  spread "  theirs and the top's" [concat $shifted $times]
} else {
  say "engines' port registers: no offset from an engine run in $engine_report"
}

finish
