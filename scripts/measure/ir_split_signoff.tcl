# Static IR drop over both levels, from sign-off's own analyses

set engine_dir [expr {[info exists ::env(MEASURE_ENGINE_IR)] ? $::env(MEASURE_ENGINE_IR) : "build/signoff/bier_engine/ir"}]
set top_dir [expr {[info exists ::env(MEASURE_TOP_IR)] ? $::env(MEASURE_TOP_IR) : "build/signoff/bier_fwd/ir"}]
set out_dir [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : "build/check_measure"}]
set report $out_dir/ir_split_signoff.txt
set limit_pct 3.0
set failures 0
set lines {}
file mkdir $out_dir

proc say {line} {
  puts $line
  lappend ::lines $line
}

proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

proc finish {} {
  say "ir_split_signoff: [expr {$::failures ? "FAIL" : "PASS"}]"
  set handle [open $::report w]
  puts $handle [join $::lines \n]
  close $handle
  puts "measure: wrote $::report"
  exit [expr {$::failures ? 1 : 0}]
}

# Read the supply and each node's drop from one analysis of one rail
# The log gives the supply, and the voltage file every instance pin with its voltage. The drop of a
# VDD node is the supply less its voltage, and of a VSS node its voltage.
proc read_analysis {dir net} {
  set log $dir/$net.log
  set voltages $dir/$net.voltage.csv
  foreach file [list $log $voltages] {
    if {![file exists $file]} {
      return -code error "no $file"
    }
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Supply voltage\s*:\s*([-0-9.eE+]+) V} $text -> supply]} {
    return -code error "$log gives no supply voltage"
  }
  set supply [expr {$net eq "VDD" ? $supply : [vdd_supply $dir]}]
  set handle [open $voltages]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $handle
    return -code error "$voltages has an unexpected header: $header"
  }
  set drops {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
      close $handle
      return -code error "$voltages: unparsed line: $line"
    }
    lappend drops [lindex $fields 0] [expr {1e3 * ($net eq "VDD" ? $supply - $voltage : $voltage)}]
  }
  close $handle
  if {![llength $drops]} {
    return -code error "$voltages holds no node"
  }
  return [list $supply $drops]
}

# The VSS analysis reports a supply of zero, so the percentage takes VDD's.
proc vdd_supply {dir} {
  set handle [open $dir/VDD.log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Supply voltage\s*:\s*([-0-9.eE+]+) V} $text -> supply]} {
    return -code error "$dir/VDD.log gives no supply voltage"
  }
  return $supply
}

say "engine analyses in $engine_dir, top analyses in $top_dir"
foreach net {VDD VSS} {
  if {[catch {read_analysis $engine_dir $net} engine]} {
    fail $engine
    continue
  }
  if {[catch {read_analysis $top_dir $net} top]} {
    fail $top
    continue
  }
  lassign $engine supply engine_drops
  lassign $top top_supply top_drops
  if {$supply != $top_supply} {
    fail "$net: the engine was analyzed at $supply V and the top at $top_supply V"
    continue
  }

  # Worst drop anywhere in the engine
  set engine_mv 0.0
  foreach {inst drop} $engine_drops {
    set engine_mv [expr {max($engine_mv, $drop)}]
  }

  # Worst drop of the top's grid at each engine's supply pins
  set worst {}
  foreach {inst drop} $top_drops {
    if {[string match u_engine_* $inst] && (![dict exists $worst $inst] || $drop > [dict get $worst $inst])} {
      dict set worst $inst $drop
    }
  }
  if {[dict size $worst] != 8} {
    fail "$net: [dict size $worst] engines in the top's voltage file, 8 placed in the plan"
    continue
  }
  foreach inst [lsort [dict keys $worst]] {
    say [format "  %s %-12s top's drop at its pins %.2f mV" $net $inst [dict get $worst $inst]]
  }
  set top_mv [tcl::mathfunc::max {*}[dict values $worst]]
  set limit_mv [expr {10.0 * $limit_pct * $supply}]
  set sum [expr {$top_mv + $engine_mv}]
  say [format "%s at %.3f V: top %.2f mV at the worst engine + engine %.2f mV = %.2f mV, %.2f%% (limit %.1f%%, %.2f mV)" \
    $net $supply $top_mv $engine_mv $sum [expr {0.1 * $sum / $supply}] $limit_pct $limit_mv]
  if {$sum > $limit_mv} {
    fail [format "%s drop over both levels %.2f mV, over %.2f mV" $net $sum $limit_mv]
  }
}

finish
