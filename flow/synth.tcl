# Synthesis

yosys -import

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL]
set rtl_files [setting RTL_FILES]
set out_dir [setting OUT_DIR build/$level]
set threads [setting THREADS 6]
if {$level eq "" || $rtl_files eq ""} {
  error "synth: LEVEL and RTL_FILES must be set"
}
file mkdir $out_dir/reports $out_dir/lib
puts "synth: $level, [llength $rtl_files] files, $threads threads"

# Liberty at the slow corner. ABC maps to LVT alone, since RVT cells have the same areas and
# it would pick between them at random. Cells that the RTL names (the RVT clock gate) may come
# from either flavor.
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set map_vts [setting SYNTH_VTS L]
set kit_vts {L R}
proc slow_libs {lib_dir vts} {
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  return $libs
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $map_vts 0]VT_SS_nldm_*.lib] 0]

# unpack the gzipped files, which ABC cannot read
proc plain {out_dir libs} {
  set plain_libs {}
  foreach lib $libs {
    if {[file extension $lib] eq ".gz"} {
      set unpacked $out_dir/lib/[file rootname [file tail $lib]]
      if {![file exists $unpacked]} {
        exec gzip -dc $lib > $unpacked
      }
      set lib $unpacked
    }
    lappend plain_libs $lib
  }
  return $plain_libs
}
set map_libs [plain $out_dir [slow_libs $lib_dir $map_vts]]
set kit_libs [plain $out_dir [slow_libs $lib_dir $kit_vts]]
set macro_libs [setting MACRO_LIBS]

# Keep to flops with a scan twin: no DFFHQx4, no negative edge, no asynchronous set or reset.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set map_args {}
foreach lib $map_libs {
  lappend map_args -liberty $lib
}
set stat_args {}
foreach lib [concat $kit_libs $macro_libs] {
  lappend stat_args -liberty $lib
}

# cells and macros as black boxes
foreach lib [concat $kit_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Swap in the kit version of a wrapper where flow/cells has one (the clock gate).
set sources {}
foreach file $rtl_files {
  set kit_version flow/cells/[file tail $file]
  if {[file exists $kit_version]} {
    puts "synth: $file replaced by $kit_version"
    set file $kit_version
  }
  lappend sources $file
}

# read the RTL
set slang_args [list --threads $threads --top $level -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module [setting BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Mark the synchronizer flops keep, so that none is merged or renamed away.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]]] {
  if {[string match bier_sync* $module] || [string match bier_reset_sync* $module]} {
    setattr -set keep 1 $module/t:\$*dff*
    puts "synth: flops of $module kept"
  }
}

# Keep the per-engine copies of the broadcast registers and of the engine resets. They hold
# equal values, and merged into one they would drive all eight engines across the die.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]]] {
  if {[string match bier_broadcast_stage* $module]} {
    setattr -set keep 1 $module/t:\$*dff*
    puts "synth: flops of $module kept"
  }
}
if {$level eq "bier_fwd"} {
  set copies [split [string trim [tee -q -s result.string select -list bier_fwd/w:engine_rst_n %ci1 bier_fwd/t:\$*dff* %i]]]
  if {[llength $copies] != 8} {
    error "synth: expected 8 engine reset registers, found [llength $copies]"
  }
  setattr -set keep 1 bier_fwd/w:engine_rst_n %ci1 bier_fwd/t:\$*dff* %i
  puts "synth: engine reset copies kept"
}

# Synthesize flat, and keep adders as gates because the kit's adder cells are slow.
synth -top $level -flatten -noabc
opt -purge

# flops, named after their registers
yosys rename -wire
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map the logic with ABC for delay, then buffer and size it for a BUFx4 driver and the platform's
# load of four buffer inputs.
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_[lindex $map_vts 0]"
puts $handle "set_load 3.898"
close $handle
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -constr $constraints {*}$map_args {*}$dont_use_args
opt_clean -purge

# netlist clean-up for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $map_vts 0] H -locell TIELOx1_ASAP7_75t_[lindex $map_vts 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $map_vts 0] A Y
check -assert -mapped

# reports
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFFHQN*]] "\n"]]
puts "synth: $flops flops"
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
