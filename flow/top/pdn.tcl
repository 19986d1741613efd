# Forwarder top power grid

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the strips
# M1 and M2 rails follow the rows, and M5 to M7 straps carry them up to the M8 and M9 mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps run in step with column A's engine straps (0.3 um into the engine's core, which
# starts ten sites inside it), so that none lies in front of an engine's south or north pins. The
# engine keeps its pins off the tracks where these straps meet column B as well (pins.tcl).
set engine_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bier_engine"} {
    lappend engine_x [[$inst getBBox] xMin]
  }
}
set engine_x [tcl::mathfunc::min {*}$engine_x]
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m5_offset [expr {fmod(double($engine_x - $core_x) / $dbu + 10 * 0.054 + 0.3, 5.4)}]
puts [format "pdn: M5 straps from %.3f um into the core" $m5_offset]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# The deck wants 45 nm between V6 cuts and pdngen's default array puts them 34 nm apart. Arrays
# from M8 to M9 need a wider pitch too, or the GDS wires fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps over the engines
# M7 straps cross each engine's M6 supply pins, whose pitch is symmetric about the engine's middle,
# so mirrored copies meet the same straps.
set engines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bier_engine"} {
    lappend engines [$inst getName]
  }
}
# The halo is 0.4 um below and above: with 0.5 um, the mirrored engines of column B, which stand
# 36 nm higher than column A's, took the M2-to-M5 vias of the VSS rail under their south edge
# (PDN-0195, 80 via stacks in run T19), and the cells of that row were fed along the rail alone
# (sign-off run T19: VSS drop 4.55% under engine 7). With 0.4 um no via is removed.
define_pdn_grid -name engine -voltage_domains CORE -macro -instances $engines -halo {0.5 0.4 0.5 0.4}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine -layers {M7 M8}

pdngen

# Check every supply net
write_db $build/3_pdn.unchecked.odb
check_power_grid -net VDD
check_power_grid -net VSS
file rename -force $build/3_pdn.unchecked.odb $build/3_pdn.odb
