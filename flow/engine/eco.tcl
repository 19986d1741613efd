# Engine timing ECO on the routed database

source flow/engine/setup.tcl
read_db $build_dir/6_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

# Time the extracted wires, one read for each corner
# The routed wires decide the last misses, so the ECO reads them back. Its figures equal
# sign-off's on run E6 (-18.2 ps setup, -0.8 ps hold). Extraction drops the router's patches from
# the database, which then lacked nine M2 shapes in the GDS (run E7), so it runs in a session of
# its own (ECO_STEP=extract) and this one only reads its SPEF.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  exit
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
proc setup_slack {} {
  return [expr {[sta::worst_slack_scene ss max] * 1e12}]
}
proc hold_slack {} {
  return [expr {[sta::worst_slack_scene ff min] * 1e12}]
}
puts [format "eco: routed %.1f ps setup at SS, %.1f ps hold at FF" [setup_slack] [hold_slack]]

# Swap threshold voltages only
# Cells of one size share their footprint and pins across LVT, RVT and SLVT, so a swap needs no
# new placement or routing. Repair that adds or resizes cells needs a new route, and a new route
# of this block moved its clock wires and left new misses each time (runs E4 and E6).
proc flavor {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt
  return [expr {[info exists vt] ? $vt : ""}]
}
proc swap {inst vt} {
  set name [[$inst getMaster] getName]
  regsub {_(L|R|SL)$} $name "_$vt" target
  if {$target eq $name} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
  return 1
}
proc path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Speed up every cell on a path short of setup
set swapped 0
for {set round 0} {$round < 4 && [setup_slack] < 0} {incr round} {
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 200 \
      -endpoint_path_count 1] {
    foreach inst [path_insts $path] {
      if {[flavor $inst] ne "SL"} {
        incr swapped [swap $inst SL]
      }
    }
  }
}
puts [format "eco: %d cells to SLVT, %.1f ps setup at SS" $swapped [setup_slack]]

# Mend hold by the flavor of the launching cell
# The launching cells are gathered first: a path held across a swap can point at freed timing
# data, and the run crashed when paths were read after a swap. Each cell is tried in RVT and then
# LVT, and a swap stands only if the worst hold slack improves and setup stays met.
set launchers {}
foreach path [find_timing_paths -path_delay min -corner ff -slack_max 0 -group_path_count 50 \
    -endpoint_path_count 1] {
  set inst [lindex [path_insts $path] 0]
  if {$inst ne "" && $inst ni $launchers} {
    lappend launchers $inst
  }
}
set slowed 0
foreach inst $launchers {
  foreach vt {R L} {
    set was [flavor $inst]
    if {$was eq "" || $was eq $vt || [hold_slack] >= 0} {
      continue
    }
    set hold_before [hold_slack]
    set setup_before [setup_slack]
    swap $inst $vt
    if {[hold_slack] <= $hold_before || [setup_slack] < min(0.0, $setup_before)} {
      swap $inst $was
    } else {
      incr slowed
    }
  }
}
puts [format "eco: %d launching cells changed flavor for hold, %.1f ps hold at FF" $slowed [hold_slack]]

# Strengthen the drivers of pins over the slew limit
set strengthened 0
utl::teeStringBegin
report_check_types -max_slew -violators -corner ss
set slew_report [utl::teeStringEnd]
foreach {- pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-?\d} $slew_report] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && [flavor $inst] ne "SL"} {
      incr strengthened [swap $inst SL]
    }
  }
}
puts "eco: $strengthened slew drivers to SLVT"

puts [format "eco: after the ECO %.1f ps setup at SS, %.1f ps hold at FF" [setup_slack] [hold_slack]]
report_check_types -max_slew -max_capacitance -violators -corner ss > $reports_dir/6_eco_electrical.rpt
write_db $build_dir/6_eco.odb
puts "eco: wrote $build_dir/6_eco.odb"
