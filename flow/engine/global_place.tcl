# Engine global placement and scan chains

source flow/engine/setup.tcl
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin, under the same name and with its scan enable on scan_en.
# The twin has two more pins, which odb's swapMaster refuses, so each flop is rebuilt. No flop
# of the engine has an asynchronous reset.
set scan_en [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
set flops {}
foreach inst $plain {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  lappend flops $scan
}
puts "place: [llength $flops] flops swapped for scan flops"
global_connect

# timing setup
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# timing-driven global placement
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the chains by location: the flops are cut into horizontal bands of equal count, one
# segment for each scan_in port, and every segment runs west to east from its scan_in to a lockup latch before
# its scan_out. Chains invert at each SDFH, which has only QN.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}
set ordered {}
foreach inst $flops {
  lappend ordered [list $inst {*}[location $inst]]
}
set ordered [lsort -integer -index 2 $ordered]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set count [llength $ordered]
set lockup [$db findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set segment [lsort -integer -index 1 [lrange $ordered $first $last]]

  # scan_in to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous $net
  foreach entry $segment {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_link_[$inst getName]"]
  }

  # The latch opens on the falling edge of the last flop's clock, which gives the next engine's
  # segment half a period of hold.
  set tail [lindex $segment end 0]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  lassign [location $tail] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # the latch replaces the tie that drove scan_out in the RTL
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      odb::dbInst_destroy $driver
    }
  }
  [$latch findITerm Q] connect $output
}
puts "place: $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}] flops stitched"

# remove the tie cells that drove nothing but the old scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
    }
  }
}
global_connect
check_supplies

# constraints and timing at this point
estimate_parasitics -placement
check_constraints $reports_dir/3_gpl_check_setup.txt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10 > $reports_dir/3_gpl_timing.txt

write_db $build_dir/3_gpl.odb
puts "place: wrote $build_dir/3_gpl.odb"
