# Engine port budgets at the placed top

set report $::env(REPORT)
set odb_file $::env(TOP_ODB)
set budget_sdc [expr {[info exists ::env(PORT_BUDGET_SDC)] ? $::env(PORT_BUDGET_SDC) : "constraints/bier_engine_ports.sdc"}]
set lines {}
set failures 0
file mkdir [file dirname $report]

proc say {line} {
  puts $line
  lappend ::lines $line
}

proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

# Write the report and leave with the verdict
proc finish {} {
  say "PORT BUDGETS [expr {$::failures ? "FAIL" : "PASS"}]"
  set handle [open $::report w]
  puts $handle [join $::lines \n]
  close $handle
  puts "port budgets: wrote $::report"
  exit [expr {$::failures ? 1 : 0}]
}

say "port budgets: $odb_file against $budget_sdc"
foreach file [list $odb_file $budget_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
    finish
  }
}

# Load the placed top with the engine's views
if {[catch {source flow/top/setup.tcl} message]} {
  fail "setup: $message"
  finish
}
say "engine views: $::env(ENGINE_LEF), $::env(ENGINE_LIB_SS), $::env(ENGINE_LIB_FF)"
if {[catch {read_db $odb_file} message]} {
  fail "read_db: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "bier_fwd"} {
  fail "$odb_file holds no block bier_fwd"
  finish
}
if {[catch {read_constraints $::env(SDC_FUNC)} message]} {
  fail $message
  finish
}
source $platform/setRC.tcl
estimate_parasitics -placement
say "constraints: $::env(SDC_FUNC), parasitics estimated from the placement"

# Time the scan ports as well
# The func SDC holds scan_en low, which leaves its pins at the engines with no arrival. The case
# is lifted, as the placer does for repair, so that the net from the scan_en port is timed.
unset_case_analysis [get_ports scan_en]

# Take the setup uncertainty off
# The engine's own SDC counts it on the engine's side of every port path. Its value is kept for
# the engine's limits below.
set handle [open $::env(SDC_FUNC)]
set text [read $handle]
close $handle
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) .*\mclk\M} $text -> uncertainty]} {
  fail "$::env(SDC_FUNC) sets no setup uncertainty on clk"
  finish
}
set_clock_uncertainty -setup 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
say [format "clk period %.1f ps, clocks ideal (no tree before CTS), the func SDC's derates kept, its setup uncertainty (%s ps) off" $period $uncertainty]
say "scan_en: case analysis lifted, timed from the scan_en port's own input delay"

# Evaluate the budget SDC with stubs that record each port delay
# Every command that the SDC may use is stubbed, and any other is an error, so that a new kind of
# line fails the check rather than being passed over.
set delays {}
proc record_delay {kind args} {
  set sides {}
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[string is double -strict $word]} {
      lappend words $word
    } elseif {$word eq "-clock"} {
      incr index
      if {[lindex $args $index] ne "clk"} {
        error "set_${kind}_delay $args is not on clk"
      }
    } elseif {$word eq "-reference_pin"} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word]} {
      error "set_${kind}_delay option $word is not understood"
    } else {
      lappend words $word
    }
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "set_${kind}_delay $args gives no delay and port list"
  }
  lassign $words delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    lappend ::delays [list $kind $side $delay $ports]
  }
}
proc clock_period {object property} {
  if {$object ne "clk" || $property ne "period"} {
    error "get_property $object $property is not stubbed"
  }
  return $::period
}
proc read_budgets {sdc} {
  set child [interp create]
  $child eval {
    proc set_timing_derate {args} {}
    proc set_driving_cell {args} {}
    proc set_load {args} {}
    proc get_lib_cells {args} { return $args }
    proc all_inputs {} { return inputs }
    proc all_outputs {} { return outputs }
    proc get_clocks {name} { return $name }
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc source {file} {
      if {$file ne "/opt/signoff/sdc.tcl"} {
        error "source $file is not stubbed"
      }
    }
  }
  $child alias set_input_delay record_delay input
  $child alias set_output_delay record_delay output
  $child alias get_property clock_period
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set failed [catch {$child eval $text} message]
  set figures {}
  foreach name {launch capture wire_per_um far_um east_um west_in east_in east_out far_out scan_in_max half_period} {
    if {[$child eval [list info exists $name]]} {
      lappend figures "$name [$child eval [list set $name]]"
    }
  }
  interp delete $child
  if {$failed} {
    error "$sdc: $message"
  }
  return $figures
}
if {[catch {read_budgets $budget_sdc} figures]} {
  fail $figures
  finish
}
say "budget figures: [join $figures {, }]"
say "port delays read: [llength $delays]"

# Note each view's clock tree path
# With ideal clocks the timer counts an engine's launch and its setup and hold captures from the
# clk pin less the view's clock tree path. Its FF path reports show the SS view's figures, so an
# arrival that an engine launches (a scan link) comes out early at FF by the difference.
set tree_paths {}
foreach corner {ss ff} {
  set view $::env(ENGINE_LIB_[string toupper $corner])
  set handle [open $view]
  set text [read $handle]
  close $handle
  set figures {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {[regexp $pattern $text -> rise fall]} {
      lappend figures [format "%s %.1f rise, %.1f fall" $side $rise $fall]
      dict set tree_paths $corner $side [list $rise $fall]
    }
  }
  say "engine clock tree path, $corner view: [expr {[llength $figures] ? [join $figures {; }] : {none found}}]"
}

# The last delay that names a port is the one in force
proc budget {kind side name} {
  foreach entry [lreverse $::delays] {
    lassign $entry entry_kind entry_side delay patterns
    if {$entry_kind ne $kind || $entry_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        return $delay
      }
    }
  }
  return ""
}

# Latest or earliest clk arrival at a pin, or the least required time, in ps
# Arrivals launched by another clock (pclk reaches the scan_en pins) are noted and left out.
set other_clocks {}
set unparsed_tags 0
proc pin_time {pin corner side what} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) } [$path tag] -> tag_corner clock]} {
        incr ::unparsed_tags
        continue
      }
      if {$tag_corner ne $corner} {
        continue
      }
      if {$clock ne "clk"} {
        dict set ::other_clocks [get_full_name $pin] $clock
        continue
      }
      set time [$path $what]
      if {abs($time) < 1e-3} {
        lappend times [expr {$time * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  if {$what eq "required" || $side eq "min"} {
    return [tcl::mathfunc::min {*}$times]
  }
  return [tcl::mathfunc::max {*}$times]
}

# Engine inputs that an output reaches through buffers and inverters alone, or nothing if it
# reaches anything else
proc engine_loads {iterm} {
  set loads {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return {}
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend loads "[$inst getName]/[[$load getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        return {}
      }
    }
  }
  return $loads
}

# Port groups
# Every signal pin of the engine but clk belongs to exactly one group.
set groups {
  {hdr_in      input  {hdr_valid hdr_data[*] hdr_hash[*]}}
  {hdr_credit  output {hdr_credit}}
  {rep_out     output {rep_valid rep_data[*]}}
  {rep_ready   input  {rep_ready}}
  {tbl_in      input  {tbl_*}}
  {bist_in     input  {bist_*}}
  {bist_fail   output {bist_fail[*]}}
  {stat_out    output {stat_*}}
  {rst_n       input  {rst_n}}
  {scan_en     input  {scan_en}}
  {scan_in     input  {scan_in[*]}}
  {scan_out    output {scan_out[*]}}
}
proc group_of {name direction} {
  foreach group $::groups {
    lassign $group group_name group_direction patterns
    if {$group_direction ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        return $group_name
      }
    }
  }
  return ""
}

# Measure every engine pin
sta::find_requireds
set late {}
set early {}
set counts {}
set links 0
for {set engine 0} {$engine < 8} {incr engine} {
  set name u_engine_$engine
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "bier_engine"} {
    fail "no engine instance $name"
    continue
  }
  puts "port budgets: measuring $name"
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin_name eq "clk"} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    set group [group_of $pin_name $direction]
    if {$group eq ""} {
      fail "$name/$pin_name ($direction) is in no port group"
      continue
    }
    dict incr counts $group
    set pin [sta::find_pin $name/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "$name/$pin_name is unknown to the timer"
      continue
    }
    set budget_max [budget $direction max $pin_name]
    if {$budget_max eq ""} {
      fail "$name/$pin_name has no max $direction delay in $::budget_sdc"
      continue
    }

    # Input: the latest arrival, and the earliest at FF
    if {$direction eq "input"} {
      set measured [pin_time $pin ss max arrival]
      if {$measured eq ""} {
        fail "$name/$pin_name has no clk arrival at SS"
        continue
      }
      set limit [pin_time $pin ss max required]
      if {$limit ne ""} {
        set limit [expr {$limit - $uncertainty}]
      }
      dict lappend late $group [list [expr {$budget_max - $measured}] $engine $pin_name $measured $budget_max $limit]
      set budget_min [budget input min $pin_name]
      set measured_min [pin_time $pin ff min arrival]
      if {$budget_min eq ""} {
        fail "$name/$pin_name has no min input delay in $::budget_sdc"
      } elseif {$measured_min eq ""} {
        fail "$name/$pin_name has no clk arrival at FF"
      } else {
        dict lappend early $group [list [expr {$measured_min - $budget_min}] $engine $pin_name $measured_min $budget_min]
      }
      continue
    }

    # Output: the period less the required time, or the wire to the next engine
    # A chain link from one engine's scan_out to the next engine's scan_in has no setup check in
    # the func views, so its share is the delay from pin to pin, and the next engine's scan_in
    # budget covers its launch.
    set required [pin_time $pin ss max required]
    set limit ""
    if {$required ne ""} {
      set measured [expr {$period - $required}]
      set launch [pin_time $pin ss max arrival]
      if {$launch ne ""} {
        set limit [expr {$period - $uncertainty - $launch}]
      }
    } else {
      set loads [engine_loads $iterm]
      set start [pin_time $pin ss max arrival]
      set ends [lmap load $loads {pin_time [sta::find_pin $load] ss max arrival}]
      if {![llength $loads] || $start eq "" || "" in $ends} {
        fail "$name/$pin_name has no required time at SS and reaches no engine through buffers alone"
        continue
      }
      set measured [expr {[tcl::mathfunc::max {*}$ends] - $start}]
      incr links
    }
    dict lappend late $group [list [expr {$budget_max - $measured}] $engine $pin_name $measured $budget_max $limit]
  }
}
if {[dict size $other_clocks]} {
  set names [lsort -unique [lmap pin [dict keys $other_clocks] {regsub {^u_engine_\d+/} $pin ""}]]
  say "[dict size $other_clocks] pins also have arrivals from [lsort -unique [dict values $other_clocks]], left out: [join $names {, }]"
}
if {$unparsed_tags} {
  fail "$unparsed_tags path tags at the engine pins were not understood"
}
if {$links} {
  say "$links outputs timed as links to the next engine's input (no setup check there)"
}

# Tables of the worst pin of each group
# The SS table adds the engine's limit: the largest budget that the engine's views leave every pin
# of the group after the setup uncertainty. The scan ports have none: the engine holds scan_en in
# every mode and times the chain ports' setup in the shift mode only.
proc table {title data heading} {
  say ""
  say $title
  set limits [expr {[llength $heading] > 2}]
  say [format "%-11s %5s  %-11s %-18s %9s %7s %8s" group pins "worst" pin {*}[lrange $heading 0 1] margin][expr {$limits ? [format " %7s" [lindex $heading 2]] : ""}]
  set worst_by_engine {}
  foreach group $::groups {
    set group_name [lindex $group 0]
    if {![dict exists $data $group_name]} {
      continue
    }
    set entries [lsort -real -index 0 [dict get $data $group_name]]
    lassign [lindex $entries 0] margin engine pin measured budget
    set line [format "%-11s %5d  u_engine_%-2d %-18s %9.1f %7.1f %8.1f" $group_name [llength $entries] $engine $pin \
      $measured $budget $margin]
    if {$limits} {
      set pin_limits [lsearch -all -inline -not -exact [lmap entry $entries {lindex $entry 5}] ""]
      if {[llength $pin_limits] && ![string match scan_* $group_name]} {
        append line [format " %7.1f" [tcl::mathfunc::min {*}$pin_limits]]
      } else {
        append line [format " %7s" -]
      }
    }
    say $line
    foreach entry $entries {
      set key [list $group_name [lindex $entry 1]]
      if {![dict exists $worst_by_engine $key]} {
        dict set worst_by_engine $key [lindex $entry 0]
      }
    }
  }
  return $worst_by_engine
}
proc by_engine {title worst_by_engine} {
  say ""
  say $title
  set heading [format "%-11s" group]
  for {set engine 0} {$engine < 8} {incr engine} {
    append heading [format " %10s" u_engine_$engine]
  }
  say $heading
  foreach group $::groups {
    set group_name [lindex $group 0]
    if {![dict exists $worst_by_engine [list $group_name 0]]} {
      continue
    }
    set line [format "%-11s" $group_name]
    for {set engine 0} {$engine < 8} {incr engine} {
      set key [list $group_name $engine]
      if {[dict exists $worst_by_engine $key]} {
        append line [format " %10.1f" [dict get $worst_by_engine $key]]
      } else {
        append line [format " %10s" -]
      }
    }
    say $line
  }
}
set late_worst [table "SS, latest arrival at each engine input or the top's share after each output (ps)" $late \
  {measured budget limit}]
set early_worst [table "FF, earliest arrival at each engine input (ps)" $early {earliest minimum}]
by_engine "SS margin of each engine's worst pin (ps)" $late_worst
by_engine "FF margin of each engine's worst pin (ps)" $early_worst

# Each port's figures, from which the budgets are derived
# A bus counts as one port. The top's share is the worst over the eight engines and the port's
# bits, and the engine's limit the least over them. A budget midway between the two leaves each
# side half of the spare, or has each make up half of the shortfall. The scan ports have no limit.
# The earliest FF arrival is the least over the engines and bits.
set port_figures {}
foreach group $groups {
  set group_name [lindex $group 0]
  if {![dict exists $late $group_name]} {
    continue
  }
  foreach entry [dict get $late $group_name] {
    lassign $entry margin engine pin measured budget limit
    set port [regsub {\[[0-9]+\]$} $pin {}]
    if {![dict exists $port_figures $port]} {
      dict set port_figures $port [list $group_name 0 $measured $engine $limit $budget ""]
    }
    lassign [dict get $port_figures $port] port_group pins worst worst_engine least port_budget earliest
    incr pins
    if {$measured > $worst} {
      set worst $measured
      set worst_engine $engine
    }
    if {$limit ne "" && ($least eq "" || $limit < $least)} {
      set least $limit
    }
    dict set port_figures $port [list $port_group $pins $worst $worst_engine $least $port_budget $earliest]
  }
  if {[dict exists $early $group_name]} {
    foreach entry [dict get $early $group_name] {
      lassign $entry margin engine pin measured_min
      set port [regsub {\[[0-9]+\]$} $pin {}]
      if {[dict exists $port_figures $port]} {
        set figures [dict get $port_figures $port]
        set earliest [lindex $figures 6]
        if {$earliest eq "" || $measured_min < $earliest} {
          dict set port_figures $port [lreplace $figures 6 6 $measured_min]
        }
      }
    }
  }
}
say ""
say "Each port at SS: the top's share (worst engine), the engine's limit, the budget midway and the one in force (ps); earliest at FF"
say [format "%-16s %-11s %5s %9s %-11s %7s %7s %7s %9s" port group pins measured "worst" limit midway budget "FF early"]
dict for {port figures} $port_figures {
  lassign $figures port_group pins worst worst_engine least port_budget earliest
  if {$least eq "" || [string match scan_* $port_group]} {
    set least_text -
    set midway_text -
  } else {
    set least_text [format %.1f $least]
    set midway_text [format %.1f [expr {($worst + $least) / 2.0}]]
  }
  say [format "%-16s %-11s %5d %9.1f u_engine_%-2d %7s %7s %7.1f %9s" $port $port_group $pins $worst $worst_engine \
    $least_text $midway_text $port_budget [expr {$earliest eq "" ? "-" : [format %.1f $earliest]}]]
}
say ""

# Judge each group
foreach group $groups {
  lassign $group group_name direction
  if {![dict exists $counts $group_name]} {
    fail "$group_name: no engine pin found"
    continue
  }
  if {![dict exists $late $group_name]} {
    fail "$group_name: no pin measured at SS"
  } else {
    lassign [lindex [lsort -real -index 0 [dict get $late $group_name]] 0] margin engine pin measured budget
    if {$margin < 0} {
      fail [format "%s: u_engine_%d/%s at %.1f ps is over its budget of %.1f ps by %.1f ps" $group_name $engine $pin \
        $measured $budget [expr {-$margin}]]
    }
  }
  if {$direction eq "input"} {
    if {![dict exists $early $group_name]} {
      fail "$group_name: no pin measured at FF"
    } else {
      lassign [lindex [lsort -real -index 0 [dict get $early $group_name]] 0] margin engine pin measured budget
      if {$margin < 0} {
        fail [format "%s: u_engine_%d/%s arrives at %.1f ps at FF, before its minimum of %.1f ps" $group_name $engine \
          $pin $measured $budget]
      }
    }
  }
}
if {[dict exists $tree_paths ss min] && [dict exists $tree_paths ff min]} {
  set early_by [expr {[lindex [dict get $tree_paths ss min] 1] - [lindex [dict get $tree_paths ff min] 1]}]
  say [format "note: the FF arrivals that an engine launches (scan links) use the SS view's clock tree path, %.1f ps early on a falling edge" $early_by]
}
say "not measured: the output minimums (hold at the top's capture flops), and the shift and mbist modes"
finish
