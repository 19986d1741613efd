# Forwarder top power grid

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the strips
# M1 and M2 rails follow the rows, and M5 to M7 straps carry them up to the M8 and M9 mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps run in step with column A's engine straps (0.3 um into the engine's core, which
# starts ten sites inside it), so that none lies in front of an engine's south or north pins. The
# engine keeps its pins off the tracks where these straps meet column B as well (pins.tcl).
set engine_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bier_engine"} {
    lappend engine_x [[$inst getBBox] xMin]
  }
}
set engine_x [tcl::mathfunc::min {*}$engine_x]
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m5_offset [expr {fmod(double($engine_x - $core_x) / $dbu + 10 * 0.054 + 0.3, 5.4)}]
puts [format "pdn: M5 straps from %.3f um into the core" $m5_offset]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# The deck wants 45 nm between V6 cuts and pdngen's default array puts them 34 nm apart. Arrays
# from M8 to M9 need a wider pitch too, or the GDS wires fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over the engines
# M7 straps cross each engine's M6 supply pins, whose pitch is symmetric about the engine's middle,
# so mirrored copies meet the same straps.
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bier_engine"} {
    lappend engines [$inst getName]
  }
}
# The halo is 0.4 um below and above: with 0.5 um, the mirrored engines of column B, which stand
# 36 nm higher than column A's, took the M2-to-M5 vias of the VSS rail under their south edge
# (PDN-0195, 80 via stacks in run T19), and the cells of that row were fed along the rail alone
# (sign-off run T19: VSS drop 4.55% under engine 7). With 0.4 um no via is removed.
define_pdn_grid -name engine -voltage_domains CORE -macro -instances $engines -halo {0.5 0.4 0.5 0.4}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine -layers {M7 M8}

pdngen

# Redraw the M6 straps in line with the engines' in each row band
# The engines' M6 straps alternate VSS and VDD every 2.7 um, and the top routes across column B only
# in the gaps that the engine keeps free between them (its corridors). The rows repeat every
# 146.88 um, which is not a multiple of the 5.4 um pitch of the top's strap pairs, so in every row
# some pair would stand across a corridor's mouth (design review R5-1). In the vertical channel and
# the east strip, each row band's pairs are therefore replaced by straps at the heights of column B's
# own straps, with the M5 and M7 vias that the pairs had.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc overlaps {low high other_low other_high} {
  return [expr {$high > $other_low && $low < $other_high}]
}
set core [$block getCoreArea]
set column_a_right 0
set column_b_left [$core xMax]
set column_b_right 0
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bier_engine"} {
    continue
  }
  set box [$inst getBBox]
  lappend engine_left [$box xMin]
}
set column_a [tcl::mathfunc::min {*}$engine_left]
set column_b [tcl::mathfunc::max {*}$engine_left]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bier_engine"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == $column_a} {
    set column_a_right [$box xMax]
  } else {
    set column_b_right [$box xMax]
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set regions [list [list $column_a_right $column_b] [list $column_b_right [$core xMax]]]

# Cut the top's M6 back from the engines
# pdngen runs the core grid's M6 straps on past the halo into an engine, to the first M7 strap of the
# engines' grid (run T20: 318 pieces, 4.1 mm of top M6 over the engines, beside the engines' own M6
# wires). Each piece is cut 0.5 um short of every engine that it meets, with its vias there.
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bier_engine"} {
    set box [$inst getBBox]
    lappend engine_boxes [list [expr {[$box xMin] - round(0.5 * $dbu)}] [$box yMin] [expr {[$box xMax] + round(0.5 * $dbu)}] [$box yMax]]
  }
}
set cut_pieces 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set pieces {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      lappend pieces $box
    }
  }
  foreach box $pieces {
    set keep [list [list [$box xMin] [$box xMax]]]
    foreach engine $engine_boxes {
      lassign $engine ex0 ey0 ex1 ey1
      if {![overlaps [$box yMin] [$box yMax] $ey0 $ey1]} {
        continue
      }
      set next {}
      foreach interval $keep {
        lassign $interval x0 x1
        if {![overlaps $x0 $x1 $ex0 $ex1]} {
          lappend next $interval
          continue
        }
        if {$x0 < $ex0} {
          lappend next [list $x0 $ex0]
        }
        if {$x1 > $ex1} {
          lappend next [list $ex1 $x1]
        }
      }
      set keep $next
    }
    if {$keep eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    incr cut_pieces
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach via [$swire getWires] {
      if {![$via isVia] || [$via yMin] < $y0 || [$via yMax] > $y1 || [$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]} {
        continue
      }
      set inside 0
      foreach interval $keep {
        lassign $interval x0 x1
        if {[$via xMin] >= $x0 && [$via xMax] <= $x1} {
          set inside 1
        }
      }
      if {!$inside} {
        odb::dbSBox_destroy $via
      }
    }
    odb::dbSBox_destroy $box
    foreach interval $keep {
      lassign $interval x0 x1
      if {$x1 - $x0 >= round(1.0 * $dbu)} {
        odb::dbSBox_create $swire [[$block getTech] findLayer M6] $x0 $y0 $x1 $y1 STRIPE
      }
    }
  }
}
puts "pdn: $cut_pieces M6 strap pieces cut back from the engines"

# the strap pieces and vias to replace, and the M5 and M7 straps that the new ones cross
set removed {}
set verticals {}
set via_masters {}
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  dict set swires $net $swire
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    foreach region $regions {
      lassign $region left right
      if {![overlaps [$box xMin] [$box xMax] $left $right]} {
        continue
      }
      if {$layer in {M5 M7}} {
        lappend verticals [list $net $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
      if {$layer ne "M6" || [$box xMin] < $left || [$box xMax] > $right} {
        continue
      }
      foreach band $bands {
        lassign $band low high
        if {[overlaps [$box yMin] [$box yMax] [expr {$low - round(0.4 * $dbu)}] [expr {$high + round(0.4 * $dbu)}]]} {
          lappend removed [list $net $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
set piece_vias {}
foreach net {VDD VSS} {
  foreach box [[dict get $swires $net] getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      continue
    }
    set cut [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
    if {$cut ni {M5/M6 M6/M7}} {
      continue
    }
    foreach piece $removed {
      lassign $piece piece_net - x0 y0 x1 y1
      if {$piece_net eq $net && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        dict set via_masters $cut $via
        lappend piece_vias $box
        break
      }
    }
  }
}
foreach cut {M5/M6 M6/M7} {
  if {![dict exists $via_masters $cut]} {
    error "pdn: no $cut via on the strap pairs to replace"
  }
}

# the extent of each net's pieces in each region
set extents {}
foreach piece $removed {
  lassign $piece net - x0 y0 x1 y1
  foreach region $regions {
    lassign $region left right
    if {[overlaps $x0 $x1 $left $right]} {
      set key [list $region $net]
      if {[dict exists $extents $key]} {
        lassign [dict get $extents $key] low high
        dict set extents $key [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
      } else {
        dict set extents $key [list $x0 $x1]
      }
    }
  }
}
foreach box $piece_vias {
  odb::dbSBox_destroy $box
}
foreach piece $removed {
  odb::dbSBox_destroy [lindex $piece 1]
}

# new straps, VSS at the engine's first strap and every second one after it
set strap_width [expr {round(0.288 * $dbu)}]
set strap_pitch [expr {round(2.7 * $dbu)}]
set first [expr {round(0.126 * $dbu)}]
set added 0
set vias 0
foreach band $bands {
  lassign $band low high
  for {set k 0} {$low + $first + $k * $strap_pitch + $strap_width <= $high} {incr k} {
    set y0 [expr {$low + $first + $k * $strap_pitch}]
    set y1 [expr {$y0 + $strap_width}]
    set net [expr {$k % 2 ? "VDD" : "VSS"}]
    foreach region $regions {
      set key [list $region $net]
      if {![dict exists $extents $key]} {
        error "pdn: no $net strap to replace in the region [lmap value $region {expr {double($value) / $dbu}}] um"
      }
      lassign [dict get $extents $key] x0 x1
      odb::dbSBox_create [dict get $swires $net] [[$block getTech] findLayer M6] $x0 $y0 $x1 $y1 STRIPE
      incr added
      foreach vertical $verticals {
        lassign $vertical vertical_net layer vx0 vx1 vy0 vy1
        if {$vertical_net ne $net || $vx0 < $x0 || $vx1 > $x1 || $vy0 > $y0 || $vy1 < $y1} {
          continue
        }
        set cut [expr {$layer eq "M5" ? "M5/M6" : "M6/M7"}]
        odb::dbSBox_create [dict get $swires $net] [dict get $via_masters $cut] [expr {($vx0 + $vx1) / 2}] \
          [expr {($y0 + $y1) / 2}] STRIPE
        incr vias
      }
    }
  }
}
# no new strap may stand within a spacing of the other net's M6
set spacing [[[$block getTech] findLayer M6] getSpacing]
foreach net {VDD VSS} other {VSS VDD} {
  foreach box [[dict get $swires $net] getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    foreach shape [[dict get $swires $other] getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" &&
          [overlaps [$box xMin] [$box xMax] [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]] &&
          [overlaps [$box yMin] [$box yMax] [expr {[$shape yMin] - $spacing}] [expr {[$shape yMax] + $spacing}]]} {
        error "pdn: $net M6 at [lmap value [list [$box xMin] [$box yMin]] {expr {double($value) / $dbu}}] um is too close to $other"
      }
    }
  }
}
puts "pdn: [llength $removed] M6 strap pieces and [llength $piece_vias] vias replaced in the channel and the east strip by $added straps in line with column B's and $vias vias"

# Count the free M6 tracks at every gap mouth of column B
# A mouth is the top's side of a gap between two neighbouring engine straps: the vertical channel on
# the west, the east strip on the east. A track counts as free when no M6 shape of the top lies on it
# anywhere across that channel or strip.
set report [open $reports/3_pdn_corridor_mouths.rpt w]
puts $report [format "%-12s %-5s %10s %10s %6s %6s" engine side gap_low_um gap_high_um tracks free]
set lost 0
set m6 [[$block getTech] findLayer M6]
set m6_pitch [$m6 getPitch]
set m6_spacing [$m6 getSpacing]
set m6_half [expr {[$m6 getWidth] / 2}]
set top_m6 {}
foreach net {VDD VSS} {
  foreach box [[dict get $swires $net] getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      lappend top_m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bier_engine" || [[$inst getBBox] xMin] != $column_b} {
    continue
  }
  set box [$inst getBBox]
  foreach side {west east} region $regions {
    lassign $region left right
    for {set k 0} {$k < 50} {incr k} {
      set gap_low [expr {[$box yMin] + $first + $k * $strap_pitch + $strap_width}]
      set gap_high [expr {$gap_low + $strap_pitch - $strap_width}]
      set tracks 0
      set free 0
      for {set y [expr {$gap_low + $m6_spacing + $m6_half}]} {$y + $m6_half + $m6_spacing <= $gap_high} {incr y $m6_pitch} {
        incr tracks
        set blocked 0
        foreach shape $top_m6 {
          lassign $shape sx0 sy0 sx1 sy1
          if {[overlaps $sx0 $sx1 $left $right] && [overlaps $sy0 $sy1 [expr {$y - $m6_half - $m6_spacing}] [expr {$y + $m6_half + $m6_spacing}]]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          incr free
        }
      }
      puts $report [format "%-12s %-5s %10.3f %10.3f %6d %6d" [$inst getName] $side \
        [expr {double($gap_low) / $dbu}] [expr {double($gap_high) / $dbu}] $tracks $free]
      if {$free < $tracks} {
        incr lost
      }
    }
  }
}
close $report
if {$lost} {
  error "pdn: $lost gap mouths of column B's engines lose M6 tracks to the top's straps ($reports/3_pdn_corridor_mouths.rpt)"
}
puts "pdn: every gap mouth of column B's engines keeps all its M6 tracks ($reports/3_pdn_corridor_mouths.rpt)"

# Check every supply net
write_db $build/3_pdn.unchecked.odb
check_power_grid -net VDD
check_power_grid -net VSS
file rename -force $build/3_pdn.unchecked.odb $build/3_pdn.odb
