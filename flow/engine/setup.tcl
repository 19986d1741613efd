# Engine session setup

set design bier_engine
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Liberty for the slow (setup) and fast (hold) corners, the SRAMs' typical view in both
proc corner_libs {corner} {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend libs $dir/$master.lib
  }
  return $libs
}

# Silence the kit's own notes: fast and slow views that differ in a few arcs, the SRAM views
# loaded for both corners, and arcs that start at output pins.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libs [string toupper $corners]] {
    read_liberty $lib
  }
}

# Keep to the platform's cell set, and to flops with a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* ICG* DHL* DLL*}

# Read an SDC and stop on any object that it names and the design lacks.
proc read_constraints {sdc} {
  puts "constraints: $sdc"
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^.*WARNING STA-\d+.*(?:not found|no valid|matches nothing|empty).*$} $output]
  if {[llength $misses]} {
    error "constraints: $sdc names objects that the design lacks:\n[join $misses \n]"
  }
}

# Stop on any unclocked register, unconstrained endpoint or missing port delay.
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set output [string trim [utl::teeStringEnd]]
  set handle [open $report w]
  puts $handle $output
  close $handle
  if {$output ne ""} {
    error "check_setup found gaps in the constraints, see $report"
  }
  puts "check_setup: clean"
}

# Every supply pin of every instance must be on VDD or VSS.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supply pins not on VDD or VSS: [llength $open], first [lrange $open 0 9]"
  }
  puts "supplies: every supply pin connected"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Flow-only hold margin on the input ports
# Run E4 read hold at FF 20 ps worse at sign-off than after the global-route repair on paths from
# the table ports: detailed routing lengthened some leaf clock wires by that much. Repair therefore
# sees every data input's earliest arrival 25 ps before the one that the SDC gives it (the port
# budgets' table of inputs, and scan_in's). Sign-off and the views read the SDC alone. scan_en is
# free in repair. Run E9, whose scan_in minimum had dropped from half a period to zero without
# this margin, missed hold by 16.7 ps after routing on those pins.
proc port_hold_margin {} {
  set count 0
  foreach {ports latest earliest} $::engine_input_budgets {
    set_input_delay {*}$::core -min [expr {$earliest - 25}] [get_ports $ports]
    incr count [llength [get_ports $ports]]
  }
  set_input_delay {*}$::core -min [expr {$::engine_scan_in_earliest - 25}] [get_ports {scan_in[*]}]
  incr count [llength [get_ports {scan_in[*]}]]
  puts "constraints: repair sees $count inputs 25 ps early for hold"
}

# Flow-only fanout limit for repair
# Run E5's sign-off read 0.3957 ns of slew (limit 0.32) on 70 loads of one BUFx6f that repair had
# given 108 AND2 gates along the west edge, 130 um of wire; its global-route estimate had passed
# with a 10% margin. Repair splits any net of more than 32 loads, so that no driver carries such a
# line alone. Sign-off and the views read the SDC alone, which sets no fanout limit.
proc repair_fanout_limit {} {
  set_max_fanout 32 [current_design]
  puts "constraints: repair splits nets of more than 32 loads"
}
