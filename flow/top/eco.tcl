# Forwarder top timing ECO on the routed database
#
# The top's last misses are fixed here, as the engine's are in its own ECO:
# extracted wires, flavor swaps for setup, buffers for hold and for nets over the slew limit, and
# only the changed nets routed again. The engines stay as they are; their views time them.

source flow/top/setup.tcl
read_db $build/6_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
source flow/eco_common.tcl
set eco_reports $reports
file delete $reports/6_eco_drc.rpt

# Extraction runs in a session of its own (ECO_STEP=extract), since it drops the router's patches
# from the database (run E7 lost nine M2 shapes in the GDS that way); this session reads its SPEF.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_eco.spef
  exit
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_eco.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
proc eco_setup_slack {} {
  return [expr {[sta::worst_slack_scene ss max] * 1e12}]
}
proc eco_hold_slack {} {
  return [expr {[sta::worst_slack_scene ff min] * 1e12}]
}
# The global router blocks every layer over a BLOCK master, M7 too; the engine's abstract blocks
# only M1 to M6 and the corridors' complement, so the master is typed CORE while the router works
# (as in the global route stage).
set engine_master [[ord::get_db] findMaster bier_engine]
# Each call runs three rip-up rounds and leaves any congestion that is left to the detailed router.
# The command resets both settings at every call, the incremental ones too: with its default of 50
# rounds and no congestion allowed, the incremental route after T30c's ECO was still in its maze
# rounds after 30 minutes.
proc eco_global_route {args} {
  $::engine_master setType CORE
  set failed [catch {global_route {*}$args -allow_congestion -congestion_iterations 3} message]
  $::engine_master setType BLOCK
  if {$failed} {
    error "eco: global route: $message"
  }
}
puts [format "eco: routed %.1f ps setup at SS, %.1f ps hold at FF" [eco_setup_slack] [eco_hold_slack]]

# Setup: every cell on a failing path to SLVT
puts [format "eco: %d cells to SLVT, %.1f ps setup at SS" [eco_setup_swaps] [eco_setup_slack]]

# Slew and hold need new cells, and so a route of the nets that they touch
set touched {}
set added {}
set_max_transition 310 [current_design]
set slew_misses [eco_slew_nets]
set hold_target 5.0
if {[llength $slew_misses] || [eco_hold_slack] < $hold_target} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  eco_global_route -start_incremental
  set index 0
  foreach name $slew_misses {
    set inst [eco_split_net $name $index touched]
    if {$inst ne ""} {
      lappend added $inst
      incr index
    }
  }
  # Six rounds: in run T32 the routed top read -31.9 ps at FF (T31: -15.3 ps), and three rounds
  # capped at 1,000 endpoints each (1,000, 1,000 and 291 buffers) stopped at -18.0 ps, which sign-off
  # read as -11.1 ps on 16 endpoints behind the engines' replica outputs.
  # No buffer goes where less than 60 ps of setup is left. In T34 two buffers each on the
  # read selects behind rep_ready[6] (104 ps at SS) and on the APB read crossing turned those hold
  # misses into sign-off's setup misses of -67.2 and -13.3 ps; one buffer took 29 to 54 ps at SS.
  lappend added {*}[eco_hold_buffers $hold_target BUFx2_ASAP7_75t_R touched 6 60.0]
  # No padding at the top: with it, the legalizer crashed in its padding check while it placed the
  # port boxes' groups (a segmentation fault in the top's first ECO trial, on run T25's route).
  if {[llength $added]} {
    eco_legalize $added 0
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_global_route -end_incremental
  # On a route that the detailed route stage capped (open overflow at global route), the router's
  # rounds here go over the whole die again, so they take at least the stage's five. The first two
  # take about half an hour at 14 threads and the later ones 2 to 25 minutes each, and they still
  # take markers off late: T37's ECO left 732 after round 12 and 420 after round 22. Most of what is
  # left are shorts against an engine's obstruction at the channel's edges, which become gaps under
  # 18 nm in the GDS (make check-metal-gaps): 12 after 13 rounds (T36), 4 after 25 (T37). The rounds
  # are capped at 25, which makes this stage about four hours long.
  if {![regexp -line {^open overflow (\d+)} [exec cat $reports/5_grt.rpt] -> open_overflow]} {
    error "eco: no open overflow figure in $reports/5_grt.rpt"
  }
  if {$open_overflow > 0} {
    set violations [eco_detailed_route -droute_end_iter 24]
  } else {
    set violations [eco_detailed_route]
  }
  puts "eco: [llength $added] cells added, [llength [lsort -unique $touched]] nets routed again, $violations routing markers"
} else {
  # nothing routed again: the detailed route's markers stand (the router writes no report without any)
  if {[file exists $reports/6_route_drc.rpt]} {
    file copy -force $reports/6_route_drc.rpt $reports/6_eco_drc.rpt
  } else {
    close [open $reports/6_eco_drc.rpt w]
  }
  puts "eco: no cell added; the detailed route's markers stand"
}

puts [format "eco: after the ECO %.1f ps setup at SS, %.1f ps hold at FF (the changed nets' wires not extracted)" \
  [eco_setup_slack] [eco_hold_slack]]
report_check_types -max_slew -max_capacitance -violators -corner ss > $reports/6_eco_electrical.rpt
write_db $build/6_eco.odb
puts "eco: wrote $build/6_eco.odb"
