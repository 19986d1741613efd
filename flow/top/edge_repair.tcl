# Forwarder top: route again the nets that the router left inside an engine (a trial, not a stage)
#
# The router's last rounds may leave a top wire inside an engine's obstruction, past the end of a
# pin on the engine's edge; it reports each such place as a short against the engine instance, and
# in the merged GDS the wire stands under 18 nm from the engine's own M2 or M3. This script takes
# every net that such a short names in a router report, removes its wires, routes it again from an
# incremental global route, and repeats while the count of such shorts falls.
#
# No make target runs it. Its one trial, on run T36's detailed route, was stopped in its first
# detailed-route round (runs/README.rst, "E21 again and T36"), so nothing shows yet that it mends
# the shorts.
#
# Run as: TOP_BUILD=... THREADS=... ENGINE_LEF=... ENGINE_LIB_SS=... ENGINE_LIB_FF=... SDC_FUNC=...
#   EDGE_IN_DB=... EDGE_IN_DRC=... EDGE_OUT_DB=... EDGE_REPORTS=... openroad -exit flow/top/edge_repair.tcl

source flow/top/setup.tcl
set in_db [expr {[info exists ::env(EDGE_IN_DB)] ? $::env(EDGE_IN_DB) : "$build/6_eco.odb"}]
set in_drc [expr {[info exists ::env(EDGE_IN_DRC)] ? $::env(EDGE_IN_DRC) : "$reports/6_eco_drc.rpt"}]
set out_db [expr {[info exists ::env(EDGE_OUT_DB)] ? $::env(EDGE_OUT_DB) : "$build/6_edge.odb"}]
set out_reports [expr {[info exists ::env(EDGE_REPORTS)] ? $::env(EDGE_REPORTS) : $reports}]
read_db $in_db
set block [ord::get_db_block]
source flow/eco_common.tcl
set eco_reports $out_reports
set engine_master [[ord::get_db] findMaster bier_engine]
proc eco_global_route {args} {
  $::engine_master setType CORE
  set failed [catch {global_route {*}$args -allow_congestion -congestion_iterations 3} message]
  $::engine_master setType BLOCK
  if {$failed} {
    error "edge: global route: $message"
  }
}

# the nets that a short against an engine names, from a router report
proc engine_short_nets {report} {
  if {![file exists $report]} {
    error "edge: no router report $report"
  }
  set text [exec cat $report]
  set nets {}
  set shorts 0
  foreach {- sources} [regexp -all -inline {violation type: Short\s+srcs: ([^\n]*)} $text] {
    if {![regexp {inst:u_engine_\d+} $sources]} {
      continue
    }
    incr shorts
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
  }
  return [list $shorts [lsort -unique $nets]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
lassign [engine_short_nets $in_drc] shorts nets
puts "edge: $shorts shorts against an engine in $in_drc, on [llength $nets] nets"
set report $in_drc
for {set round 1} {$round <= 3 && $shorts > 0} {incr round} {
  eco_global_route -start_incremental
  set destroyed 0
  foreach name $nets {
    # the report escapes brackets; the database's names carry them as written
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "edge: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  eco_global_route -end_incremental
  set violations [eco_detailed_route]
  set report $out_reports/6_eco_drc.rpt
  lassign [engine_short_nets $report] next_shorts next_nets
  puts "edge: round $round routed $destroyed nets again: $violations markers, $next_shorts shorts against an engine"
  if {$next_shorts >= $shorts} {
    set shorts $next_shorts
    break
  }
  set shorts $next_shorts
  set nets $next_nets
}
puts "edge: $shorts shorts against an engine left"
write_db $out_db
puts "edge: wrote $out_db"
