# Forwarder top floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the kit, the engine abstract and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ENGINE_LEF)
read_verilog $build/1_synth.v
link_design bier_fwd

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the engines
set engines {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bier_engine"} {
    lappend engines $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength $engines] != 8} {
  error "expected eight instances of bier_engine, found [llength $engines]"
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width [microns [$engine_master getWidth]]
set engine_height [microns [$engine_master getHeight]]
puts "floorplan: engine $engine_width x $engine_height um, top cells $cell_area um2"

# Order the engines along scan chain 0
# The chain enters at scan_in[0] and passes every engine once, so the order follows from the netlist.
proc engine_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $::engine_master && [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  return ""
}
set chain {}
set net [[$block findBTerm "scan_in\[0\]"] getNet]
while {[set next [engine_on $net "scan_in\[0\]"]] ne ""} {
  lappend chain $next
  set net [[$next findITerm "scan_out\[0\]"] getNet]
}
if {[llength $chain] != 8} {
  error "scan chain 0 passes [llength $chain] engines, not eight"
}
puts "floorplan: scan order [lmap inst $chain {$inst getName}]"

# Size the strips and channels
# The strips hold every top cell. Each keeps its planned width unless the cells need more at 53%.
set site_width 0.054
set row_height 0.27
proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}
# The engine's south and north pins sit on its own M5 tracks (pitch 0.048 um), so both columns
# start on a multiple of 0.048 um, where the top's M5 tracks meet them: the west strip is a
# multiple of 0.432 um (sites and tracks alike), and the vertical channel of 0.048 um.
set m5_pitch 0.048
set channel_x [expr {floor(12.0 / $m5_pitch) * $m5_pitch}]
if {abs($engine_width / $m5_pitch - round($engine_width / $m5_pitch)) > 1e-6} {
  error "floorplan: the engine's width $engine_width um is not a multiple of the M5 pitch"
}
# Both columns in one phase of the global router's grid
# The router's gcells are 0.57 um square from the die's origin. In run T22 column B's east edge lay
# 0.024 um above a gcell edge, so its replica pins (0.192 um long) sat in gcells wholly inside the
# engine, where the abstract leaves no horizontal layer free: capacity 0, and 1,004 of the 2,428
# overflow in the router's congestion report. Column A's edges lay 0.132 and 0.348 um into their
# gcells and had next to none. The channel is narrowed by whole M5 pitches, since it may not
# exceed 12 um, until column B starts within 0.024 um of column A's phase, and the east strip
# takes the same width in whole sites.
set gcell 0.57
proc phase {value} {
  return [expr {$value - floor($value / $::gcell) * $::gcell}]
}
set narrowed 0
while {1} {
  set step [expr {[phase [expr {$engine_width + $channel_x}]]}]
  if {min($step, $gcell - $step) <= 0.024 + 1e-6} {
    break
  }
  set channel_x [expr {$channel_x - $m5_pitch}]
  set narrowed [expr {$narrowed + $m5_pitch}]
  if {$narrowed > $gcell} {
    error "floorplan: no channel width puts both columns in one phase of the router's grid"
  }
}

# Engine rows repeat at a multiple of 2.16 um, where the rows (0.27 um) meet the M4 tracks
# (0.048 um) that the engine pins are aligned to, so that every unrotated copy lands on track and
# on a row. A mirrored copy does so only if the engine's height is a multiple of 2.16 um too;
# otherwise place_macro moves it onto the tracks, off the rows. The horizontal channels take what
# is left below 12 um.
set engine_pitch [expr {floor(($engine_height + 12.0 - $row_height) / 2.16) * 2.16}]
set channel_y [expr {$engine_pitch - $engine_height}]
set west 24.0
set east 20.0
set south 24.0
set north 12.0
set middle_height [expr {3 * $engine_pitch + $engine_height}]
set columns_width [expr {2 * $engine_width + $channel_x}]
set strip_area [expr {($west + $east) * $middle_height + ($south + $north) * ($west + $east + $columns_width)}]
set needed [expr {$cell_area / 0.53}]
if {$needed > $strip_area} {
  set scale [expr {$needed / $strip_area}]
  set west [expr {$west * $scale}]
  set east [expr {$east * $scale}]
  set south [expr {$south * $scale}]
}
source flow/channel.tcl
if {abs($channel_x - $::top_channel_width) > 1e-6} {
  error "floorplan: the channel is $channel_x um wide, and the engine's pin plan assumes $::top_channel_width um (flow/channel.tcl)"
}
set west [snap $west 0.432]
set east [expr {[snap $east $site_width] + floor($narrowed / $site_width + 1e-6) * $site_width}]
set south [snap $south 2.16]
set north [expr {[snap [expr {$south + $middle_height + $north}] $row_height] - $south - $middle_height}]
set width [expr {$west + $columns_width + $east}]
set height [expr {$south + $middle_height + $north}]
set strip_area [expr {($west + $east) * $middle_height + ($south + $north) * $width}]
puts [format "floorplan: core %.3f x %.3f um, strips W %.3f E %.3f S %.3f N %.3f, channels %.3f x %.3f um" \
  $width $height $west $east $south $north $channel_x $channel_y]
puts [format "floorplan: top cells fill %.1f%% of the strips" [expr {100.0 * $cell_area / $strip_area}]]

# A margin of 2.16 um, 8 rows and 40 sites, keeps the outer rails inside the die and the grid intact.
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the engines
# Column A runs up from the south strip and column B back down, so consecutive engines of the scan
# chain sit side by side and the chain ends beside the south strip. Column A stays unrotated.
set column_x [list [expr {$margin + $west}] [expr {$margin + $west + $engine_width + $channel_x}]]
proc row_y {row} {
  return [expr {$::margin + $::south + $row * $::engine_pitch}]
}
set slots {{0 0} {0 1} {0 2} {0 3} {1 3} {1 2} {1 1} {1 0}}
foreach inst $chain slot $slots {
  lassign $slot column row
  dict set slot_of [$inst getName] $slot
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [row_y $row]] -orientation R0
}
set column_b [lrange $chain 4 7]

# Cut the rows under the engines
cut_rows -halo_width_x 1.08 -halo_width_y 0.54

# Keep the channels for wires and repeaters
# A soft blockage keeps the placer's logic out of each channel, while repair buffers may still be
# legalized there. Without rows in the channels, the buffers that repair put on the buses to
# column B were legalized up to 111 um away, in the strips.
set channel_left [expr {$margin + $west + $engine_width}]
set channel_right [expr {$channel_left + $channel_x}]
set columns_right [expr {$margin + $west + $columns_width}]
create_blockage -region [list $channel_left [row_y 0] $channel_right [expr {[row_y 0] + $middle_height}]] -soft
for {set row 1} {$row < 4} {incr row} {
  create_blockage -region [list [lindex $column_x 0] [expr {[row_y $row] - $channel_y}] $columns_right [row_y $row]] -soft
}
# The foot of the vertical channel stays free of cells
# All of column B's header legs, the clock and reset trunks and engine 0's lowest replica wires rise
# through it. In the router's trials on T24a's database, the 12 overflow that lay away from the
# engines' pins lay there, on M3, M5 and M7 in the lowest 3 um, with 539 cells (clock balancing,
# repair and BIST cells) in and just below it.
# Its rows are taken out, so that neither cells nor the tap and end cells stand there (a placement
# blockage left the end cells of its 16 rows outside any legal place, DPL-0033).
set foot_rows 0
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= round(($channel_left - 1.2) * $dbu) && [$box xMax] <= round(($channel_right + 1.2) * $dbu) &&
      [$box yMin] >= round([row_y 0] * $dbu) && [$box yMax] <= round(([row_y 0] + 4.32) * $dbu)} {
    odb::dbRow_destroy $row
    incr foot_rows
  }
}
if {$foot_rows == 0} {
  error "floorplan: no row at the foot of the vertical channel"
}
puts "floorplan: $foot_rows rows taken out at the foot of the vertical channel"

# Place the pins
# West edge: the header stream, centred on the die. South edge, from west to east: the chain inputs
# below engine 0, APB, the clocks and resets below the vertical channel, the chain outputs below
# the last engine. East edge: each engine's replica stream within the band of its row.
set pin_pitch 0.192
# A pin is placed by its centre, so it is moved in by half its length to stay inside the die.
proc pin_at {name layer x y} {
  if {$layer eq "M5"} {
    place_pin -pin_name $name -layer $layer -location [list $x 0.2] -pin_size {0.024 0.4}
  } else {
    set x [expr {$x == 0 ? 0.2 : $x - 0.2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.4 0.024}
  }
}
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
proc line_of_pins {names layer fixed start} {
  set position $start
  foreach name $names {
    if {$layer eq "M5"} {
      pin_at $name $layer $position $fixed
    } else {
      pin_at $name $layer $fixed $position
    }
    set position [expr {$position + $::pin_pitch}]
  }
}
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set header [concat hdr_valid hdr_ready [bus hdr_data 320]]
set start [track [expr {$die_height / 2 - [llength $header] * $pin_pitch / 2}] 0.012 0.048]
line_of_pins $header M4 0 $start

set scan_ports 0
while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} {
  incr scan_ports
}
set apb [concat pclk presetn psel penable pwrite pready pslverr [bus paddr 12] [bus pwdata 32] [bus prdata 32]]
set start [track [expr {$margin + $west + 4.0}] 0.012 0.048]
line_of_pins [bus scan_in $scan_ports] M5 0 $start
# The APB pins stand under engine 0's western half, two pitches apart, after the chain inputs. In
# runs T20 to T22 they stood just west of the vertical channel, where column B's 332 header legs
# run into the repeater's box: all of the south strip's overflow lay there (x 110 to 120 um).
set start [track [expr {$margin + $west + 8.0 + $scan_ports * $pin_pitch}] 0.012 0.048]
set position $start
foreach name $apb {
  pin_at $name M5 $position 0
  set position [expr {$position + 2 * $pin_pitch}]
}
if {$position > $channel_left - 24.0} {
  error "floorplan: the APB pins reach [format %.1f $position] um, into the header legs' approach"
}
set centre [expr {($channel_left + $channel_right) / 2}]
line_of_pins {rst_n clk scan_en} M5 0 [track [expr {$centre - $pin_pitch}] 0.012 0.048]
set start [track [expr {$margin + $width - $east - 4.0 - $scan_ports * $pin_pitch}] 0.012 0.048]
line_of_pins [bus scan_out $scan_ports] M5 0 $start

# Replica pins follow the engine's own pin order. Column A's bus reaches the east edge through the
# channel above its engine, so it takes the upper half of the row's band and column B the lower.
proc replica_pins {inst} {
  set index [string range [$inst getName] [string length u_engine_] end]
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^rep_(valid|ready|data)(\[(\d+)\])?$} $name -> kind - bit]} {
      set port [expr {$kind eq "data" ? "rep_data\[[expr {320 * $index + $bit}]\]" : "rep_$kind\[$index\]"}]
      lassign [$iterm getAvgXY] - x y
      lappend pins [list $port [microns $y]]
    }
  }
  return [lsort -real -index 1 $pins]
}
proc place_replica_pins {} {
  foreach inst $::chain {
    lassign [dict get $::slot_of [$inst getName]] column row
    set pins [replica_pins $inst]
    set span [expr {[llength $pins] * $::pin_pitch}]
    set band_bottom [expr {[row_y $row] - $::channel_y / 2}]
    set band_top [expr {[row_y $row] + $::engine_height + $::channel_y / 2}]
    set band_middle [expr {($band_bottom + $band_top) / 2}]
    if {$column == 0} {
      set want [expr {[row_y $row] + $::engine_height + $::channel_y / 2 - $span / 2}]
      set low $band_middle
      set high $band_top
    } else {
      set want [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2 - $span / 2}]
      set low $band_bottom
      set high $band_middle
    }
    set start [expr {min(max($want, $low), $high - $span)}]
    line_of_pins [lmap pin $pins {lindex $pin 0}] M4 $::die_width [track $start 0.012 0.048]
  }
}
place_replica_pins

# Wirelength of an engine's pin nets
proc terminal_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_terminals {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [terminal_xy $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc wirelength {inst} {
  set total 0
  foreach net [pin_nets $inst] {
    set points [net_terminals $net]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [microns $total]
}

# Spread the top cells by wirelength alone
# The quadratic start of the global placer puts every top cell where its nets pull it, with the
# engines and pins fixed, which is the top-level wirelength that an orientation has to be judged by.
proc spread_cells {} {
  global_placement -skip_nesterov_place -force_center_initial_place -initial_place_max_iter 30
}
proc set_orient {inst orient} {
  $inst setPlacementStatus NONE
  lassign [dict get $::slot_of [$inst getName]] column row
  place_macro -macro_name [$inst getName] -location [list [lindex $::column_x $column] [row_y $row]] -orientation $orient
}

# Choose column B's orientations
# Post-floorplan refinement as in High-Density Integration of Functional Modules Using Monolithic
# 3D-IC Technology, Section III-C: one copy changes at a time, among the orientations that keep its
# inputs facing west (R0, MX), and the one with the shorter top-level wirelength of its pin nets stays.
set refinement [open $reports/2_orientation.rpt w]
puts $refinement [format "%-12s %-6s %14s" copy orient wirelength_um]
foreach inst $column_b {
  set lengths {}
  foreach orient {R0 MX} {
    set_orient $inst $orient
    place_replica_pins
    spread_cells
    dict set lengths $orient [wirelength $inst]
    puts $refinement [format "%-12s %-6s %14.1f" [$inst getName] $orient [dict get $lengths $orient]]
  }
  set best [expr {[dict get $lengths MX] < [dict get $lengths R0] ? "MX" : "R0"}]
  set_orient $inst $best
  puts $refinement "[$inst getName] stays $best"
  puts "floorplan: [$inst getName] R0 [format %.0f [dict get $lengths R0]] um, MX [format %.0f [dict get $lengths MX]] um, takes $best"
}
place_replica_pins
spread_cells
close $refinement

# Count the vertical channel's tracks
# The floorplan counts the engines as blocking M1 to M6, and M8 carries power, so a wire above an
# engine can only run north or south on M7: every turn into an engine pin that faces the vertical
# channel is made in the channel. (The routed engine's abstract leaves M6 open where the engine has
# no wires, about 78% of its area; the count does not take that in.)
# Each such pin is given the run that it needs there. Column B's header, tbl_ and bist_ pins are
# fed from the horizontal channel below the engine (its column-A half), and its other pins from the
# channel above when their net's other ends lie higher. Column A's replica pins rise to the
# channel above the engine, where their east pins are, and its other pins leave through the
# horizontal channel on the side of their net's other ends, or the nearer one when those lie beside
# the engine, or run down to the south strip. Two pins that both face the channel are joined
# directly.
set channel_bottom [row_y 0]
set channel_top [expr {[row_y 3] + $engine_height}]
# A run ends where the horizontal channel begins, since its wires turn there.
proc exits_of {row} {
  return [list [row_y $row] [expr {[row_y $row] + $::engine_height}]]
}
proc facing_pins {inst} {
  lassign [dict get $::slot_of [$inst getName]] column row
  set box [$inst getBBox]
  set face [expr {$column == 0 ? [$box xMax] : [$box xMin]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $face) < 2 * $::dbu} {
      lappend pins [list $iterm $net [microns $y]]
    }
  }
  return $pins
}
proc mirrored {inst y} {
  set box [$inst getBBox]
  return [expr {[microns [$box yMin]] + [microns [$box yMax]] - $y}]
}

# Runs of every facing pin, as {net low high}, with the given copy taken in the given orientation
proc channel_runs {flip_inst flip} {
  set facing {}
  foreach inst $::chain {
    foreach pin [facing_pins $inst] {
      lassign $pin iterm net y
      if {$inst eq $flip_inst && $flip} {
        set y [mirrored $inst $y]
      }
      dict lappend facing $net [list $iterm $inst $y]
    }
  }
  set runs {}
  dict for {net pins} $facing {
    set others {}
    set members [lmap pin $pins {lindex $pin 0}]
    foreach iterm [$net getITerms] {
      if {$iterm ni $members} {
        lappend others [terminal_xy $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $others] == 0} {
      set ys [lmap pin $pins {lindex $pin 2}]
      lappend runs [list $net [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
      continue
    }
    set ys [lmap point $others {lindex $point 1}]
    set toward [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach pin $pins {
      lassign $pin iterm inst y
      lassign [dict get $::slot_of [$inst getName]] column row
      lassign [exits_of $row] below above
      if {$column == 1 && ([regexp {^(hdr|tbl|bist)_} [[$iterm getMTerm] getName]] || $toward <= $above)} {
        set exit $below
      } elseif {$column == 1} {
        set exit $above
      } elseif {[regexp {^rep_} [[$iterm getMTerm] getName]]} {
        set exit $above
      } elseif {$toward < $::channel_bottom} {
        set exit $::channel_bottom
      } elseif {$toward > $above} {
        set exit $above
      } elseif {$toward < $below} {
        set exit $below
      } else {
        set exit [expr {abs($y - $below) < abs($y - $above) ? $below : $above}]
      }
      lappend runs [list $net [expr {min($y, $exit)}] [expr {max($y, $exit)}]]
    }
  }
  return $runs
}

# Demand at each height in 1 um steps
proc demand {runs} {
  set steps [expr {int(ceil($::channel_top - $::channel_bottom))}]
  set counts [lrepeat $steps 0]
  foreach run $runs {
    lassign $run - low high
    set first [expr {max(0, int(ceil($low - $::channel_bottom)))}]
    set last [expr {min($steps - 1, int(floor($high - $::channel_bottom)))}]
    for {set step $first} {$step <= $last} {incr step} {
      lset counts $step [expr {[lindex $counts $step] + 1}]
    }
  }
  return $counts
}

set tracks 0
foreach layer {M3 M5 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  foreach x [$grid getGridX] {
    if {$x >= $channel_left * $dbu && $x <= $channel_right * $dbu} {
      incr tracks
    }
  }
}
set chosen [demand [channel_runs "" 0]]
set count [open $reports/2_channel_tracks.rpt w]
puts $count "Vertical channel x [format %.3f $channel_left] to [format %.3f $channel_right] um, $tracks tracks on M3, M5 and M7"
puts $count "Peak demand with the chosen orientations: [tcl::mathfunc::max {*}$chosen] wires"
puts $count ""
puts $count [format "%-10s %-4s %-12s %6s %6s" copy row orient peak at_um]
foreach inst $column_b {
  lassign [dict get $slot_of [$inst getName]] column row
  set own [$inst getOrient]
  foreach orient {R0 MX} {
    set counts [demand [channel_runs $inst [expr {$orient ne $own}]]]
    set low [expr {int(floor([row_y $row] - $channel_y - $channel_bottom))}]
    set high [expr {int(ceil([row_y $row] + $engine_height + $channel_y - $channel_bottom))}]
    set peak 0
    set peak_at 0
    for {set step [expr {max(0, $low)}]} {$step < min($high, [llength $counts])} {incr step} {
      if {[lindex $counts $step] > $peak} {
        set peak [lindex $counts $step]
        set peak_at [expr {$channel_bottom + $step}]
      }
    }
    dict set profile [$inst getName] $orient $counts
    puts $count [format "%-10s %-4d %-12s %6d %6.0f" [$inst getName] $row [expr {$orient eq $own ? "$orient*" : $orient}] $peak $peak_at]
  }
}
puts $count ""
puts $count "Demand at each height (um above the die's south edge), * the chosen orientation"
set header [format "%8s %8s" height chosen]
foreach inst $column_b {
  append header [format " %10s %10s" "[$inst getName]:R0" "[$inst getName]:MX"]
}
puts $count $header
for {set step 0} {$step < [llength $chosen]} {incr step} {
  set line [format "%8.0f %8d" [expr {$channel_bottom + $step}] [lindex $chosen $step]]
  foreach inst $column_b {
    foreach orient {R0 MX} {
      append line [format " %10d" [lindex [dict get $profile [$inst getName] $orient] $step]]
    }
  }
  puts $count $line
}
close $count
puts "floorplan: vertical channel peak [tcl::mathfunc::max {*}$chosen] wires against $tracks tracks"

# Leave the top cells for placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

report_design_area
write_db $build/2_floorplan.odb
