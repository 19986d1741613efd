# Engine abstract and timing views

source flow/engine/setup.tcl
set view $::env(VIEW)

# Abstract for the top: pins, supply pins and every routing layer blocked, except M6 on the routed
# engine. The engine's signals use about a sixth of M6 (run E7: 27,836 um of wire), and a wholly
# blocked M6 left the top no horizontal track across a column of engines, so that column A's
# replica buses and the broadcast crowded the channels between column B's engines (review finding
# DR-9; run T17's global route overflowed 17,373 times on M6 over column B). On the routed
# engine, M6 is obstructed only where the engine has shapes, each grown by one minimum spacing;
# M1 to M5 stay wholly blocked. The placed or floorplanned engine (CI) has no M6 wires to show,
# so its abstract blocks M6 as well.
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
  read_db $build_dir/$stage.odb
  if {$stage eq "3_pdn"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  } elseif {$stage eq "6_final"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.blocked.lef
    write_abstract_lef -bloat_factor 1 $build_dir/$design.shapes.lef
    set handle [open $build_dir/$design.blocked.lef]
    set blocked [read $handle]
    close $handle
    set handle [open $build_dir/$design.shapes.lef]
    set shapes [read $handle]
    close $handle
    lassign [obs_layer_block $blocked M6] blocked_start blocked_end
    lassign [obs_layer_block $shapes M6] shapes_start shapes_end
    set m6 [string range $shapes $shapes_start [expr {$shapes_end - 1}]]
    set rects [regexp -all {\n\s+RECT } $m6]
    if {$rects < 100} {
      error "views: only $rects M6 obstructions on the routed engine"
    }
    set lef [string replace $blocked $blocked_start [expr {$blocked_end - 1}] $m6]
    set handle [open $build_dir/$design.lef w]
    puts -nonewline $handle $lef
    close $handle
    file delete $build_dir/$design.blocked.lef $build_dir/$design.shapes.lef
    puts "views: M6 obstructed by $rects rectangles of the routed engine"
  } else {
    error "views: no abstract from stage $stage"
  }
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
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib
puts "views: wrote $build_dir/${design}_$view.lib from $stage"
