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

# Clone the clock gates beside their registers
# One gate drives each gated group, up to 331 registers spread along a strip, and the tree builder
# puts every gate on the engines' macro tree. In run T11 the gated registers then came hundreds of
# picoseconds after the free ones (registers' mean 864 ps at SS), and hold repair ran out of
# buffers. Each gate is cloned here for every group of at most 16 registers that lie together, and
# the clone stands at the group's centre, so that each gated branch is short and the tree builder
# balances the clones like any other sink. In run T31 an ICGx4 with 33 registers in an east port's
# box gave its clock pins 79 ps of slew at TT against the 60 ps limit (898 of 9,124 pins over), and
# groups of 32 had been the limit.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  # halves of whole groups, so that no group is left small
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set cut [expr {int(ceil(double($groups / 2)) * ceil(double([llength $loads]) / $groups))}]
  if {$cut <= 0 || $cut >= [llength $loads]} {
    set cut [expr {[llength $loads] / 2}]
  }
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_loads [lrange $sorted $cut end] $limit]]
}
set clone_limit 16
set clones 0
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $clone_limit} {
    continue
  }
  incr gates
  set groups [split_loads $loads $clone_limit]
  set first 1
  foreach group $groups {
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$first} {
      set first 0
      $gate setPlacementStatus PLACED
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] clock_gate_clone_$clones]
    set net [odb::dbNet_create $block clock_gate_clone_net_$clones]
    foreach pin {CLK ENA SE} {
      # a relay leg of the placement is kept from repair, not from a clone
      set shared [[$gate findITerm $pin] getNet]
      set kept [$shared isDoNotTouch]
      $shared setDoNotTouch 0
      [$clone findITerm $pin] connect $shared
      $shared setDoNotTouch $kept
    }
    [$clone findITerm GCLK] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    # a gate held in a box of the floorplan keeps its clones there
    if {[$gate getRegion] ne "NULL"} {
      [$gate getRegion] addInst $clone
    }
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $clone
    }
    incr clones
  }
}
puts "cts: $gates clock gates cloned into $clones more, at most $clone_limit registers each"
detailed_placement -max_displacement {2000 400}
global_connect

# Take the placement's repair buffers off the clock ports' nets
# The tree is built from the port, and a buffer that repair put on the port's net would stand at
# its root, where the tree's own root buffer belongs.
set port_buffers {}
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [regexp {^(wire|max_length|load_slew|rebuffer|split)\d+$} [$inst getName]]} {
        lappend port_buffers [$inst getName]
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
puts "cts: [llength $port_buffers] repair buffers taken off the clock ports' nets"

# Stand each clock gate in for a register while the tree is built
# The tree builder puts clock gates on the macro tree with the engines and balances them against
# the engines' own insertion delay (run T11, and a trial with the cloned gates: delay chains of up
# to ten buffers, registers from 1,005 to 1,251 ps at SS). Each gate's clock pin is therefore
# taken off the clock while the tree is built, and a stub flop at the gate's place takes it, so
# that the gates hang on the register tree like the registers around them. Each gate then drives
# its own registers directly, and is sized for them.
set db [ord::get_db]
set stub_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set stubs {}
foreach gate [$block getInsts] {
  if {![regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set loads [expr {$gclk eq "NULL" ? 0 : [llength [$gclk getITerms]] - 1}]
  set size [expr {$loads > 12 ? 4 : ($loads > 6 ? 3 : 2)}]
  $gate swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$vt]
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set stub [odb::dbInst_create $block $stub_master clock_gate_stub_[llength $stubs]]
  lassign [$gate getLocation] x y
  $stub setLocation $x $y
  $stub setPlacementStatus PLACED
  $clock disconnect
  [$stub findITerm CLK] connect $net
  lappend stubs [list $gate $stub]
}
puts "cts: [llength $stubs] clock gates stand as stub flops while the tree is built"

# Build the trees of clk and pclk
# The clk port lies on the south edge below the vertical channel, so the trunk rises from there.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $buffers -sink_clustering_enable \
  -repair_clock_nets

# Give each clock gate its stub's place on the tree
foreach pair $stubs {
  lassign $pair gate stub
  set net [[$stub findITerm CLK] getNet]
  odb::dbInst_destroy $stub
  [$gate findITerm CLK] connect $net
}
puts "cts: [llength $stubs] clock gates joined to the tree in place of their stubs"

# Time the built tree
# The registers' mean arrival is read from the tree itself, so the SDC is read again only once the
# engines hang on it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the free registers and the engines to the gated registers
# Nine in ten top registers sit behind a clock gate, which adds its own delay (about 68 ps at SS in
# a trial on run T11's placement), while the tree balanced the gates' clock pins with the free
# registers. Each group of free clk registers on one leaf net therefore gets buffers in series
# until its mean late arrival at SS comes within 20 ps of the gated registers' mean, and each
# engine's clock pin gets buffers until it is the engine's insertion delay ahead of the mean at
# both corners together (below).
proc clk_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "cts: [get_full_name $pin] has no clk arrival at SS"
  }
  return $arrival
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc clock_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# the port whose clock reaches a net, through the tree's buffers and the clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [clock_source $net]
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Keep the core reset register on its leaf
# It feeds clock gates' enables, and a gate's clock arrives about 200 ps before its registers'.
# Delayed to the registers' mean by four buffers (130 ps at SS), it missed setup at 21 clock-gate
# clones by up to 67 ps in T34's sign-off.
set core_reset_register {core_rst_n$_DFF_P_}
set core_reset_seen 0
set gated_arrivals {}
set free_groups {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source [clock_source $net]
  if {$source eq ""} {
    error "cts: [$inst getName] has an undriven clock pin"
  }
  if {[clock_port $net] ne "clk"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {[string match ICG* [[$source getMaster] getName]]} {
    lappend gated_arrivals [clk_arrival $pin]
  } elseif {[$inst getName] eq $core_reset_register} {
    set core_reset_seen 1
  } else {
    dict lappend free_groups [$net getName] $inst
  }
}
if {!$core_reset_seen} {
  error "cts: no free clk register $core_reset_register"
}
set gated_mean [mean $gated_arrivals]
puts [format "cts: %d gated clk registers, mean %.1f ps at SS; %d groups of free registers" \
  [llength $gated_arrivals] $gated_mean [dict size $free_groups]]
set delay_cell BUFx2_ASAP7_75t_R
set delay_count 0
proc delay_loads {label pins want} {
  set inserted 0
  for {set step 0} {$step < 8} {incr step} {
    set now [mean [lmap pin $pins {clk_arrival $pin}]]
    if {$want - $now < 20.0} {
      break
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set name clock_balance_$::delay_count
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
      -location [list [microns [expr {round([mean $xs])}]] [microns [expr {round([mean $ys])}]]]
    incr ::delay_count
    incr inserted
  }
  return $inserted
}
set free_buffers 0
dict for {net insts} $free_groups {
  set pins [lmap inst $insts {get_pins "[$inst getName]/CLK"}]
  incr free_buffers [delay_loads $net $pins $gated_mean]
}
# The engines' target counts from the registers' mean as the port budgets read it, midway between
# the early and late arrival, less the engine's insertion delay, at each corner. The arrival at the
# engine's pin is taken without its derate (late at SS, early at FF). An engine balanced at SS
# alone came 43 to 65 ps early at FF (run T19's tree stage), since the buffers of its branch slow
# down more from FF to SS than the top's register tree does, and its hold misses at FF were the
# east port registers behind the replica outputs. Buffers are therefore added until the mean of
# the two corners' offsets is at least 10 ps late, or until one more buffer (about 23 ps at SS)
# would take the SS offset past the 44.4 ps that the clock ports check allows, that is from 20 ps
# on. Against the tree stage's estimate, run T19's routed tree brought
# the engines' pins 4 to 19 ps earlier at SS and up to 48 ps earlier at FF than the east port
# registers (about 20 ps on the mean of both), without derates (a scratch comparison of the tree
# stage's database with sign-off's parasitics), and half of that is taken in advance.
estimate_parasitics -placement
set want_ss [expr {[mean_clock_arrival clk ss] - [dict get $engine_insertion ss]}]
set want_ff [expr {[mean_clock_arrival clk ff] - [dict get $engine_insertion ff]}]
puts [format "cts: engine pins wanted at %.1f ps at SS and %.1f ps at FF" $want_ss $want_ff]
set engine_buffers 0
foreach engine $engines {
  set name [[lindex $engine 0] getName]
  set pin [get_pins $name/clk]
  for {set step 0} {$step < 12} {incr step} {
    set off_ss [expr {[get_property $pin arrival_max_rise] / 1.05 - $want_ss}]
    set off_ff [expr {[get_property $pin arrival_min_rise] / 0.95 - $want_ff}]
    puts [format "cts: %s offset %+.1f ps at SS, %+.1f ps at FF" $name $off_ss $off_ff]
    if {($off_ss + $off_ff) / 2.0 >= 10.0 || $off_ss > 20.0} {
      break
    }
    set bname clock_balance_$::delay_count
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [list $pin] -buffer_name $bname -net_name ${bname}_net \
      -location [list [microns $x] [microns $y]]
    incr ::delay_count
    incr engine_buffers
    estimate_parasitics -placement
  }
}
puts "cts: $free_buffers delay buffers before free registers, $engine_buffers before engines"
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
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone. Hold repair may not
# cost setup: run T13's, allowed to, put buffers on the header inputs and left setup at -202.3 ps
# where the setup repair had reached -118.7.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

# Free the kit's delay cells for hold repair only
# Run T18 repaired hold with 13,985 BUFx2 cells, 7,636 of them in chains on the engines' replica
# buses in the east strip, where the global route overflowed on the vertical layers. One delay
# cell stands in for several buffers there. The platform bars every *xp* cell, these among them.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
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
