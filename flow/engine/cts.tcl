# Engine clock tree and repair

source flow/engine/setup.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# Time clock wires on M5, where the tree runs
# The platform's clock estimate is 51 ohm/um, nearly three times the layer's own.
set_wire_rc -clock -layer M5

# Take the SRAMs off the tree
# The tree builder gives macros a tree of their own and clocks them far ahead of the flops.
# Their clock pins go back on the register tree's nearest leaf once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins held off the tree"

# Build the tree
set buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list $buffers -sink_clustering_enable \
  -balance_levels -repair_clock_nets

# Give each SRAM a leaf buffer of the free-running clock
# A leaf buffer drives flop clock pins and leads back to the clk port through no clock gate.
# Each SRAM gets a buffer of its own beside its clock pin, fed from the same net as the
# nearest such leaf, so that it sees a leaf's latency without loading that leaf.
proc clock_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}
proc leaf_drivers {root} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        if {[clock_root $inst] eq $root} {
          lappend drivers $inst
        }
        break
      }
    }
  }
  return $drivers
}
set leaves [leaf_drivers clk]
if {![llength $leaves]} {
  error "cts: no leaf buffer of the register tree found"
}
puts "cts: [llength $leaves] leaf buffers"
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
foreach {iterm net} $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach driver $leaves {
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$sram"]
  set leaf_net [odb::dbNet_create $block "clknet_sram_$sram"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr {$x - [$leaf_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: $sram on its own leaf beside [$best getName], [format %.1f [microns $best_distance]] um away"
}
global_connect
detailed_placement

# Time with the tree
# The port budgets follow the registers' mean clock arrival, which the SDC reads once the tree
# is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports_dir/5_cts_skew.txt
report_clock_latency -include_internal_latency > $reports_dir/5_cts_latency.txt
puts "cts: before repair [format %.1f [expr {[sta::worst_slack_scene ss max] * 1e12}]] ps setup at SS, \
[format %.1f [expr {[sta::worst_slack_scene ff min] * 1e12}]] ps hold at FF"

report_checks -scenes ff -path_delay min -path_group clk -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $reports_dir/5_cts_hold_before_repair.txt
write_db $build_dir/5_cts_tree.odb

# Free scan_en for repair
# The shift paths get their hold buffers only while the enable is not a constant. Its own
# timing to the SE pins is no concern of either clock: it settles between shift and capture,
# and both the shift and the functional mode of sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
port_hold_margin

# Repair setup at SS, then hold at FF with a margin for flat timing
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
repair_fanout_limit
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40

# Win back setup by sizing and Vt, keeping the hold buffers
# The SRAMs want 50 ps of hold at every corner, and the buffers that give it at FF cost three
# times as much at SS on the loop's address paths.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set report [open $reports_dir/5_cts.txt w]
foreach {scene type label} {ss max "setup at SS" ff min "hold at FF"} {
  puts $report [format "%-12s worst slack %8s ps  TNS %10s ps" $label \
    [picoseconds [sta::worst_slack_scene $scene $type]] \
    [picoseconds [sta::total_negative_slack_scene_cmd $scene $type]]]
}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts $report "cells $count (taps aside)"
close $report
puts [exec cat $reports_dir/5_cts.txt]
report_clock_skew >> $reports_dir/5_cts_skew.txt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports_dir/5_cts_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 1 > $reports_dir/5_cts_hold.txt

write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"
