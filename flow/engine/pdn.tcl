# Engine power grid

source flow/engine/setup.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set height [microns [[$block getDieArea] dy]]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M6 pins at a pitch of 20 rows, VDD on the middle of the engine and VSS half a pitch
# either side. The pattern is then symmetric about the middle, so a copy mirrored top to
# bottom presents the same straps to the top's M7 grid. The grid starts with the lowest strap
# whose centre lies in the core, whichever net it is, as pdngen ends with the highest such
# strap. Its offset counts to that strap's centre.
set pitch [expr {20 * 0.27}]
set strap_width 0.288
set middle [expr {$height / 2}]
set above_core [expr {$middle - [microns [[$block getCoreArea] yMin]]}]
set steps [expr {int(floor($above_core / ($pitch / 2) + 1e-9))}]
set m6_offset [expr {$above_core - $steps * $pitch / 2}]
set m6_first [expr {$steps % 2 ? "GROUND" : "POWER"}]
set m6_spacing [expr {$pitch / 2 - $strap_width}]

# standard cell grid: M1 and M2 rails, M5 straps, which also cross the SRAMs, and M6 pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every ten rows: the M2 rails carry a cell's current to the nearest pair, and with a pair
# every 20 rows run E5's sign-off read 0.647% of drop on VSS against the engine's 0.5%. An own
# analysis of the same placement (analyze_power_grid at TT, 0.2 input activity) read 0.99% with
# pairs every 20 rows and 0.43% with pairs every ten; a pair beside each macro face instead read
# 0.93%.
set m5_pitch [expr {$pitch / 2}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $m6_spacing -pitch $pitch -offset $m6_offset \
  -starts_with $m6_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {0.54 0.54 0.54 0.54} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# check the M6 pins: symmetric about the middle, on the row pitch
set die_height [[$block getDieArea] dy]
set row_dbu [dbu 0.27]
set shapes {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list $net [$box yMin] [$box yMax]]
      }
    }
  }
}
if {[llength $shapes] < 4} {
  error "pdn: only [llength $shapes] M6 supply pins"
}
foreach shape $shapes {
  lassign $shape net low high
  if {[list $net [expr {$die_height - $high}] [expr {$die_height - $low}]] ni $shapes} {
    error "pdn: $net M6 pin at [microns $low] um has no mirror image"
  }
  if {($low + $high - $die_height) % (2 * $row_dbu)} {
    error "pdn: $net M6 pin at [microns $low] um is off the row pitch"
  }
}
puts "pdn: [llength $shapes] M6 supply pins, symmetric about $middle um"

# every supply pin on its net, and each net in one piece
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/3_pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
