# Forwarder top placement

source flow/top/setup.tcl
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# No top flop has an asynchronous reset, and the twin keeps the clock, data and QN pins. The
# masters differ in pin count, which swapMaster refuses, so each flop is made again in place.
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_en
    lappend flops $twin
  }
}
puts "place: [llength $flops] flops swapped for scan flops"
global_connect

# Find the columns, rows and channels from the engines
# No track crosses an engine on M2 to M5, M6 only where the routed engine's abstract leaves it open,
# and M7 runs only north to south, so a net that joins the two sides of a column turns in a channel
# or a strip. Every group below is placed where its nets reach their engine pins through a channel,
# not across an engine.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
set core [$block getCoreArea]
set column_a [tcl::mathfunc::min {*}[lmap inst $engines {[$inst getBBox] xMin}]]
set column_b [tcl::mathfunc::max {*}[lmap inst $engines {[$inst getBBox] xMin}]]
set engine_box [[lindex $engines 0] getBBox]
set engine_width [expr {[$engine_box xMax] - [$engine_box xMin]}]
set engine_height [expr {[$engine_box yMax] - [$engine_box yMin]}]
# Rows from column A: a mirrored column-B copy stands a few nanometres off, on its tracks.
set rows {}
foreach inst $engines {
  if {[[$inst getBBox] xMin] == $column_a} {
    lappend rows [[$inst getBBox] yMin]
  }
}
set rows [lsort -integer $rows]
set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
set channel_height [expr {$row_pitch - $engine_height}]
set channel_left [expr {$column_a + $engine_width}]
set channel_right $column_b
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Hold the given instances for a box of the floorplan
# The global placer diverged with these boxes as regions (GPL-0304), so it places the cells
# freely, and they are then moved into their boxes and legalized there.
proc place_in {name box insts} {
  # a cell that an earlier box holds stays there
  set own {}
  foreach inst $insts {
    if {![dict exists $::claimed $inst]} {
      dict set ::claimed $inst $name
      lappend own $inst
    }
  }
  set insts $own
  lappend ::held [list $name $box $insts]
  lappend ::region_boxes $box
  puts "place: $name holds [llength $insts] cells in [lmap value $box {microns $value}] um"
}

# Cells of one module instance: its flops, and the inverters on their outputs, since a flop with
# only QN drives each output through an inverter of a generated name. Flops named after the
# module's inputs belong to their driver. Netlist names keep the backslashes of their escaped
# brackets.
proc module_cells {prefix} {
  set length [string length $prefix]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string equal -length $length $prefix $name] && ![string match in_* [string range $name $length end]]} {
      dict set found $inst 1
    }
  }
  foreach inst [dict keys $found] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[regexp {^INV} [[$load getMaster] getName]]} {
        dict set found $load 1
      }
    }
  }
  return [dict keys $found]
}
set region_boxes {}
set held {}
set claimed {}

# Broadcast stages beside the table and BIST pins
# Those pins lie on the engine's south edge (its north edge when the copy is mirrored top to
# bottom), between its macro columns. Each stage stands in the channel or strip in front of them,
# as wide as the pins and a few microns more, and as high as the channel, so that its outputs drop
# straight into the pins and its inputs reach it on M7 over the engines.
proc edge_span {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys]]
}
set box_height [expr {min($channel_height, [um 11.0])}]
foreach inst $engines {
  set index [string range [$inst getName] [string length u_engine_] end]
  set box [$inst getBBox]
  lassign [edge_span $inst tbl_*] x0 x1 y
  set x0 [expr {$x0 - [um 4.0]}]
  set x1 [expr {$x1 + [um 4.0]}]
  # the row's own bottom, from column A, and the channel below or above it
  set row [expr {round(double([$box yMin] - [lindex $rows 0]) / $row_pitch)}]
  set bottom [lindex $rows $row]
  if {abs($y - [$box yMin]) < [um 1.0]} {
    set low [expr {$row == 0 ? $bottom - $box_height : $bottom - $channel_height}]
    set region [list $x0 $low $x1 $bottom]
  } else {
    set high [expr {$bottom + $engine_height}]
    set region [list $x0 $high $x1 [expr {min($high + $channel_height, [$core yMax])}]]
  }
  set cells [module_cells "g_broadcast\[$index\].u_stage."]
  dict set stage_cells [$inst getName] $cells
  dict set stage_box [$inst getName] $region
  place_in stage_$index $region $cells
}

# Relay buffers for column B's broadcast stages
# Every table and BIST net into the stages reaches all eight, and its tree rises over column A.
# Run T11's global route found its branches to column B's stages running east along three
# channels' column-B halves (about 120 wires in each, beside a replica bus of 320), which filled
# them. A trial with one buffer a net in the south strip below column B (T12) met them again: the
# placer's repair put the branch's own buffers in the east strip, and the leg from the middle of
# the die down to the strip and up to the north stage took 1.3 ns. Each net now crosses into column
# B once, in the second channel, to a relay buffer beside that channel's stage. The relay drives
# its own stage, the stage one channel below, and a second relay beside the stage in the third
# channel, which drives that stage and the north one: every leg runs north or south over column B
# on M7 and is at most one engine long. Repair leaves the legs alone, so that no buffer of its own
# lands beside the engines.
set column_b_stages {}
foreach inst $engines {
  if {[[$inst getBBox] xMin] == $column_b} {
    lappend column_b_stages [list [$inst getName] [lindex [dict get $stage_box [$inst getName]] 1]]
  }
}
set column_b_stages [lmap entry [lsort -integer -index 1 $column_b_stages] {lindex $entry 0}]
if {[llength $column_b_stages] != 4} {
  error "place: [llength $column_b_stages] broadcast stages in column B, four expected"
}
set stage_rank {}
foreach cell_engine $column_b_stages {
  foreach inst [dict get $stage_cells $cell_engine] {
    dict set stage_rank $inst [lsearch $column_b_stages $cell_engine]
  }
}
set clock_nets {}
foreach port {clk pclk scan_en} {
  dict set clock_nets [[$block findBTerm $port] getNet] 1
}
set branch_loads {}
dict for {inst rank} $stage_rank {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $clock_nets $net] ||
        [[$iterm getMTerm] getName] in {CLK SE SI} || [$net getSigType] ne "SIGNAL" ||
        [string match {*u_stage.rst_n*} [$inst getName]]} {
      continue
    }
    set outside 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [dict exists $stage_rank [$driver getInst]]} {
        set outside 0
      }
    }
    if {$outside} {
      dict lappend branch_loads $net [list $iterm $rank]
    }
  }
}
# each relay's box stands west of its stage's box, in the same channel
proc relay_box {engine} {
  lassign [dict get $::stage_box $engine] x0 y0 x1 y1
  return [list [expr {$x0 - [um 20.0]}] $y0 $x0 $y1]
}
set relay_master [$db findMaster BUFx6f_ASAP7_75t_R]
set relays {1 {} 2 {}}
set count 0
dict for {net loads} $branch_loads {
  # only the broadcast nets, which reach all four stages; the reset, which the core reset tree
  # below rebuilds by location, is left out above
  if {[llength [lsort -unique [lmap entry $loads {lindex $entry 1}]]] < 4} {
    continue
  }
  set first [odb::dbInst_create $block $relay_master column_b_relay_a_$count]
  set second [odb::dbInst_create $block $relay_master column_b_relay_b_$count]
  set first_leg [odb::dbNet_create $block column_b_relay_a_net_$count]
  set second_leg [odb::dbNet_create $block column_b_relay_b_net_$count]
  foreach entry $loads {
    lassign $entry iterm rank
    $iterm disconnect
    $iterm connect [expr {$rank < 2 ? $first_leg : $second_leg}]
  }
  [$first findITerm A] connect $net
  [$first findITerm Y] connect $first_leg
  [$second findITerm A] connect $first_leg
  [$second findITerm Y] connect $second_leg
  $first_leg setDoNotTouch 1
  $second_leg setDoNotTouch 1
  dict lappend relays 1 $first
  dict lappend relays 2 $second
  incr count
}
if {$count < 100} {
  error "place: only $count nets into column B's broadcast stages"
}
place_in column_b_relay_a [relay_box [lindex $column_b_stages 1]] [dict get $relays 1]
place_in column_b_relay_b [relay_box [lindex $column_b_stages 2]] [dict get $relays 2]
puts "place: $count nets into column B's broadcast stages relayed in two channels"

# Port registers along their replica pins
# In run T11 the placer left about 250 of the port registers in the channels and the north strip,
# between the engine's bus and the skid entries, so that each bit crossed column B up to three
# times. Column A's port registers stand in the box of the port's skid entries below, which spans
# its pins, with the gates on the data pins of both. Column B's stood free until run T19, and the
# placer had put many of them where column A's box of the same band then stood: the legalizer,
# which keeps every other cell out of a box, packed them into a wedge below it at full density,
# where a third of T19's routing violations lay. Column B's port now has a box of its own, below
# column A's in the same band. Both leave the west 30% of the strip's width free, for the cells
# that later stages add there (hold and clock buffers), which may not enter a box.
set east_strip_x [expr {$column_b + $engine_width + [um 1.0]}]
proc port_registers {index} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^g_east\\\\?\\\[$index\\\\?\\\]\\.u_east_port\\.(first|second)_data" [$inst getName]] &&
        [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 640} {
    error "place: [llength $registers] entry registers in east port $index, 640 expected"
  }
  return $registers
}
# the select between the two entries and its buffers, back from each rep_data pin: three levels
# of gates, stopping at flops
proc output_gates {index} {
  set gates {}
  set front {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^rep_data\[(\d+)\]$} [$bterm getName] -> bit] && $bit / 320 == $index} {
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        lappend front $net
      }
    }
  }
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
            [dict exists $gates $inst]} {
          continue
        }
        dict set gates $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $gates]
}
# the gates that drive the data pins of the skid entries and port registers, three levels deep:
# the selects between the bus and the entries and the select's buffers, which runs T12 and T13 left
# in the channels and the north strip beside the east strip, so that each bit ran into the channel
# and back
proc port_gates {registers} {
  set gates {}
  set front {}
  foreach register $registers {
    set data [$register findITerm D]
    if {$data ne "NULL"} {
      lappend front $data
    }
  }
  # three levels of gates and buffers back from the data pins, stopping at flops and engines
  for {set level 0} {$level < 3 && [llength $front]} {incr level} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
            [dict exists $gates $inst]} {
          continue
        }
        dict set gates $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $gates]
}
proc port_span {index} {
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^rep_data\[(\d+)\]$} [$bterm getName] -> bit] && $bit / 320 == $index} {
      set box [$bterm getBBox]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Column A's east skid buffers in the east strip, in the upper part of their engine's band
# The bus rises in the vertical channel to the channel above its engine and runs east in it to the
# east strip, so its skid entries stand in the east strip from the middle of the engine to the top
# of that channel. Holding the port registers and their select gates there as well left the first
# repair after stitching running for over an hour (run P4, and again in T9).
set east_strip [expr {$column_b + $engine_width + [um 1.0]}]
set east_box_x [expr {round($east_strip + 0.3 * ([$core xMax] - $east_strip))}]
proc port_cells {index} {
  set registers [port_registers $index]
  set cells [concat [module_cells "g_east\[$index\].u_east_port."] $registers]
  set east_flops [lsearch -all -inline -exact -not [lmap inst $cells {expr {[[$inst getMaster] isSequential] ? $inst : ""}}] ""]
  return [lsort -unique [concat $cells [port_gates $east_flops] [output_gates $index]]]
}
set column_a_floor {}
set column_a_ceilings {}
foreach inst $engines {
  set box [$inst getBBox]
  if {[$box xMin] != $column_a} {
    continue
  }
  set index [string range [$inst getName] [string length u_engine_] end]
  set top [expr {min([$box yMax] + $channel_height, [$core yMax])}]
  lassign [port_span $index] low high
  set floor [expr {min([$box yMin] + $engine_height / 2, $low - [um 2.0])}]
  dict set column_a_floor [$box yMin] $floor
  set ceiling [expr {min(max($top, $high + [um 2.0]), [$core yMax])}]
  lappend column_a_ceilings $ceiling
  set region [list $east_box_x $floor [$core xMax] $ceiling]
  place_in east_$index $region [port_cells $index]
}
# Column B's box: from column A's box of the band below (the core's edge in the lowest band) up to
# column A's box of the same band. Boxes may not overlap: the legalizer could not place a cell in
# two regions at once (DPL-0017 in a scratch trial).
foreach inst $engines {
  set box [$inst getBBox]
  if {[$box xMin] != $column_b} {
    continue
  }
  set index [string range [$inst getName] [string length u_engine_] end]
  set band [lindex [lsort -real -index 1 [lmap {key value} $column_a_floor {list $key [expr {abs($key - [$box yMin])}]}]] 0 0]
  set ceiling [dict get $column_a_floor $band]
  set floor [$core yMin]
  foreach below $column_a_ceilings {
    if {$below <= $ceiling && $below > $floor} {
      set floor $below
    }
  }
  place_in east_$index [list $east_box_x $floor [$core xMax] $ceiling] [port_cells $index]
}

# Column B's header repeater at the foot of the vertical channel
# Column B takes the header bus from its own repeater (u_header_stage), one copy for four engines.
# Its box stands in the south strip below the vertical channel, so the bus crosses column A once,
# in the south strip, and rises in the channel to each engine's west pins. Run T9 gave each column-B
# engine its own copy across column A in the channel below it, and the channels' column-A halves
# overflowed (99 to 102% on M2, M4 and M6).
set header_box [list [expr {$channel_left - [um 8.0]}] [$core yMin] [expr {$channel_right + [um 8.0]}] \
  [expr {[lindex $rows 0] - [um 1.0]}]]
# Synthesis names its flops after the nets that they drive: the bus to column B, the column's
# valid bits and the credits that it returns.
set header_patterns [list "column_b_data\[" "column_b_hash\[" "u_header_stage."]
foreach e {4 5 6 7} {
  lappend header_patterns "engine_hdr_valid\[$e\]" "dispatch_credit\[$e\]"
}
set header_cells {}
foreach pattern $header_patterns {
  lappend header_cells {*}[module_cells $pattern]
}
set header_cells [lsort -unique $header_cells]
if {[llength $header_cells] < 600} {
  error "place: only [llength $header_cells] cells of the header repeater"
}
place_in header_stage $header_box $header_cells

# Corner buffers on the repeater's inputs
# Each net from the dispatch into the repeater's header and valid flops also reaches column A's west
# pins, so its tree runs down the west strip. A buffer of its own at the strip's south end takes the
# repeater's load, so that the net's last leg runs east in the south strip and never over engine
# u_engine_0. Repair may size the buffer but must not touch the leg, or it would put its own
# buffers on a straight line across the engine.
set corner_master [$db findMaster BUFx6f_ASAP7_75t_L]
set corner_box [list [$core xMin] [$core yMin] $column_a [expr {[lindex $rows 0] - [um 1.0]}]]
set corner_buffers {}
foreach inst $header_cells {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(column_b_data|column_b_hash|engine_hdr_valid)\[} $name] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set load [$inst findITerm D]
  set net [$load getNet]
  if {$net eq "NULL"} {
    error "place: $name has no D net"
  }
  set index [llength $corner_buffers]
  set buffer [odb::dbInst_create $block $corner_master header_corner_$index]
  set leg [odb::dbNet_create $block header_corner_net_$index]
  $load disconnect
  $load connect $leg
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leg
  $leg setDoNotTouch 1
  lappend corner_buffers $buffer
}
if {[llength $corner_buffers] != 332} {
  error "place: [llength $corner_buffers] nets into the header repeater, 332 expected"
}
place_in header_corner $corner_box $corner_buffers
global_connect

# Open the soft blockages over the boxes
# A box inside a channel's soft blockage would leave its cells no room. Each blockage that a box
# crosses is cut along the channel into the parts beside it.
proc cut_blockage {blockage} {
  set box [$blockage getBBox]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach region $::region_boxes {
    lassign $region rx0 ry0 rx1 ry1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$rx1 <= $x0 || $rx0 >= $x1 || $ry1 <= $y0 || $ry0 >= $y1} {
        lappend kept $piece
      } elseif {$rx0 <= $x0 && $rx1 >= $x1} {
        if {$ry0 > $y0} { lappend kept [list $x0 $y0 $x1 $ry0] }
        if {$ry1 < $y1} { lappend kept [list $x0 $ry1 $x1 $y1] }
      } elseif {$ry0 <= $y0 && $ry1 >= $y1} {
        if {$rx0 > $x0} { lappend kept [list $x0 $y0 $rx0 $y1] }
        if {$rx1 < $x1} { lappend kept [list $rx1 $y0 $x1 $y1] }
      } else {
        error "place: region [lmap value $region {microns $value}] only partly covers a channel"
      }
    }
    set pieces $kept
  }
  return $pieces
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set pieces [cut_blockage $blockage]
  if {$pieces eq [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    [odb::dbBlockage_create $block {*}$piece] setSoft
  }
}

# Buffers on the chain links across the north strip
# The chains run from the top row's column-A engine into its column-B neighbour across the north
# strip, 115 um from pin to pin. In runs T20 to T22 the router took all 72 links out of the
# engines' edges on M7 and along the same few gcell rows of M6 just above them (1,984 overflow in
# the north strip, where M2 and M4 stood nearly empty). Each link now passes a buffer of its own,
# fixed in a block of rows above the vertical channel, so that the links cross the strip at twelve
# heights; a buffer also adds to the links' hold at FF.
set north_links {}
set top_row [lindex $rows end]
foreach net [$block getNets] {
  set terms [$net getITerms]
  if {[llength $terms] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  set boxes [lmap iterm $terms {[$iterm getInst] getBBox}]
  if {![[[[lindex $terms 0] getInst] getMaster] isBlock] || ![[[[lindex $terms 1] getInst] getMaster] isBlock]} {
    continue
  }
  set xs [lsort -integer [lmap box $boxes {$box xMin}]]
  set low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  if {$xs eq [list $column_a $column_b] && $low >= $top_row - [um 0.1]} {
    lappend north_links $net
  }
}
set link_count [llength $north_links]
if {$link_count == 0} {
  error "place: no chain link between the top row's engines"
}
set link_master [$db findMaster BUFx2_ASAP7_75t_R]
set site [um 0.054]
set row_step [um 0.27]
set strip_bottom [expr {[lindex $rows end] + $engine_height}]
set first_row [expr {[$core yMin] + $row_step * int(ceil(double($strip_bottom + [um 1.0] - [$core yMin]) / $row_step))}]
set heights 12
set per_height [expr {int(ceil(double($link_count) / $heights))}]
set link_x0 [expr {[$core xMin] + $site * int(round(double($channel_left - [um 10.0] - [$core xMin]) / $site))}]
set link_index 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $north_links] {
  set height [expr {$link_index / $per_height}]
  set column [expr {$link_index % $per_height}]
  set inst [odb::dbInst_create $block $link_master north_link_$link_index]
  set leg [odb::dbNet_create $block north_link_net_$link_index]
  # the column-B end takes the new leg
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getBBox] xMin] == $column_b} {
      $iterm disconnect
      $iterm connect $leg
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $leg
  set y [expr {$first_row + $height * 3 * $row_step}]
  set orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y && [[$row getBBox] xMin] <= $link_x0 && [[$row getBBox] xMax] > $link_x0 + [um 10.0]} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    error "place: no row at [expr {double($y) / [um 1.0]}] um for the chain link buffers"
  }
  $inst setOrient $orient
  $inst setLocation [expr {$link_x0 + $column * [um 1.62]}] $y
  $inst setPlacementStatus FIRM
  incr link_index
}
if {$first_row + ($heights - 1) * 3 * $row_step + $row_step > [$core yMax]} {
  error "place: the chain link buffers do not fit in the north strip"
}
global_connect
puts "place: $link_count chain links across the north strip buffered at $heights heights"

# Timing setup
source $platform/setRC.tcl
read_constraints $::env(SDC_FUNC)
set_dont_use $dont_use

# Timing-driven global placement
# Keep none of its repair buffers
# They buffer the nets where the cells stand in mid-placement. Once the held cells move into
# their boxes, such chains wander: one replica net of run T9 ran from its engine down to the
# south strip and back up to its skid entry, 800 ps in all. The repair after stitching buffers
# the nets where their cells end up.
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# Move the held cells into their boxes and legalize them there
# Each box becomes an inclusive region for the legalizer, which may move other cells a long way out
# of it. The regions stay for every later legalization, but the incremental global placement
# below would diverge on them as well, so they are dropped around it and the held cells fixed.
proc hold_regions {} {
  set block [ord::get_db_block]
  set ::regions {}
  foreach entry $::held {
    lassign $entry name box insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $inst setPlacementStatus PLACED
      $region addInst $inst
      $group addInst $inst
    }
    lappend ::regions $region $group
  }
}
proc fix_held {} {
  foreach {region group} $::regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach entry $::held {
    foreach inst [lindex $entry 2] {
      $inst setPlacementStatus FIRM
    }
  }
}
# A held group keeps the order of its cells: along each axis on which the global placer spread it
# beyond its box, its span is mapped onto the box's. In run T19 the cells were moved to the box's
# nearest point instead, so that those placed outside piled up along its edge, at full density in a
# band a few rows high in the east strip, where a third of the routing violations lay. The span runs
# from the 2nd to the 98th percentile: in run T20 a few stray cells of engine 5's port set it, the
# group was squeezed to 0.07 of its height, and its box held most of the east strip's markers. The
# strays are clamped to the box's edge.
proc squeeze {low high group_low group_high} {
  # scale and offset that map the group's span into the box's, or keep it where it fits
  if {$group_low >= $low && $group_high <= $high} {
    return [list 1.0 0.0]
  }
  if {$group_high - $group_low <= $high - $low} {
    set shift [expr {$group_low < $low ? $low - $group_low : $high - $group_high}]
    return [list 1.0 $shift]
  }
  set scale [expr {double($high - $low) / ($group_high - $group_low)}]
  return [list $scale [expr {$low - $scale * $group_low}]]
}
proc span_of {values} {
  set sorted [lsort -integer $values]
  set last [expr {[llength $sorted] - 1}]
  return [list [lindex $sorted [expr {int(floor(0.02 * $last))}]] [lindex $sorted [expr {int(ceil(0.98 * $last))}]]]
}
foreach entry $held {
  lassign $entry name box insts
  lassign $box x0 y0 x1 y1
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  # spans of the cells' origins, against the box less a cell's size
  lassign [squeeze $x0 [expr {$x1 - [um 1.5]}] {*}[span_of $xs]] scale_x shift_x
  lassign [squeeze $y0 [expr {$y1 - [um 0.27]}] {*}[span_of $ys]] scale_y shift_y
  foreach inst $insts {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {round($scale_x * $x + $shift_x)}]
    set y [expr {round($scale_y * $y + $shift_y)}]
    $inst setLocation [expr {min(max($x, $x0), $x1 - [$master getWidth])}] \
      [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
  }
  puts [format "place: %s mapped into its box by %.2f across, %.2f up" $name $scale_x $scale_y]
}
# Move the other cells out of the channel boxes, beside them
# The global placer spreads the neighbouring logic over each box too, and the legalizer, which keeps
# every other cell out of a box, packs it against the box's edge. In run T30 the 5 um west of the
# header repeater's box read 100% utilization with 4,927 pins, and 8,542 of the 9,015 markers of the
# detailed route lay there. With that box cleared (T31), 368 of the 675 markers lay in the same kind
# of wedge beside broadcast stages 2 and 0 (100% in 4 um bins west of stage 2's box and 96 to 99%
# below stage 0's). Each cell is moved to the side of its box nearer to it, into a band half again as
# wide as its half of the box, in the order in which it stood. A side whose band would leave the core
# or enter another box gives way to the other. A relay's box and its stage's touch, and are cleared
# as one. The east boxes reach the core's edge and keep their cells' order by their own mapping.
set spans {}
foreach entry $held {
  lassign $entry name box insts
  if {![regexp {^(stage_|column_b_relay_|header_stage$)} $name]} {
    continue
  }
  lassign $box x0 y0 x1 y1
  set merged 0
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans $index] names sx0 sy0 sx1 sy1 members
    if {$sy0 == $y0 && $sy1 == $y1 && ($sx1 == $x0 || $sx0 == $x1)} {
      lset spans $index [list [concat $names $name] [expr {min($sx0, $x0)}] $y0 [expr {max($sx1, $x1)}] $y1 \
        [concat $members $insts]]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend spans [list $name $x0 $y0 $x1 $y1 $insts]
  }
}
proc band_is_free {x0 x1 y0 y1} {
  # the SDC has its own core (the mean clock arrival) by now
  set core [[ord::get_db_block] getCoreArea]
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    return 0
  }
  foreach region $::region_boxes {
    lassign $region rx0 ry0 rx1 ry1
    if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
      return 0
    }
  }
  return 1
}
foreach span $spans {
  lassign $span names box_x0 box_y0 box_x1 box_y1 insts
  set members {}
  foreach inst $insts {
    dict set members $inst 1
  }
  set box_centre [expr {($box_x0 + $box_x1) / 2}]
  set band [expr {round(0.75 * ($box_x1 - $box_x0))}]
  set west_free [band_is_free [expr {$box_x0 - $band}] $box_x0 $box_y0 $box_y1]
  set east_free [band_is_free $box_x1 [expr {$box_x1 + $band}] $box_y0 $box_y1]
  # with one side only, the whole box goes to a band twice as wide on that side
  if {$west_free && !$east_free} {
    set west_free [band_is_free [expr {$box_x0 - 2 * $band}] $box_x0 $box_y0 $box_y1]
  } elseif {$east_free && !$west_free} {
    set east_free [band_is_free $box_x1 [expr {$box_x1 + 2 * $band}] $box_y0 $box_y1]
  }
  if {!$west_free && !$east_free} {
    error "place: no free band beside [join $names { and }]"
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [dict exists $claimed $inst] || [[$inst getMaster] isBlock] ||
        [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $box_x0 || $x >= $box_x1 || $y < $box_y0 || $y >= $box_y1} {
      continue
    }
    if {$west_free && $east_free} {
      if {$x < $box_centre} {
        set x [expr {$box_x0 - $band + round(double($x - $box_x0) / ($box_centre - $box_x0) * $band)}]
      } else {
        set x [expr {$box_x1 + round(double($x - $box_centre) / ($box_x1 - $box_centre) * $band)}]
      }
    } elseif {$west_free} {
      set x [expr {$box_x0 - 2 * $band + round(double($x - $box_x0) / ($box_x1 - $box_x0) * 2 * $band)}]
    } else {
      set x [expr {$box_x1 + round(double($x - $box_x0) / ($box_x1 - $box_x0) * 2 * $band)}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "place: $moved other cells moved out of [join $names { and }]"
}

hold_regions
detailed_placement -max_displacement {2000 400}
foreach entry $held {
  lassign $entry name box insts
  lassign $box x0 y0 x1 y1
  foreach inst $insts {
    set inside [$inst getBBox]
    if {[$inside xMin] < $x0 || [$inside xMax] > $x1 || [$inside yMin] < $y0 || [$inside yMax] > $y1} {
      error "place: [$inst getName] was legalized outside $name"
    }
  }
}

# Sort the flops by clock
# Each clock pin is traced back through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
dict set domain clk {}
dict set domain pclk {}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain $port]} {
    error "place: [$inst getName] is clocked by neither clk nor pclk"
  }
  dict lappend domain $port $inst
}
puts "place: [llength [dict get $domain clk]] clk flops, [llength [dict get $domain pclk]] pclk flops"

# Stitch the top's segments
# Chain k leaves the last engine at its scan_out[k] and runs through a segment of top clk flops to
# the scan_out[k] pin. The last chain holds the pclk flops. The flops are taken in order round the ring
# of strips that encloses the engines, so that each segment stays within one part of a strip.
# SDFH has only QN, so every chain inverts at each flop.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc ring_order {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $::centre_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - $::centre_y}]
    lappend keyed [list $inst [expr {atan2($x, -$y)}]]
  }
  return [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
}

# A synchronizer's first stage may not end a chain, since its capture is not reliable.
proc first_stage {inst} {
  return [regexp {sync\.stage} [$inst getName]]
}
proc stitch {name segment input_net} {
  set block [ord::get_db_block]
  if {[first_stage [lindex $segment end]] && [llength $segment] > 1} {
    set segment [concat [lrange $segment 0 end-2] [lindex $segment end] [lindex $segment end-1]]
  }
  set previous $input_net
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    set previous $net
  }
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  $port connect $previous

  # Rename the net that the port leaves behind. Under the port's name, write_verilog would
  # join it to the port again, in parallel with the segment's last flop.
  if {[$old getName] eq $name} {
    $old rename [regsub {^scan_out} $name scan_engine_out]
  }
  return $old
}
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

set chains 0
while {[$block findBTerm "scan_in\[[expr {$chains + 1}]\]"] ne "NULL"} {
  incr chains
}

# Each segment ends on one of the clk flops nearest the scan_out pins, taken in the pins' order,
# so that the func mode's path from the last flop to its pin stays short. The long link into that
# flop is a shift path alone.
set outputs [$block findBTerm "scan_out\[0\]"]
set pin_box [$outputs getBBox]
set pin_y [$pin_box yMin]
set pin_x [$pin_box xMin]
set near {}
foreach inst [dict get $domain clk] {
  if {[first_stage $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend near [list $inst [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}] [$box xMin]]
}
set tails [lmap entry [lsort -integer -index 2 [lrange [lsort -real -index 1 $near] 0 $chains-1]] {lindex $entry 0}]

# Each segment starts on the free clk flop nearest the last engine's scan_out pin that feeds it.
# That pin leaves a lockup latch, which launches on the falling edge, and the func mode times the
# link into the first flop in half a cycle.
set taken [dict create]
foreach inst $tails {
  dict set taken $inst 1
}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set engine_pin ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set engine_pin $iterm
    }
  }
  lassign [$engine_pin getAvgXY] - x y
  set best ""
  set best_distance 1e18
  foreach inst [dict get $domain clk] {
    if {[dict exists $taken $inst] || [first_stage $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set taken $best 1
  lappend heads $best
}
set core_flops {}
foreach inst [ring_order [dict get $domain clk]] {
  if {![dict exists $taken $inst]} {
    lappend core_flops $inst
  }
}
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set segment [concat [lindex $heads $chain] [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]]
  lappend segment [lindex $tails $chain]
  set engine_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  stitch "scan_out\[$chain\]" $segment $engine_out
}
puts "place: $chains top segments of [expr {$count / $chains + 2}] to [expr {($count + $chains - 1) / $chains + 2}] clk flops stitched"

# The pclk chain replaces the tie that drove its scan_out in the netlist.
set old [stitch "scan_out\[$chains\]" [ring_order [dict get $domain pclk]] [port_net "scan_in\[$chains\]"]]
foreach iterm [$old getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
    set input "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
      odb::dbNet_destroy $input
    }
  }
}
odb::dbNet_destroy $old
puts "place: chain $chains of [llength [dict get $domain pclk]] pclk flops stitched"
global_connect

# Build the scan enable's tree by location
# With every SE pin of the top on one net, repair_design re-estimated that net after each repair
# and ran for over an hour (runs P4 and T9). Each 25 um square of sinks gets its own buffer, and
# each 100 um square of those buffers a larger one, so repair sees only nets of a few dozen pins.
proc cluster_net {net master size prefix} {
  set block [ord::get_db_block]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    dict lappend groups [list [expr {$x / $size}] [expr {$y / $size}]] [list $iterm $x $y]
  }
  set buffers {}
  set count 0
  dict for {key members} $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set branch [odb::dbNet_create $block ${prefix}_net_$count]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr count
  }
  return $buffers
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set sinks [llength [$scan_en_net getITerms]]
set leaves [cluster_net $scan_en_net [$db findMaster BUFx4_ASAP7_75t_R] [um 25.0] scan_en_leaf]
set trunks [cluster_net $scan_en_net [$db findMaster BUFx12_ASAP7_75t_R] [um 100.0] scan_en_trunk]
set tree_buffers [concat $leaves $trunks]
puts "place: scan_en's $sinks pins under [llength $leaves] leaf and [llength $trunks] trunk buffers"
global_connect

# Build the core reset's tree by location
# The synchronized core reset reaches every top flop in one cycle. Synthesis gave it a tree of
# BUFx2 and inverters by fan-out alone, and placement spread each branch over the die, so that
# the far flops and the engines' reset copies saw the reset 1.1 ns late (-309.6 ps at placement,
# run T10). The tree is taken apart into the loads that see the register's QN and those that see
# its inverse, and each group gets a tree by location like the scan enable's.
set reset_flop [$block findInst {core_rst_n$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  error "place: no core reset register"
}
set reset_sinks {0 {} 1 {}}
set reset_cells {}
set pending [list [list [[$reset_flop findITerm QN] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      lappend reset_cells $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    } else {
      dict lappend reset_sinks $inverted $iterm
    }
  }
}
set reset_true [[$reset_flop findITerm QN] getNet]
set reset_inverter [odb::dbInst_create $block [$db findMaster INVx6_ASAP7_75t_R] reset_root_inverter]
set reset_inverse [odb::dbNet_create $block reset_root_net]
[$reset_inverter findITerm A] connect $reset_true
[$reset_inverter findITerm Y] connect $reset_inverse
$reset_inverter setLocation [[$reset_flop getBBox] xMax] [[$reset_flop getBBox] yMin]
$reset_inverter setPlacementStatus PLACED
foreach {inverted net} [list 0 $reset_true 1 $reset_inverse] {
  foreach iterm [dict get $reset_sinks $inverted] {
    $iterm disconnect
    $iterm connect $net
  }
}
foreach inst $reset_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set reset_leaves 0
set reset_trunks 0
foreach net [list $reset_true $reset_inverse] {
  set leaves [cluster_net $net [$db findMaster BUFx4_ASAP7_75t_R] [um 25.0] reset_leaf_[$net getId]]
  set trunks [cluster_net $net [$db findMaster BUFx12_ASAP7_75t_R] [um 100.0] reset_trunk_[$net getId]]
  incr reset_leaves [llength $leaves]
  incr reset_trunks [llength $trunks]
  lappend tree_buffers {*}$leaves {*}$trunks
}
puts "place: core reset's [llength [dict get $reset_sinks 0]] and [llength [dict get $reset_sinks 1]] loads\
 (QN and inverse) under $reset_leaves leaf and $reset_trunks trunk buffers, [llength $reset_cells] synthesized\
 buffers and inverters removed"
global_connect
detailed_placement -max_displacement {2000 400}

# Repair slew, load and fanout
# The func mode holds scan_en by case analysis, and repair leaves a constant net alone, so the
# enable is freed while its tree is built.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -placement
repair_electrical
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $reports/4_place_before_repair.rpt

# Spread the new buffers
# Repair puts buffers on the nets' Steiner trees, many of them over the engines, where no row is.
# An incremental global placement pushes them to the nearest free rows before legalization.
# The trees of scan_en and the core reset stay where they were built: run T14's incremental
# placement carried a reset leaf 370 um from its trunk, and the reset reached engine_hdr_valid
# 1.1 ns late.
fix_held
foreach buffer $tree_buffers {
  $buffer setPlacementStatus FIRM
}
global_placement -incremental -density 0.60 -pad_left 1 -pad_right 1
foreach buffer $tree_buffers {
  $buffer setPlacementStatus PLACED
}
hold_regions

# Build the trees of scan_en and the core reset again where their loads now stand
# The incremental placement moves their loads, and run T15 found reset leaves in the south strip
# under trunks in the east strip, 370 um away (setup -237.4 ps at placement, -356.3 ps after the
# clock tree, on the reset's paths). Each tree is taken down to its loads, with the buffers that
# repair put on it, and clustered again.
proc rebuild_tree {root prefix} {
  set block [ord::get_db_block]
  set sinks {}
  set buffers {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] &&
            [regexp {^(reset_leaf|reset_trunk|scan_en_leaf|scan_en_trunk|wire|max_length|load_slew|rebuffer|split)} [$inst getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  set nets {}
  foreach buffer $buffers {
    lappend nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set leaves [cluster_net $root [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] [um 25.0] ${prefix}_leaf]
  set trunks [cluster_net $root [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] [um 100.0] ${prefix}_trunk]
  puts "place: $prefix: [llength $sinks] loads under [llength $leaves] leaf and [llength $trunks] trunk\
 buffers, [llength $buffers] buffers taken down"
}
rebuild_tree $scan_en_net scan_en_placed
rebuild_tree $reset_true reset_placed_true
rebuild_tree $reset_inverse reset_placed_inverse
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_electrical
detailed_placement -max_displacement {2000 400}

# Buffer every port
# A hand-off block meets each pin with a buffer of its own, so that the chip sees one known load
# and drive there (run T20's sign-off named 154 ports that met logic directly). The trees of
# scan_en and the reset are built by then, so each port buffer drives the tree's root. buffer_ports
# skips an input under case analysis, so scan_en is freed around it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set_case_analysis 0 [get_ports scan_en]
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    # inputs that no logic reads (penable, paddr[1:0]) need none
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}
# buffer_ports left scan_en to its tree's trunk buffers in run T21's first try
set count 0
foreach bterm [unbuffered_ports] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -buffer_name port_buffer_$count \
    -net_name port_buffer_${count}_net
  incr count
}
set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
if {[llength $unbuffered]} {
  error "place: [llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 9]"
}
puts "place: every read port has a buffer of its own, $count of them inserted one by one"
detailed_placement -max_displacement {2000 400}

# Repair setup at SS, legalize, and repair twice more what legalization moved
# Repair leaves buffers on nets that cross an engine, up to 60 um from the nearest row, which is
# beyond the legalizer's default reach, so every legalization here may move a cell 108 um.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 10
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Reports at SS and FF
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/4_place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_place_timing.rpt
report_tns -max -digits 1 >> $reports/4_place_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $reports/4_place_setup_paths.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Cells, area and Vt
set counts {cells 0 flops 0 slvt 0}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  dict incr counts cells
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
}
set handle [open $reports/4_place_cells.rpt w]
puts $handle "cells [dict get $counts cells]"
puts $handle "flops [dict get $counts flops]"
puts $handle [format "cell area %.1f um2" $area]
puts $handle [format "slvt %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $handle
report_design_area
foreach file {4_place_timing.rpt 4_place_cells.rpt} {
  puts [string trim [exec cat $reports/$file]]
}

write_db $build/4_place.odb
write_verilog $build/4_place.v
puts "place: wrote $build/4_place.odb"
