# Engine abstract and timing views

source flow/engine/setup.tcl
set view $::env(VIEW)

# abstract from the power grid's floorplan: pins, supply pins and every routing layer blocked
if {$view eq "lef"} {
  read_db $build_dir/3_pdn.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "views: wrote $build_dir/$design.lef"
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
