# Deliberately bad floorplan for the check's own test

# Turns the map macro the wrong way, moves one header pin to the east edge and blocks one M6 gap
# that has no mirror image, in a copy.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set map [$block findInst u_map.u_macro]
$map setPlacementStatus PLACED
$map setOrient R0
$map setPlacementStatus FIRM
set die [$block getDieArea]
foreach bpin [[$block findBTerm hdr_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set width [$box getDX]
    set layer [$box getTechLayer]
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
}
# one corridor without its mirror image: an M6 blockage over gap 5 alone
source flow/engine/corridors.tcl
set straps [m6_straps $block]
odb::dbObstruction_create $block [[$block getTech] findLayer M6] [$die xMin] [lindex $straps 5 1] [$die xMax] [lindex $straps 6 0]
write_db $::env(BAD_ODB)
puts "planted: u_map.u_macro at R0, hdr_valid on the east edge, an M6 blockage over gap 5 alone, in $::env(BAD_ODB)"
