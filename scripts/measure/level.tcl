# Level database for the measurements

set level $::env(MEASURE_LEVEL)
set odb_file $::env(MEASURE_ODB)
set out_dir [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : "build/check_measure"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/bier_engine/bier_engine.lef"}]
set report $out_dir/${measure}_$level.txt
set failures 0
set lines {}
file mkdir $out_dir
set_thread_count 2

if {$level ni {bier_engine bier_fwd}} {
  error "measure: unknown level $level"
}

proc say {line} {
  puts $line
  lappend ::lines $line
}

proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

# Write the report and leave with the verdict
proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  say "$::measure $::level: $verdict"
  set handle [open $::report w]
  puts $handle [join $::lines \n]
  close $handle
  puts "measure: wrote $::report"
  exit [expr {$::failures ? 1 : 0}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc square_microns {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Load the kit's Liberty at one corner, with the SRAMs' typical view or the engine's own view
proc read_corner {corner} {
  set dir $::platform/lib/NLDM
  set upper [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty $dir/asap7sc7p5t_AO_${vt}_${upper}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_OA_${vt}_${upper}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${upper}_nldm_211120.lib.gz
    read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib
  }
  if {$::level eq "bier_engine"} {
    foreach master $::macro_masters {
      read_liberty $dir/$master.lib
    }
  } else {
    set view [engine_view $corner]
    if {![file exists $view]} {
      return -code error "no engine timing view $view"
    }
    read_liberty $view
  }
}

proc engine_view {corner} {
  set dir [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : [file dirname $::engine_lef]}]
  return $dir/bier_engine_$corner.lib
}

# Read the level's SDC with the tree built and clocks propagated
proc read_constraints {} {
  set sdc constraints/${::level}_func.sdc
  set ::clock_tree_built 1
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    return -code error "$sdc failed: $message"
  }
  if {[regexp -line {^.*WARNING STA-\d+.*(?:not found|no valid|matches nothing|empty).*$} $output miss]} {
    return -code error "$sdc names an object that the design lacks: $miss"
  }
  set_propagated_clock [all_clocks]
  say "constraints: $sdc, clocks propagated"
}

# Annotate parasitics: extracted on a routed database, estimated on a placed one
proc annotate_parasitics {} {
  source $::platform/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The extraction reaches the timer only through a SPEF.
    set spef $::out_dir/${::measure}_$::level.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    say "parasitics: extracted from the routed wires, read from $spef"
  } else {
    # Time clock nets on M5, where the tree runs, as the flow does.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    say "parasitics: placement estimates (no routed wires)"
  }
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
if {$level eq "bier_fwd"} {
  read_lef $engine_lef
}

# the database, or a FAIL that names it
say "measure: $level from $odb_file"
if {![file exists $odb_file]} {
  fail "no database $odb_file"
  finish
}
read_db $odb_file
if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level} {
  fail "$odb_file holds no block $level"
  finish
}
set block [ord::get_db_block]
