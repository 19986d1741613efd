# Deliberately bad floorplan for the check's own test

# In a copy of the engine, turns the map macro the wrong way, moves one header pin to the east edge
# and blocks one M6 gap that has no mirror image. In a copy of the top (CHECK_LEVEL=bier_fwd), turns
# column B's first engine R180 and moves hdr_valid to the east edge.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "bier_engine"}]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
if {$level eq "bier_fwd"} {
  read_lef build/bier_engine/bier_engine.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Turn one macro
set name [expr {$level eq "bier_fwd" ? "u_engine_4" : "u_map.u_macro"}]
set turn [expr {$level eq "bier_fwd" ? "R180" : "R0"}]
set macro [$block findInst $name]
$macro setPlacementStatus PLACED
$macro setOrient $turn
$macro setPlacementStatus FIRM

# Move hdr_valid to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm hdr_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set width [$box getDX]
    set layer [$box getTechLayer]
    set low [$box yMin]
    set high [$box yMax]
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
}

# Block one corridor without its mirror image: an M6 blockage over gap 5 alone
if {$level eq "bier_engine"} {
  source flow/engine/corridors.tcl
  set straps [m6_straps $block]
  odb::dbObstruction_create $block [[$block getTech] findLayer M6] [$die xMin] [lindex $straps 5 1] [$die xMax] [lindex $straps 6 0]
}
write_db $::env(BAD_ODB)
puts "planted: $name at $turn, hdr_valid on the east edge[expr {$level eq {bier_engine} ? {, an M6 blockage over gap 5 alone} : {}}], in $::env(BAD_ODB)"
