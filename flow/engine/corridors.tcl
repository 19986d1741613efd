# M6 corridors for the top's wires over the engine
#
# The top routes over an engine on M7 anywhere and on M6 only in corridors that the engine keeps
# free (Worksop-BFR architecture, "Revision after the first full pass", routing over the engines).
# A corridor is one whole gap between two neighbouring M6 supply straps, across the engine's full
# width. The straps alternate VSS and VDD every 2.7 um from 0.126 um, so the 51 straps leave 50
# gaps (0 at the south edge, 49 at the north), each 2.412 um high with 35 M6 tracks; gap k mirrors
# onto gap 49 - k. The set below is symmetric about the engine's middle (design review R5-3): seven
# gaps in each half at a step of two, breaking the step at the middle (16 to 33). It keeps out of
# the band where the BitString bits cross the macro columns to the find-first, 48 to 84 um
# (review R5-4), and out of its mirror image, so gaps 17 to 32 carry none. Fourteen corridors give
# 490 tracks, 28% of the engine's M6.
#
# Sourced by the engine's global route (which puts an M6 routing blockage over each corridor),
# by its abstract (which opens M6 only there) and by the floorplan check.

set ::corridor_gaps {4 6 8 10 12 14 16 33 35 37 39 41 43 45}
set ::corridor_band {48.0 84.0}

# The engine's M6 straps as {ymin ymax} in database units, lowest first, from the supply nets'
# special wires.
proc m6_straps {block} {
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return [lsort -unique -integer -index 0 $straps]
}

# The corridors as {xmin ymin xmax ymax} in database units, across the die's full width. Stops
# when the straps or the set break the plan: 51 straps at one pitch, a set symmetric about the
# middle, nothing in the band or its mirror image.
proc corridor_rects {block {gaps {}}} {
  if {$gaps eq {}} {
    set gaps $::corridor_gaps
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set straps [m6_straps $block]
  if {[llength $straps] != 51} {
    error "corridors: [llength $straps] M6 straps, the plan has 51"
  }
  set last [llength $straps]
  for {set k 1} {$k < $last} {incr k} {
    set step [expr {[lindex $straps $k 0] - [lindex $straps [expr {$k - 1}] 0]}]
    if {$step != round(2.7 * $dbu)} {
      error "corridors: M6 strap $k is [expr {double($step) / $dbu}] um above the one below, not 2.7 um"
    }
  }
  set ngaps [expr {$last - 1}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  lassign $::corridor_band band_low band_high
  set rects {}
  foreach k $gaps {
    if {$k < 0 || $k >= $ngaps} {
      error "corridors: gap $k does not exist"
    }
    set mirror [expr {$ngaps - 1 - $k}]
    if {$mirror ni $gaps} {
      error "corridors: gap $k has no mirror image (gap $mirror) in the set"
    }
    set low [lindex $straps $k 1]
    set high [lindex $straps [expr {$k + 1}] 0]
    foreach {a b} [list $low $high [expr {2 * $middle - $high}] [expr {2 * $middle - $low}]] {
      if {double($b) / $dbu > $band_low && double($a) / $dbu < $band_high} {
        error "corridors: gap $k ([expr {double($low) / $dbu}] to [expr {double($high) / $dbu}] um) or its mirror lies in the BitString band"
      }
    }
    lappend rects [list [$die xMin] $low [$die xMax] $high]
  }
  return $rects
}
