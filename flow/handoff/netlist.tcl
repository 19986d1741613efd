# Hand-off netlists and abstract

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set odb $::env(ODB)
if {![file exists $odb] || [file size $odb] == 0} {
  error "netlist: missing or empty input $odb"
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "netlist: $odb holds [$block getName], not $level"
}
file mkdir $out

# Stop on a net that bears the name of a port it is not on
# write_verilog would write such a net as the port, joining the two.
set aliases {}
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    lappend aliases [$net getName]
  }
}
if {[llength $aliases]} {
  error "netlist: [llength $aliases] nets of $odb bear the name of a port they are not on: [lrange $aliases 0 4]"
}

# Find the physical cells: fill, taps, decaps and any other master without a signal pin
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $counts $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical $name
    }
    dict set counts $name 0
  }
  dict incr counts $name
}
set removed 0
foreach name $physical {
  puts "netlist: physical cell $name, [dict get $counts $name] instances"
  incr removed [dict get $counts $name]
}

# Write the logical netlist and the physical one with supplies
write_verilog -remove_cells $physical $out/$level.v
puts "netlist: wrote $out/$level.v, [expr {[llength [$block getInsts]] - $removed}] instances"
write_verilog -include_pwr_gnd $out/${level}_physical.v
puts "netlist: wrote $out/${level}_physical.v, [llength [$block getInsts]] instances with supplies"

# Write the abstract for the next level
# Every layer is blocked over the whole block, since the integrator has no view of its wires.
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
  puts "netlist: wrote $::env(ABSTRACT)"
}
