# Planted faults for the measurements' own tests

set fault $::env(MEASURE_FAULT)
set bad $::env(MEASURE_BAD)

# Move the engine's clock tree path in a copy of its timing view
# The top then sees every engine 150 ps later than its own port registers.
if {$fault eq "late_view"} {
  set view $::env(MEASURE_VIEW)
  set text [read [set handle [open $view]]]
  close $handle
  set moved 0
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)}]
    if {[regexp -indices $pattern $text -> value]} {
      set later [format %.5f [expr {[string range $text {*}$value] + 150.0}]]
      set text [string replace $text {*}$value $later]
      incr moved
    }
  }
  if {$moved != 2} {
    error "plant: $view has no scalar clock tree path to move"
  }
  file mkdir [file dirname $bad]
  set handle [open $bad w]
  puts -nonewline $handle $text
  close $handle
  puts "planted: clock tree path 150 ps later in $bad"
  exit
}

# Copy the engine's sign-off analyses with one VDD node 25 mV lower
if {$fault eq "low_node"} {
  set from $::env(MEASURE_ENGINE_IR)
  file mkdir $bad
  foreach name {VDD.log VSS.log VSS.voltage.csv} {
    file copy -force $from/$name $bad/$name
  }
  set input [open $from/VDD.voltage.csv]
  set output [open $bad/VDD.voltage.csv w]
  puts $output [gets $input]
  set fields [split [gets $input] ,]
  puts $output [join [lreplace $fields end end [format %.6f [expr {[lindex $fields end] - 0.025}]]] ,]
  fcopy $input $output
  close $input
  close $output
  puts "planted: [lindex $fields 0] 25 mV lower in $bad/VDD.voltage.csv"
  exit
}

set measure plant_$fault
source scripts/measure/level.tcl

# Widen the die and the core by 30 um to the east
if {$fault eq "wide_core"} {
  set wider [expr {30 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $wider}] [$die yMax]]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $wider}] [$core yMax]]
  puts "planted: die and core 30 um wider"

# Swap two cells in five for their SLVT twins
} elseif {$fault eq "slvt"} {
  set db [ord::get_db]
  set index 0
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[incr index] % 5 >= 2 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
      continue
    }
    $inst swapMaster [$db findMaster ${stem}SL]
    incr swapped
  }
  puts "planted: $swapped cells swapped for SLVT"

# Keep only the lowest supply pin of each net, so that the engine is fed from one edge
} elseif {$fault eq "one_supply_pin"} {
  foreach net {VDD VSS} {
    set shapes {}
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $box [$box yMin]]
      }
    }
    foreach entry [lrange [lsort -integer -index 1 $shapes] 1 end] {
      odb::dbBox_destroy [lindex $entry 0]
    }
    puts "planted: $net keeps 1 of [llength $shapes] pin shapes"
  }
} else {
  error "plant: unknown fault $fault"
}

write_db $bad
puts "planted: wrote $bad"
