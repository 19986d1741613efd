# Engine abstract and timing views

source flow/engine/setup.tcl
set view $::env(VIEW)

# Abstract for the top: pins, supply pins and every routing layer blocked, except M6 in the
# corridors (corridors.tcl). The top routes over the engine on M7 anywhere and on M6 only between
# two of the engine's supply straps, never beside an engine signal wire (Worksop-BFR architecture,
# "Revision after the first full pass"). The first full pass opened M6 wherever the routed engine
# had no shape, which put top wires beside engine wires at minimum spacing. The placed engine (CI)
# gets the same corridors, since they follow from its straps alone. On the routed engine the
# abstract is written only if the engine's M6 blockages are the corridors and no engine M6 wire
# enters one.
source flow/engine/corridors.tcl
proc obs_layer_block {text layer} {
  # the lines of one layer's obstructions in a LEF macro's OBS section, and their place
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} {
    error "views: no OBS section in the abstract"
  }
  set start [string first "\n    LAYER $layer ;\n" $text $obs]
  if {$start < 0} {
    error "views: no $layer obstruction in the abstract"
  }
  set next [string first "\n    LAYER " $text [expr {$start + 1}]]
  set end [string first "\n  END" $text [expr {$start + 1}]]
  if {$end < 0} {
    error "views: the abstract's OBS section has no end"
  }
  if {$next < 0 || $next > $end} {
    set next $end
  }
  return [list $start $next]
}

if {$view eq "lef"} {
  set stage $::env(LEF_STAGE)
  if {$stage ni {3_pdn 6_final}} {
    error "views: no abstract from stage $stage"
  }
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corridors [corridor_rects $block]
  if {$stage eq "6_final"} {
    # the routed engine's M6 blockages must be the corridors
    set blocked {}
    foreach obs [$block getObstructions] {
      set box [$obs getBBox]
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $blocked] ne [lsort $corridors]} {
      error "views: the routed engine's M6 blockages ([llength $blocked]) are not its [llength $corridors] corridors"
    }
    # and no M6 shape of the engine may enter a corridor; the blockages themselves are taken out of
    # this session first, since the abstract writes them as obstructions too
    foreach obs [$block getObstructions] {
      if {[[[$obs getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obs
      }
    }
    write_abstract_lef -bloat_factor 0 $build_dir/$design.shapes.lef
    set handle [open $build_dir/$design.shapes.lef]
    set shapes [read $handle]
    close $handle
    file delete $build_dir/$design.shapes.lef
    lassign [obs_layer_block $shapes M6] shapes_start shapes_end
    set m6 [string range $shapes $shapes_start [expr {$shapes_end - 1}]]
    set count 0
    foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $m6] {
      incr count
      set low [expr {round(min($y1, $y2) * $dbu)}]
      set high [expr {round(max($y1, $y2) * $dbu)}]
      foreach rect $corridors {
        if {$high > [lindex $rect 1] && $low < [lindex $rect 3]} {
          error "views: an engine M6 shape at y $y1 to $y2 um lies in a corridor"
        }
      }
    }
    if {$count < 100} {
      error "views: only $count M6 shapes on the routed engine"
    }
    puts "views: none of the routed engine's $count M6 shapes enters a corridor"
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.blocked.lef
  set handle [open $build_dir/$design.blocked.lef]
  set lef [read $handle]
  close $handle
  file delete $build_dir/$design.blocked.lef
  # M6 obstructed everywhere but the corridors, across the die's full width
  set die [$block getDieArea]
  set m6 "\n    LAYER M6 ;"
  set low [$die yMin]
  foreach rect [lsort -integer -index 1 $corridors] {
    append m6 [format "\n      RECT %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns $low] \
      [microns [$die xMax]] [microns [lindex $rect 1]]]
    set low [lindex $rect 3]
  }
  append m6 [format "\n      RECT %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns $low] \
    [microns [$die xMax]] [microns [$die yMax]]]
  lassign [obs_layer_block $lef M6] start end
  set lef [string replace $lef $start [expr {$end - 1}] $m6]
  set handle [open $build_dir/$design.lef w]
  puts -nonewline $handle $lef
  close $handle
  puts "views: M6 open in [llength $corridors] corridors, gaps $::corridor_gaps"
  puts "views: wrote $build_dir/$design.lef from $stage"
  exit
}

# One corner a session. The clock port's driving cell would count into every arc (about 25 ps),
# so the view is written without it. The top drives the port itself.
set stage $::env(VIEW_STAGE)
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

if {$stage eq "6_final"} {
  # The routed engine: extracted wires and its own clock tree
  # Read the extracted wires back: extraction alone leaves the timer without them.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/${design}_$view.spef
  read_spef $build_dir/${design}_$view.spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
} elseif {$stage eq "6_grt"} {
  # The globally routed engine: its clock tree and wires estimated from the routes, close
  # enough for the top's placement and tree while detailed routing runs
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  # The placed engine has no clock tree yet: the clock port and each clock gate drive their
  # registers without buffers. Keep those nets ideal, as the placement timed them. The gates'
  # own delay into their unbuffered loads still shows as the view's clock tree path (about
  # 1.1 ns at SS), so the top must not balance against this view.
  read_constraints $::env(SDC_FUNC)
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_ideal_network [get_ports clk]
  set_ideal_network [get_pins -of_objects $gates -filter "direction == output"]
  estimate_parasitics -placement
}
# Free scan_en for its arc
# The func constraints hold it low. The top holds it too, except in its shift mode, which times it
# against this arc.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
puts "views: wrote $build_dir/${design}_$view.lib from $stage"
