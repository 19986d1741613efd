# Forwarder top placement

source flow/top/setup.tcl
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# No top flop has an asynchronous reset, and the twin keeps the clock, data and QN pins. The
# masters differ in pin count, which swapMaster refuses, so each flop is made again in place.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_en
    lappend flops $twin
  }
}
puts "place: [llength $flops] flops swapped for scan flops"
global_connect

# Timing setup
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# Timing-driven global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Sort the flops by clock
# Each clock pin is traced back through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
dict set domain clk {}
dict set domain pclk {}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain $port]} {
    error "place: [$inst getName] is clocked by neither clk nor pclk"
  }
  dict lappend domain $port $inst
}
puts "place: [llength [dict get $domain clk]] clk flops, [llength [dict get $domain pclk]] pclk flops"

# Stitch the top's segments
# Chain k leaves the last engine at its scan_out[k] and runs through a segment of top clk flops to
# the scan_out[k] pin. The last chain holds the pclk flops. The flops are taken in order round the ring
# of strips that encloses the engines, so that each segment stays within one part of a strip.
# SDFH has only QN, so every chain inverts at each flop.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc ring_order {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $::centre_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - $::centre_y}]
    lappend keyed [list $inst [expr {atan2($x, -$y)}]]
  }
  return [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
}

# A synchronizer's first stage may not end a chain, since its capture is not reliable.
proc first_stage {inst} {
  return [regexp {sync\.stage} [$inst getName]]
}
proc stitch {name segment input_net} {
  set block [ord::get_db_block]
  if {[first_stage [lindex $segment end]] && [llength $segment] > 1} {
    set segment [concat [lrange $segment 0 end-2] [lindex $segment end] [lindex $segment end-1]]
  }
  set previous $input_net
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    set previous $net
  }
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $previous

  # Rename the net that the port leaves behind. Under the port's name, write_verilog would
  # join it to the port again, in parallel with the segment's last flop.
  if {[$old getName] eq $name} {
    $old rename [regsub {^scan_out} $name scan_engine_out]
  }
  return $old
}
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

set chains 0
while {[$block findBTerm "scan_in\[[expr {$chains + 1}]\]"] ne "NULL"} {
  incr chains
}

# Each segment ends on one of the clk flops nearest the scan_out pins, taken in the pins' order,
# so that the func mode's path from the last flop to its pin stays short. The long link into that
# flop is a shift path alone.
set outputs [$block findBTerm "scan_out\[0\]"]
set pin_box [$outputs getBBox]
set pin_y [$pin_box yMin]
set pin_x [$pin_box xMin]
set near {}
foreach inst [dict get $domain clk] {
  if {[first_stage $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend near [list $inst [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}] [$box xMin]]
}
set tails [lmap entry [lsort -integer -index 2 [lrange [lsort -real -index 1 $near] 0 $chains-1]] {lindex $entry 0}]
set core_flops {}
foreach inst [ring_order [dict get $domain clk]] {
  if {$inst ni $tails} {
    lappend core_flops $inst
  }
}
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set segment [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  lappend segment [lindex $tails $chain]
  set engine_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  stitch "scan_out\[$chain\]" $segment $engine_out
}
puts "place: $chains top segments of [expr {$count / $chains + 1}] to [expr {($count + $chains - 1) / $chains + 1}] clk flops stitched"

# The pclk chain replaces the tie that drove its scan_out in the netlist.
set old [stitch "scan_out\[$chains\]" [ring_order [dict get $domain pclk]] [port_net "scan_in\[$chains\]"]]
foreach iterm [$old getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
    set input "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
      odb::dbNet_destroy $input
    }
  }
}
odb::dbNet_destroy $old
puts "place: chain $chains of [llength [dict get $domain pclk]] pclk flops stitched"
global_connect

# Repair slew, load and fanout
# The func mode holds scan_en by case analysis, and repair leaves a constant net alone, so the
# enable is freed while its tree is built.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -placement
repair_electrical
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $reports/4_place_before_repair.rpt

# Spread the new buffers
# Repair puts buffers on the nets' Steiner trees, many of them over the engines, where no row is.
# An incremental global placement pushes them to the nearest free rows before legalization.
global_placement -incremental -density 0.60 -pad_left 1 -pad_right 1

# Repair setup at SS, legalize, and repair twice more what legalization moved
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at SS and FF
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_place_timing.rpt
report_tns -max -digits 1 >> $reports/4_place_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $reports/4_place_setup_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Cells, area and Vt
set counts {cells 0 flops 0 slvt 0}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  dict incr counts cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
}
set handle [open $reports/4_place_cells.rpt w]
puts $handle "cells [dict get $counts cells]"
puts $handle "flops [dict get $counts flops]"
puts $handle [format "cell area %.1f um2" $area]
puts $handle [format "slvt %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $handle
report_design_area
foreach file {4_place_timing.rpt 4_place_cells.rpt} {
  puts [string trim [exec cat $reports/$file]]
}

write_db $build/4_place.odb
write_verilog $build/4_place.v
puts "place: wrote $build/4_place.odb"
