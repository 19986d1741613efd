# Netlist for simulation

set odb $::env(NETLIST_ODB)
set out $::env(NETLIST_OUT)
read_db $odb
set block [ord::get_db_block]

# Leave out taps, fill, decaps and other cells without a signal pin, which have no model
set physical {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set kinds $name [expr {$signals == 0 || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} \
      [$master getType]]}]
  }
  if {[dict get $kinds $name]} {
    dict incr physical $name
  }
}
dict for {name count} $physical {
  puts "netlist: leaving out $count $name"
}

# A net that bears a port's name but is not on that port would be written as the port itself,
# joining the two in the netlist. Stop on it, or with NETLIST_ALIASES=rename give it a new name.
set aliases {}
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    lappend aliases $net
  }
}
if {[llength $aliases]} {
  set names [lmap net $aliases {$net getName}]
  puts "netlist: [llength $aliases] nets bear the name of a port they are not on: [lrange $names 0 4]"
  if {![info exists ::env(NETLIST_ALIASES)] || $::env(NETLIST_ALIASES) ne "rename"} {
    error "netlist: $odb would give a netlist that joins these nets to the ports"
  }
  foreach net $aliases {
    $net rename "[$net getName]_inner"
  }
  puts "netlist: renamed them with the suffix _inner, in this netlist only"
}

file mkdir [file dirname $out]
write_verilog -remove_cells [dict keys $physical] $out
puts "netlist: wrote $out from $odb, [expr {[llength [$block getInsts]] - [tcl::mathop::+ 0 {*}[dict values $physical]]}] cells"
