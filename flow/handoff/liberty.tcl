# Hand-off timing view

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set_thread_count $::env(THREADS)

proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "liberty: missing or empty input $path"
  }
  return $path
}

# Read the kit's Liberty for the corner, the SRAMs' typical view at every corner
set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set upper [string toupper $corner]
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [need $dir/asap7sc7p5t_${group}_${vt}_${upper}_nldm_211120.lib.gz]
  }
  read_liberty [need $dir/asap7sc7p5t_INVBUF_${vt}_${upper}_nldm_220122.lib.gz]
  read_liberty [need $dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty [need $dir/$macro.lib]
}

# Read the engine's own view of this corner for the top's engine instances
# The engine's abstract came into the top's database at its floorplan, so its LEF is not read again.
if {[info exists ::env(ENGINE_LIB)]} {
  read_liberty [need $::env(ENGINE_LIB)]
}

# Read the routed database and its extracted wires
read_db [need $::env(ODB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "liberty: $::env(ODB) holds [$block getName], not $level"
}
set unlinked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [get_property [get_cells [$inst getName]] liberty_cell] eq "NULL"} {
    lappend unlinked [$inst getName]
  }
}
if {[llength $unlinked]} {
  error "liberty: no timing view for the blocks [lrange $unlinked 0 7]"
}
read_spef [need $::env(SPEF)]

# Stop on nets that the SPEF leaves out
# The clock tree's dummy loads (clkload*) drive no net, so the SPEF has nothing for them.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "liberty: cannot read the parasitic annotation report:\n$annotation"
}
set open 0
set missing {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq "" || $net eq "NULL"} {
    incr open
  } else {
    lappend missing $pin
  }
}
if {$open + [llength $missing] != $unannotated + $partial} {
  error "liberty: read [expr {$open + [llength $missing]}] of [expr {$unannotated + $partial}] unannotated drivers"
}
if {[llength $missing]} {
  error "liberty: [llength $missing] drivers without parasitics from $::env(SPEF), first [lrange $missing 0 4]"
}
puts "liberty: every driven net annotated from $::env(SPEF), $open outputs on no net"

# Drop the driving cell on the clock ports
# write_timing_model counts a clock port's driving cell into every arc (about 25 ps), and the
# integrator drives the clock ports itself, so they keep none.
set ::undriven {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni $clock_ports} {
      lappend ports $port
    } else {
      lappend ::undriven [get_name $port]
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# Read the functional constraints on the built clock tree
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {source [need $::env(SDC)]} message]
set output [utl::teeStringEnd]
if {$failed} {
  error "liberty: $::env(SDC) failed: $message"
}
set misses [regexp -all -inline -line {^.*WARNING STA-\d+.*(?:not found|no valid|matches nothing|empty).*$} $output]
if {[llength $misses]} {
  error "liberty: $::env(SDC) names objects that the design lacks:\n[join $misses \n]"
}
set_propagated_clock [all_clocks]
puts "liberty: read $::env(SDC), no driving cell on [lsort -unique $::undriven]"

# Write the view
file mkdir [file dirname $out]
write_timing_model -library_name ${level}_$corner -cell_name $level $out
puts "liberty: wrote $out from $::env(ODB) at $upper"
