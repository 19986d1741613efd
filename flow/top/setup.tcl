# Forwarder top session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ENGINE_LEF)

# Liberty at SS for setup and FF for hold, the engine by its own views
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
  lappend libs $::env(ENGINE_LIB_[string toupper $corner])
  return $libs
}

# The kit's fast and slow views differ in a few arcs and units; those notes say nothing of the design.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Keep to the platform's cell set, and to flops with a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL* ICG* DHL* DLL*}

# Read an SDC, stopping on any object that it names and the design lacks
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
  # The engine's timing view gives its input pins no slew limit, so repair never looked at them:
  # after run T17's tree one inverter drove engine 4's hdr_valid 450 um (1,698 ps), and 560 engine
  # inputs were over 320 ps. The kit's cells hold their inputs to 320 ps, and sign-off's
  # electrical check holds every pin to the same, so the flow sets it on the whole design.
  uplevel #0 {set_max_transition 320 [current_design]}
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
