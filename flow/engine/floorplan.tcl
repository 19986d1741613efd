# Engine floorplan

source flow/engine/setup.tcl
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Count each flop at the size of its scan twin, because the placement swaps every flop before
# anything is placed, and the starting utilization is that of the placed netlist.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at 53% with the plan's aspect of 132 um over 100 um. The SRAM columns do not
# shrink with the logic, so the core is never lower than the taller column and its keep-outs.
set utilization 0.53
set aspect [expr {132.0 / 100.0}]
set row_height 0.27
set site_width 0.054

# macro keep-out: two rows and ten sites
set halo 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set mask_master [$db findMaster fakeram_256x128]
set map_master [$db findMaster fakeram_256x64]
# A gap of four rows between the stacked macros of a column: with none, the wire into a mask
# macro's last read data pin broke M4 spacing to the macro above it (run E4).
set stack_gap 1.08
set column_height [expr {[microns [$mask_master getHeight]] + [microns [$map_master getHeight]] + $stack_gap + $halo}]
set height [expr {max(sqrt($core_area * $aspect), $column_height)}]

# An even number of rows, so that a copy mirrored top to bottom keeps VSS at the core's edges.
# The core sits a row and ten sites inside the die, so that its outer rails keep their vias.
set rows [expr {2 * int(ceil($height / (2 * $row_height)))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $flops $macro_area $width $height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site asap7sc7p5t \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs by master. The two mask halves share one master and differ in name.
proc macro_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set mask_low [macro_of fakeram_256x128 *low*]
set mask_high [macro_of fakeram_256x128 *high*]
set map [macro_of fakeram_256x64 *]
set port [macro_of fakeram7_256x32 *]

# Raise a macro until its first signal pin sits on an M4 track, so that the router reaches
# every pin on track. Both orientations used here turn the macro upside down.
set m4_offset 0.012
set m4_pitch 0.048
proc on_track {inst y} {
  set master [$inst getMaster]
  set pin [[$master findMTerm {rd_out[0]}] getBBox]
  set pin_y [expr {[microns [$master getHeight]] - [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
  set center [expr {$y + $pin_y - $::m4_offset}]
  set lift [expr {$::m4_pitch * ceil($center / $::m4_pitch - 1e-6) - $center}]
  return [expr {round(($y + $lift) * 1000) / 1000.0}]
}

# Every pin of the kit's SRAMs is on the west edge on M4: read data at the bottom, write data
# above it, then address and controls at the top. The west column is therefore rotated 180
# degrees and the east column mirrored top to bottom, so that all pins face the datapath and
# every address pin is at the bottom edge of its macro. Mask outputs then end just below the
# map address, which keeps the find-first loop short, and the long wire falls on the map output
# to the mask address, which has slack to spare. The columns stand at 16% and 84% of the
# width, where the plan puts them in its 100 um engine.
set west_x [expr {$margin_x + $site_width * round(0.16 * $width / $site_width)}]
set east_x [expr {$margin_x + $site_width * round(0.84 * $width / $site_width) - [microns [$mask_master getWidth]]}]
set mask_y [on_track $mask_low $margin_y]
set map_y [on_track $map [expr {$mask_y + [microns [$mask_master getHeight]] + $stack_gap}]]
set port_y [on_track $port [expr {$mask_y + [microns [$mask_master getHeight]] + $stack_gap}]]
place_macro -macro_name [$mask_low getName] -location [list $west_x $mask_y] -orientation R180 -exact
place_macro -macro_name [$map getName] -location [list $west_x $map_y] -orientation R180 -exact
place_macro -macro_name [$mask_high getName] -location [list $east_x $mask_y] -orientation MX -exact
place_macro -macro_name [$port getName] -location [list $east_x $port_y] -orientation MX -exact
foreach inst [list $mask_low $map $mask_high $port] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-28s %-16s %-4s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# check the macros: inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set placed [list $mask_low $map $mask_high $port]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# pin plan
source flow/engine/pins.tcl

# Keep the rows a halo away from every macro, and reserve the strip in front of each pin edge
# for hold buffers: the SRAM inputs need about 50 ps of hold at every corner, roughly five
# BUFx2 an input, placed at half density.
cut_rows -halo_width_x $halo -halo_width_y $halo
set buffer_area [expr {0.27 * 0.27}]
foreach inst $placed {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set macro_height [microns [$box getDY]]
  set reserve [expr {$site_width * ceil($inputs * 5 * $buffer_area / 0.5 / $macro_height / $site_width)}]
  if {[$inst getOrient] eq "R180"} {
    set x1 [expr {[microns [$box xMax]] + $halo}]
    set x2 [expr {$x1 + $reserve}]
  } else {
    set x2 [expr {[microns [$box xMin]] - $halo}]
    set x1 [expr {$x2 - $reserve}]
  }
  create_blockage -region [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]] -soft
  puts [format "floorplan: %s has %d inputs, %.2f um kept for hold buffers" [$inst getName] $inputs $reserve]
}

# taps every 25 um, with end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# report
set placed_area [expr {$cell_area + $macro_area}]
set report [open $reports_dir/2_floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2" $die_width $die_height $width $height \
  [expr {$width * $height}]]
puts $report [format "cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts $report [format "starting utilization %.1f%%" [expr {100.0 * $placed_area / ($width * $height)}]]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%-28s %-16s %-4s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
report_design_area

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
