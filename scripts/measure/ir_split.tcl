# Static IR drop of one level, and the sum over both levels at the top

set measure ir_split
source scripts/measure/level.tcl

# The specification's supply at the slow corner, where the core clock is signed off
set corner ss
set supply 0.63
set limit_pct 3.0
set shares {bier_engine 0.5 bier_fwd 2.5}
if {[catch {read_corner $corner} message]} {
  fail $message
  finish
}

# The platform gives M8 and M9 no resistance, and the analysis stops without one (PSM-0021).
# These are the minimum-width figures of the platform's extraction rules (rcx_patterns.rules).
annotate_parasitics
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
if {[catch read_constraints message]} {
  fail $message
  finish
}

# Power of the level's own cells at this corner
# No workload activity is read: inputs toggle at the timer's default rate, so the cells'
# figure is an estimate. Sign-off's power check has the workload's. The timer lists internal,
# switching, leakage and total power for the design, then for its sequential, combinational,
# clock, macro and pad groups, and the macros' part is replaced below.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  fail "unexpected power list from the timer: $power"
  finish
}
set cells_mw [expr {1e3 * ([lindex $power 3] - [lindex $power 19])}]
say [format "corner %s at %.2f V, cells %.2f mW (default activity)" $corner $supply $cells_mw]

# Macro power
# The SRAMs take the specification's estimates. At the top, each engine takes the power that
# the engine's own run of this script found, which its timing view does not carry.
set macro_mw {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_256x32 1.5}
if {$level eq "bier_fwd"} {
  set engine_report $out_dir/ir_split_bier_engine.txt
  if {![file exists $engine_report]} {
    fail "no engine figures in $engine_report: run this script on the engine first"
    finish
  }
  set text [read [set handle [open $engine_report]]]
  close $handle
  if {![regexp -line {^engine power ([0-9.]+) mW} $text -> engine_mw] ||
      ![regexp -line {^engine drop VDD ([0-9.]+) mV} $text -> engine_vdd] ||
      ![regexp -line {^engine drop VSS ([0-9.]+) mV} $text -> engine_vss]} {
    fail "$engine_report gives no engine power or drop"
    finish
  }
  dict set macro_mw bier_engine $engine_mw
  say "engine figures from $engine_report"
}
set total_mw $cells_mw
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    fail "no power figure for [$inst getName], a $master"
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}]
  set total_mw [expr {$total_mw + [dict get $macro_mw $master]}]
  say [format "  %-24s %-16s %6.2f mW" [$inst getName] $master [dict get $macro_mw $master]]
}
say [format "level power %.2f mW" $total_mw]

# Analyze each rail fed at the level's own supply pins
# The engine is fed at its M6 pins and the top at its M9 pins, as sign-off feeds a level
# that gives no source points of its own.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops {}
foreach net {VDD VSS} {
  set voltages $out_dir/ir_${level}_$net.csv
  utl::teeStringBegin
  set failed [catch {analyze_power_grid -net $net -voltage_file $voltages} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    fail "analyze_power_grid -net $net: $message"
    finish
  }
  if {![regexp -line {^Worstcase IR drop:\s*([-0-9.eE+]+) V} $output -> drop]} {
    fail "no worst drop in the analysis of $net"
    finish
  }
  dict set drops $net [expr {1e3 * $drop}]
  say [format "%s worst drop %.2f mV, %.2f%% (share %.1f%%, judged by sign-off's ir check)" $net \
    [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] [dict get $shares $level]]
}

# The engine's figures for the top's run
# Its drop alone must already stay within the whole limit, whatever the top adds.
set limit_mv [expr {10.0 * $limit_pct * $supply}]
if {$level eq "bier_engine"} {
  say [format "limit: the engine's drop alone at most %.1f%% of %.2f V, %.2f mV a rail; the top's run adds its own" \
    $limit_pct $supply $limit_mv]
  dict for {net drop} $drops {
    if {$drop > $limit_mv} {
      fail [format "%s drop in the engine alone %.2f mV, over %.2f mV" $net $drop $limit_mv]
    }
  }
  say [format "engine power %.3f mW" $total_mw]
  say [format "engine drop VDD %.3f mV" [dict get $drops VDD]]
  say [format "engine drop VSS %.3f mV" [dict get $drops VSS]]
  finish
}

# The top's drop at the engines' supply pins
# Each engine pin node of the voltage file gives the top's grid voltage where the engine is fed.
say [format "limit: engine drop and the top's drop at the engine pins at most %.1f%% of %.2f V, %.2f mV a rail" \
  $limit_pct $supply $limit_mv]
foreach {net engine_mv} [list VDD $engine_vdd VSS $engine_vss] {
  set handle [open $out_dir/ir_${level}_$net.csv]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected voltage file header: $header"
    finish
  }
  set worst {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string match u_engine_* $inst]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? 1e3 * ($supply - $voltage) : 1e3 * $voltage}]
    if {![dict exists $worst $inst] || $drop > [dict get $worst $inst]} {
      dict set worst $inst $drop
    }
  }
  close $handle
  if {[dict size $worst] != 8} {
    fail "$net: [dict size $worst] engines in the voltage file, 8 placed in the plan"
    continue
  }
  set top_mv [tcl::mathfunc::max {*}[dict values $worst]]
  dict for {inst drop} $worst {
    say [format "  %s %-12s top's drop at its pins %.2f mV" $net $inst $drop]
  }
  set sum [expr {$top_mv + $engine_mv}]
  say [format "%s sum: top %.2f mV at the worst engine + engine %.2f mV = %.2f mV, %.2f%%" $net $top_mv $engine_mv \
    $sum [expr {0.1 * $sum / $supply}]]
  if {$sum > $limit_mv} {
    fail [format "%s drop over both levels %.2f mV, over %.2f mV" $net $sum $limit_mv]
  }
}

finish
