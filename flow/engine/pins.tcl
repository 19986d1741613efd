# Engine pin plan

# The header enters on the west edge and the replicas leave on the east edge, at least two tracks
# apart. Both edges take horizontal pins, so those sit on M4, as M5 runs north to south. Each
# BitString bit sits beside the SRAM output that it meets in the loop, each replica field beside
# the output it comes from, so that the buses cross the columns straight.
#
# The broadcast, BIST, scan and reset inputs enter on the south edge, and the scan, BIST and
# status outputs leave on the north edge, on M5 between the macro columns. At the top, a wire
# over an engine can only run north or south on M7; pins on the south and north edges take those
# wires straight down from the channel, where pins facing the vertical channel each needed a
# horizontal run across a channel half (review finding R3-1).
set pin_length 0.192
set pin_width 0.024
set last_track [expr {int(floor(($die_height - $m4_offset) / $m4_pitch)) - 2}]
array set used {}

proc claim {edge y spread} {
  set start [expr {round(($y - $::m4_offset) / $::m4_pitch)}]
  for {set step 0} {$step < 2 * $::last_track} {incr step} {
    set track [expr {$step % 2 ? $start - ($step + 1) / 2 : $start + $step / 2}]
    if {$track < 2 || $track > $::last_track || [info exists ::used($edge,$track)]} {
      continue
    }
    for {set near [expr {$track - $spread}]} {$near <= $track + $spread} {incr near} {
      set ::used($edge,$near) 1
    }
    return [expr {$::m4_offset + $track * $::m4_pitch}]
  }
  error "pins: no free track left on the $edge edge"
}

proc put_pin {name edge y {spread 1}} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
  set center [claim $edge $y $spread]
  set x [expr {$edge eq "west" ? $::pin_length / 2 : $::die_width - $::pin_length / 2}]
  place_pin -pin_name $name -layer M4 -location [list $x $center] -pin_size [list $::pin_length $::pin_width]
}

proc pin_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every bit of a bus, lowest first
proc bus {name {from 0} {to -1}} {
  set width 0
  while {[[ord::get_db_block] findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  if {$width == 0} {
    error "pins: no bus $name"
  }
  if {$to < 0} {
    set to [expr {$width - 1}]
  }
  set names {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc spread {names edge low high} {
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set i 0
  foreach name $names {
    put_pin $name $edge [expr {$low + ($i + 0.5) * $step}]
    incr i
  }
}

proc span {inst pattern} {
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# clock at the middle of the west edge, kept clear of its neighbours
put_pin clk west [expr {$die_height / 2}] 3

# BitString beside the mask outputs
for {set i 0} {$i < 128} {incr i} {
  set y [pin_y $mask_low "rd_out\[$i\]"]
  put_pin "hdr_data\[$i\]" west $y
  put_pin "hdr_data\[[expr {$i + 128}]\]" west $y
}

# header fields above the mask outputs
lassign [span $mask_low rd_out*] read_low read_high
set header [concat hdr_valid [bus hdr_hash] [bus hdr_data 256 319] hdr_credit]
spread $header west [expr {$read_high + 0.5}] [expr {$die_height - 0.5}]

# replica BitString beside the mask outputs
for {set i 0} {$i < 128} {incr i} {
  set y [pin_y $mask_high "rd_out\[$i\]"]
  put_pin "rep_data\[$i\]" east $y
  put_pin "rep_data\[[expr {$i + 128}]\]" east $y
}

# label and egress port beside the port table outputs
for {set i 0} {$i < 32} {incr i} {
  put_pin "rep_data\[[expr {$i + 256}]\]" east [pin_y $port "rd_out\[$i\]"]
}

# handle and handshake between the two, toward the north corner
lassign [span $mask_high rd_out*] replica_low replica_high
lassign [span $port rd_out*] port_low port_high
spread [concat rep_valid rep_ready [bus rep_data 288 319]] east [expr {$replica_high + 0.5}] [expr {$port_low - 0.5}]

# Pins on the south and north edges: M5, on the M5 tracks of the engine, which the top's tracks
# meet when the engine's corner is on a multiple of 0.048 um. Tracks under the M5 supply straps
# (pdn.tcl: a pair 0.312 um wide every ten rows from 0.3 um into the core) and next to them are
# kept free, so that each pin's wire continues north on its own track. The top's M5 straps in
# the channels run in step with column A's engine straps, and column B stands one engine and the
# vertical channel further east, so the straps in front of a column-B copy fall that distance
# (modulo the strap pitch) earlier: those tracks are kept free as well (flow/top/pdn.tcl).
set m5_offset 0.012
set m5_pitch 0.048
set strap_pitch [expr {20 * 0.27}]
set strap_span 0.312
set strap_first [expr {[microns [[$block getCoreArea] xMin]] + 0.3}]
source flow/channel.tcl
set top_channel $::top_channel_width
# The engine's own pairs stand every ten rows (pdn.tcl), the top's every 20.
set strap_phases [list [list $strap_first [expr {$strap_pitch / 2}]] \
  [list [expr {$strap_first - fmod($die_width + $top_channel, $strap_pitch)}] $strap_pitch]]
# A phase is the centre of a pair's first strap, so the pair spans 0.06 um before it to 0.252 um
# after it. The wide straps want more than the minimum spacing: run E5 broke it with a wire
# 0.036 um from one, so 0.1 um is kept free on either side.
proc under_strap {x} {
  foreach entry $::strap_phases {
    lassign $entry phase pitch
    set into [expr {fmod($x - $phase + 100 * $pitch, $pitch)}]
    if {$into > $pitch - 0.06 - 0.1 || $into < $::strap_span - 0.06 + 0.1} {
      return 1
    }
  }
  return 0
}
# free tracks between the macro columns, at least two tracks apart
proc edge_tracks {} {
  set low [expr {[microns [[$::mask_low getBBox] xMax]] + 1.0}]
  set high [expr {[microns [[$::mask_high getBBox] xMin]] - 1.0}]
  set tracks {}
  set last -1.0
  for {set x [expr {$::m5_offset + $::m5_pitch * ceil(($low - $::m5_offset) / $::m5_pitch)}]} {$x <= $high} \
    {set x [expr {$x + $::m5_pitch}]} {
    if {[under_strap $x] || $x - $last < 2 * $::m5_pitch - 1e-6} {
      continue
    }
    lappend tracks [expr {round($x * 1000) / 1000.0}]
    set last $x
  }
  return $tracks
}
# names in order on the free tracks, from the given track index or else centred
proc edge_pins {names edge {first -1}} {
  set tracks [edge_tracks]
  if {$first < 0} {
    set first [expr {([llength $tracks] - [llength $names]) / 2}]
  }
  if {$first + [llength $names] > [llength $tracks]} {
    error "pins: [llength $names] pins from track $first of [llength $tracks] free tracks on the $edge edge"
  }
  set y [expr {$edge eq "south" ? $::pin_length / 2 : $::die_height - $::pin_length / 2}]
  foreach name $names x [lrange $tracks $first [expr {$first + [llength $names] - 1}]] {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $::pin_width $::pin_length]
  }
}

# south: reset, scan enable and chain inputs, BIST command, then the table write
set south [concat rst_n scan_en [bus scan_in] bist_enable bist_flush [bus bist_addr] bist_write bist_compare \
  [bus bist_background] tbl_valid [bus tbl_select] [bus tbl_index] [bus tbl_data]]
set south_first [expr {([llength [edge_tracks]] - [llength $south]) / 2}]
edge_pins $south south $south_first

# north: chain outputs, BIST results and status
# Each chain output stands on the track of its own chain input, so that the link between two
# engines stacked in a column runs straight across the channel. In runs T20 to T22 the outputs
# stood 9.55 um east of the inputs, and the 72 links' jogs, which the router could only take on
# M6 after leaving the engine's edge on M7, overflowed the channels' M6 in the gcell rows beside
# the engines' edges.
set north [concat [bus scan_out] [bus bist_fail] stat_idle stat_drop stat_miss]
edge_pins $north north [expr {$south_first + [lsearch -exact $south "scan_in\[0\]"]}]
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set in_box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
  set out_box [[lindex [[$block findBTerm "scan_out\[$i\]"] getBPins] 0] getBBox]
  if {[$in_box xMin] != [$out_box xMin]} {
    error "pins: scan_out\[$i\] does not stand over scan_in\[$i\]"
  }
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed_pins 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      incr placed_pins
    }
  }
  if {$placed_pins == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: unplaced ports [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
