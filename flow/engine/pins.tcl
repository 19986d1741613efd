# Engine pin plan

# Inputs enter on the west edge and outputs leave on the east edge, at least two tracks apart.
# Both edges take horizontal pins, so all sit on M4, as M5 runs north to south. Each BitString
# bit sits beside the SRAM output that it meets in the loop, each table data bit beside the
# write data pin that it reaches, and the replica fields beside the outputs they come from, so
# that the buses cross the columns straight.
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

# table data beside the mask write data
for {set i 0} {$i < 128} {incr i} {
  put_pin "tbl_data\[$i\]" west [pin_y $mask_low "wd_in\[$i\]"]
}

# table and BIST control below, beside the address pins
lassign [span $mask_low wd_in*] write_low write_high
set control [concat tbl_valid [bus tbl_select] [bus tbl_index] bist_enable bist_flush [bus bist_addr] \
  bist_write bist_compare [bus bist_background]]
spread $control west 0.5 [expr {$write_low - 0.5}]

# header fields, reset and scan above the mask outputs
lassign [span $mask_low rd_out*] read_low read_high
set header [concat hdr_valid [bus hdr_hash] [bus hdr_data 256 319] hdr_credit rst_n scan_en [bus scan_in]]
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

# status, BIST results and scan below
set status [concat [bus bist_fail] stat_idle stat_drop stat_miss [bus scan_out]]
spread $status east 0.5 [expr {$replica_low - 0.5}]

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
