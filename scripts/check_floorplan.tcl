# Floorplan and scan check

# Holds a placed database to the plan: starting utilization, keep-outs, pin sides, macro
# orientation, channel widths, scan flops and chain lengths, and pin layers. Usage:
#   CHECK_LEVEL=bier_engine CHECK_ODB=build/bier_engine/3_gpl.odb openroad -exit -no_init scripts/check_floorplan.tcl
#   CHECK_LEVEL=bier_fwd CHECK_ODB=build/bier_fwd/6_final.odb ENGINE_DEF=build/bier_engine/6_final.def ...
# It lists every miss and exits non-zero on any, and on a database it cannot read.

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# read the database with the views it was made with
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
if {$level eq "bier_fwd"} {
  read_lef build/bier_engine/bier_engine.lef
}
if {![file exists $odb_file]} {
  error "check: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "check: $odb_file holds no block $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "check: %s, die %.3f x %.3f um" $level [microns [$die dx]] [microns [$die dy]]]

# starting utilization: cells and macros over the core, taps and fill aside
# The plan sets one for the partition only, so the top's is not checked.
if {$level eq "bier_engine"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / $core_um2}]
  if {$utilization < 51.0 || $utilization > 56.0} {
    fail [format "utilization %.1f%%, planned 53%% (51 to 56 allowed after the scan swap)" $utilization]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
} else {
  puts "skip utilization: the plan sets a starting utilization for the partition only"
}

# pin sides, by the plan's prefixes
proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
if {$level eq "bier_engine"} {
  # The broadcast, BIST, scan and reset inputs on the south edge and the scan, BIST and status
  # outputs on the north edge, on M5 (review finding R3-1)
  set sides {
    hdr_credit west hdr_* west tbl_* south bist_fail* north bist_* south scan_in* south scan_en south
    clk west rst_n south rep_* east stat_* north scan_out* north
  }
  set signal_layers {M4 M5 M6}
} else {
  set sides {
    hdr_* west rep_* east p* south scan_* south clk south rst_n south
  }
  set signal_layers {M4 M5 M6 M7}
}
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  incr checked
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set got [side_of $box]
      set layer [[$box getTechLayer] getName]
      if {$want eq "" || $got ne $want || $layer ni $signal_layers} {
        if {$wrong < 10} {
          puts "  pin $name on $got $layer, planned [expr {$want eq {} ? {no side} : $want}] on $signal_layers"
        }
        incr wrong
      }
    }
  }
}
if {$checked == 0} {
  fail "no signal pins placed"
} elseif {$wrong} {
  fail "$wrong pin shapes off their planned side or layer"
} else {
  pass "$checked signal pins on their planned sides and layers"
}

# supply pins only on the level's top supply layer
set supply_layer [expr {$level eq "bier_engine" ? "M6" : "M9"}]
set supply_pins 0
set supply_wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        incr supply_wrong
      }
    }
  }
}
if {$supply_pins == 0 || $supply_wrong} {
  fail "$supply_wrong of $supply_pins supply pin shapes off $supply_layer"
} else {
  pass "$supply_pins supply pin shapes on $supply_layer"
}

# macros: orientation, and a keep-out with no row inside it
if {$level eq "bier_engine"} {
  set orientations {u_mask_low.u_macro R180 u_map.u_macro R180 u_mask_high.u_macro MX u_port.u_macro MX}
  set halo_um 0.5
} else {
  set orientations {u_engine_0 R0 u_engine_1 R0 u_engine_2 R0 u_engine_3 R0
    u_engine_4 {R0 MX} u_engine_5 {R0 MX} u_engine_6 {R0 MX} u_engine_7 {R0 MX}}
  set halo_um 0.0
}
foreach {name allowed} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name not found"
    continue
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name is [$inst getOrient], planned $allowed"
  } else {
    pass "macro $name is [$inst getOrient]"
  }
  set box [$inst getBBox]
  set halo [expr {round($halo_um * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}

# the engine's M6 corridors: the planned set, symmetric and out of the BitString band, and any M6
# blockage in the database over exactly those gaps
if {$level eq "bier_engine"} {
  source flow/engine/corridors.tcl
  set straps [m6_straps $block]
  set blocked {}
  foreach obs [$block getObstructions] {
    set box [$obs getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    set gap -1
    for {set k 0} {$k < [llength $straps] - 1} {incr k} {
      if {[$box yMin] == [lindex $straps $k 1] && [$box yMax] == [lindex $straps [expr {$k + 1}] 0]} {
        set gap $k
      }
    }
    if {$gap < 0} {
      fail [format "M6 blockage at %.3f to %.3f um is not one whole gap between straps" [microns [$box yMin]] [microns [$box yMax]]]
    } else {
      lappend blocked $gap
    }
  }
  set gaps [expr {[llength $blocked] ? [lsort -integer $blocked] : $::corridor_gaps}]
  if {[llength $blocked] && $gaps ne [lsort -integer $::corridor_gaps]} {
    fail "M6 blockages over gaps $gaps, planned corridors $::corridor_gaps"
  }
  if {[catch {corridor_rects $block $gaps} message]} {
    fail $message
  } else {
    pass "[llength $gaps] M6 corridors at gaps $gaps, symmetric and out of the BitString band"
  }
}

# the top: engine columns and channels of at most 12 um
if {$level eq "bier_fwd"} {
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bier_engine"} {
      lappend engines $inst
    }
  }
  if {[llength $engines] != 8} {
    fail "[llength $engines] engines placed, planned 8"
  }
  set aspect [expr {double([$die dy]) / [$die dx]}]
  if {$aspect < 1.7 || $aspect > 2.5} {
    fail [format "die aspect %.2f, planned about 2" $aspect]
  } else {
    pass [format "die aspect %.2f" $aspect]
  }
  foreach a $engines {
    set abox [$a getBBox]
    foreach b $engines {
      if {$a eq $b} {
        continue
      }
      set bbox [$b getBBox]
      set overlap_y [expr {[$abox yMin] < [$bbox yMax] && [$bbox yMin] < [$abox yMax]}]
      set overlap_x [expr {[$abox xMin] < [$bbox xMax] && [$bbox xMin] < [$abox xMax]}]
      if {$overlap_y && [$bbox xMin] >= [$abox xMax]} {
        set gap [microns [expr {[$bbox xMin] - [$abox xMax]}]]
      } elseif {$overlap_x && [$bbox yMin] >= [$abox yMax]} {
        set gap [microns [expr {[$bbox yMin] - [$abox yMax]}]]
      } else {
        continue
      }
      if {$gap > 12.001 && $gap < 30.0} {
        fail [format "channel of %.3f um between %s and %s, at most 12 planned" $gap [$a getName] [$b getName]]
      }
    }
  }
}

# scan: every flop has a scan twin, and the chains stay under 800 flops
set chains 72
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flops without a scan twin"
}
set segment [expr {($flops + $chains - 1) / $chains}]
if {$level eq "bier_engine"} {
  # an engine segment leaves at least 120 flops of each chain for the top's segment
  if {$segment > 85} {
    fail "engine segments of $segment flops; eight of them and the top's exceed 800"
  } else {
    pass "$flops scan flops, engine segments of $segment, [expr {8 * $segment}] flops of each chain"
  }
} else {
  # the engine's segment from its final DEF, which ENGINE_DEF names
  if {![info exists ::env(ENGINE_DEF)] || ![file exists $::env(ENGINE_DEF)]} {
    error "check: no engine DEF for the chain length (ENGINE_DEF)"
  }
  set handle [open $::env(ENGINE_DEF)]
  set engine_flops [regexp -all -line {^\s*-\s+\S+\s+SDFH\S*} [read $handle]]
  close $handle
  if {$engine_flops == 0} {
    error "check: no scan flops in $::env(ENGINE_DEF)"
  }
  set engine_segment [expr {($engine_flops + $chains - 1) / $chains}]
  set length [expr {8 * $engine_segment + $segment}]
  if {$length > 800} {
    fail "chains of $length flops (engine segments of $engine_segment), at most 800"
  } else {
    pass "$flops scan flops, top segments of $segment, engine segments of $engine_segment, chains of $length flops"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
