# scan_en timing report

# Lists the timed paths from scan_en to every scan enable: the SE pin of each scan flop and each
# clock gate. A scan enable that no timed path reaches is a miss, and so is a design with none.
# The settle time is the latest arrival at an enable less the arrival at the port, the part of
# the period that the test program must leave after it changes scan_en.
proc scan_en_enables {} {
  set enables {}
  foreach pattern {SDF* ICG*} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
      lappend enables [get_pins [get_full_name $cell]/SE]
    }
  }
  return $enables
}

proc report_scan_en {type report} {
  set handle [open $report a]
  set enables [scan_en_enables]
  puts "scan_en: [llength $enables] scan enables"
  if {![llength $enables]} {
    puts $handle "scan_en: no scan enable found"
    close $handle
    return 1
  }

  # One path to each enable
  set ends [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $type \
    -group_path_count [expr {[llength $enables] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  array set reached {}
  set worst ""
  set settle ""
  set worst_end ""
  foreach end $ends {
    set pin [get_property $end endpoint]
    set reached([get_full_name $pin]) 1
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    set stop [get_property [lindex $points end] arrival]
    set delay [expr {$stop - $start}]
    if {$settle eq "" || ($type eq "max" && $delay > $settle) || ($type eq "min" && $delay < $settle)} {
      set settle $delay
    }
  }

  # Enables that no path reaches
  set missing {}
  foreach pin $enables {
    if {![info exists reached([get_full_name $pin])]} {
      lappend missing [get_full_name $pin]
    }
  }
  set kind [expr {$type eq "max" ? "setup" : "hold"}]
  if {![llength $ends]} {
    puts $handle "scan_en: no timed path to any of [llength $enables] scan enables"
    close $handle
    return 1
  }
  puts $handle [format "scan_en %s: %d of %d scan enables timed, worst slack %.1f ps, %s arrival %.1f ps after the port" \
    $kind [array size reached] [llength $enables] $worst [expr {$type eq "max" ? "latest" : "earliest"}] $settle]
  foreach pin [lrange $missing 0 9] {
    puts $handle "scan_en: not timed: $pin"
  }
  close $handle
  report_checks -from [get_ports scan_en] -to [get_property $worst_end endpoint] -path_delay $type -digits 1 >> $report
  return [llength $missing]
}
