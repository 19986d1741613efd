# Cell models for gate simulation

yosys -import

set out $::env(CELL_MODELS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir [file dirname $out]

# Read every logic and sequential cell of the three flavors from the slow Liberty. The
# functions are the same at every corner.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach lib $libs {
  puts "cells: $lib"
  read_liberty -ignore_miss_func -overwrite $lib
}
write_verilog -noattr $out.liberty

# Write the clock gates, which read_liberty leaves out because their state is a table. The
# latch follows the Liberty table: it is open while CLK is low and holds ENA or SE.
set gates {}
foreach lib $libs {
  set handle [open "| gzip -dcf $lib"]
  foreach {- name} [regexp -all -inline {cell \((ICG\w+)\)} [read $handle]] {
    lappend gates $name
  }
  close $handle
}
set handle [open $out w]
puts $handle "// ASAP7 cell models, written by scripts/sim/cell_models.tcl from the kit's Liberty\n"
puts $handle "/* verilator lint_off LATCH */"
foreach gate [lsort -unique $gates] {
  puts $handle "module $gate (CLK, ENA, SE, GCLK);"
  puts $handle "  input CLK, ENA, SE;"
  puts $handle "  output GCLK;"
  puts $handle "  reg enable_latched;"
  puts $handle "  always @* if (!CLK) enable_latched = ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable_latched;"
  puts $handle "endmodule\n"
}
puts $handle "/* verilator lint_on LATCH */\n"
set liberty [open $out.liberty]
puts -nonewline $handle [read $liberty]
close $liberty
close $handle
file delete $out.liberty
puts "cells: wrote $out with [llength [lsort -unique $gates]] clock gate models"
