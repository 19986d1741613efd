# Flat timing across both levels
#
# sta scripts/flat_timing.tcl with MODE (func, shift, mbist), CORNER (SS or FF), ENGINE_OUT and
# TOP_OUT (the sign-off runs' out folders) and REPORT in the environment, and LEVEL=bier_engine for
# the engine alone. Each level's final
# netlist and extracted parasitics come from its own sign-off run; the engine's go on every copy.

set mode $::env(MODE)
set corner $::env(CORNER)
set engine_out $::env(ENGINE_OUT)
set top_out $::env(TOP_OUT)
set report $::env(REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
set copies {u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5 u_engine_6 u_engine_7}

proc need {path} {
  if {![file exists $path]} {
    puts "flat: missing $path"
    exit 1
  }
  return $path
}

# Find a level's parasitics for the corner
# The sign-off run names each SPEF by its corner, with the kit's flavour in it.
proc corner_spef {out corner} {
  set found [glob -nocomplain $out/parasitics/*$corner*.spef]
  if {[llength $found] != 1} {
    puts "flat: expected one $corner SPEF in $out/parasitics, found [llength $found]: $found"
    exit 1
  }
  return [lindex $found 0]
}

# Liberty of the corner: every flavour, and the SRAMs' typical view
set dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [need $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [need $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [need $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty [need $dir/$macro.lib]
}

# The engine alone: its final netlist, parasitics and constraints
# LEVEL=bier_engine times the engine by itself, for its scan_en report. SDC names other
# constraints than the level's own for the mode.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
set ::clock_tree_built 1
if {$level eq "bier_engine"} {
  read_verilog [need $engine_out/layout/final.v]
  link_design bier_engine
  read_spef [corner_spef $engine_out $corner]
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bier_engine_$mode.sdc"}]
  source [need $sdc]
  set copies {}
} else {
  # Both final netlists, linked at the top
  read_verilog [need $engine_out/layout/final.v]
  read_verilog [need $top_out/layout/final.v]
  link_design bier_fwd

  # Parasitics: the top's, then the engine's on each copy
  read_spef [corner_spef $top_out $corner]
  set engine_spef [corner_spef $engine_out $corner]
  foreach copy $copies {
    read_spef -path $copy $engine_spef
  }

  # The top's constraints for the mode, with the engine's SRAM derate
  # The SRAMs have only a typical view, and the engine's own constraints give them 10% where
  # the cells take 5%. The top's constraints do not name them.
  source [need [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bier_fwd_$mode.sdc"}]]
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# The engine's own exceptions, on each copy
# In func and mbist the engine's constraints take setup off the paths from its scan_in ports and to
# its scan_out ports: scan_en is low, so no flop takes its scan input, and the shift mode times
# those paths (constraints/bier_engine_func.sdc, bier_engine_mbist.sdc; the engine's sign-off run
# E10 passes its exceptions check on them). Its views carry no such
# arc, so the top's sign-off does not time them either. Without them here, T20's flat run read
# -241.2 ps on engine SI pins behind the previous engine's lockup latch, a half-cycle path.
if {$mode in {func mbist}} {
  foreach copy $copies {
    set_false_path -setup -through [get_pins $copy/scan_in*]
    set_false_path -setup -through [get_pins $copy/scan_out*]
  }
}

# Report setup at the slow corner and hold at the fast one
set type [expr {$corner eq "SS" ? "max" : "min"}]
set handle [open $report w]
set worst [sta::worst_slack_cmd $type]
set total [sta::total_negative_slack_cmd $type]
puts $handle [format "%s %s %s %s worst slack %.1f ps, TNS %.1f ps" $level $mode $corner \
  [expr {$type eq "max" ? "setup" : "hold"}] [expr {$worst * 1e12}] [expr {$total * 1e12}]]
close $handle
report_checks -path_delay $type -group_path_count 10 -format end >> $report
report_checks -path_delay $type -group_path_count 3 -digits 1 >> $report

# scan_en's fan-out, in the mode that times it
set scan_en_misses 0
if {$mode eq "shift"} {
  source scripts/scan_en_timing.tcl
  set scan_en_misses [report_scan_en $type $report]
}
puts [exec head -1 $report]
if {$mode eq "shift"} {
  puts [exec grep {^scan_en} $report]
}
if {$scan_en_misses} {
  exit 1
}
