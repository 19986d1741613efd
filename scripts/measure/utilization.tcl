# Utilization at one level

set measure utilization
source scripts/measure/level.tcl

# Sum the areas by kind
set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
set counts {cells 0 taps 0 fill 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    fail "[$inst getName] is a $type, which no figure counts"
    continue
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [square_microns $master]}]
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
  fail "the database has no core rows"
  finish
}

# Report each figure over the core
say [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
dict for {kind area} $areas {
  say [format "%-7s %7d instances %10.1f um2  %5.1f%% of the core" $kind [dict get $counts $kind] $area \
    [expr {100.0 * $area / $core_area}]]
}
set cells [dict get $areas cells]
set macros [dict get $areas macros]
set taps [dict get $areas taps]
set fill [dict get $areas fill]
set starting [expr {100.0 * ($cells + $macros) / $core_area}]
set with_taps [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
set with_fill [expr {100.0 * ($cells + $taps + $fill + $macros) / $core_area}]
say [format "utilization, cells and macros:              %5.1f%%" $starting]
say [format "utilization, cells, taps and macros:        %5.1f%%" $with_taps]
say [format "utilization, cells, taps, fill and macros:  %5.1f%%" $with_fill]
if {[dict get $counts cells] == 0} {
  fail "no standard cells in $odb_file"
}

# Hold the partition to its 53% start
# Cells only grow from the start (scan, tree, repair), so a final figure under the start's
# lower bound means that the core was made larger than planned. Growth above 53% is the
# flow's and is reported only. The top has no utilization target: its engines set its size.
if {$level eq "bier_engine"} {
  set planned 53.0
  set lowest 51.0
  say [format "limit: cells and macros at least %.0f%% of the core (planned start %.0f%%)" $lowest $planned]
  if {$starting < $lowest} {
    fail [format "cells and macros take %.1f%% of the core, under %.0f%%" $starting $lowest]
  } else {
    say [format "pass: %.1f%%, %+.1f points from the planned start" $starting [expr {$starting - $planned}]]
  }
} else {
  say "limit: none, the specification sets a starting utilization for the partition only"
}

finish
