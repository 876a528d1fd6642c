# worst path through each port of the top, as its arrival at the port and its slack, one line a port
# and check
proc port_line {out port direction check ends} {
  if {![llength $ends]} {
    puts $out "port [get_full_name $port] $direction $check untimed"
    return
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  # the port is the last point of a path to an output and the first of a path from an input
  set point [lindex $points [expr {$direction eq "output" ? "end" : 0}]]
  puts $out [format "port %s %s %s arrival %.3f slack %.3f" [get_full_name $port] $direction $check \
    [get_property $point arrival] [get_property $end slack]]
}

proc port_report {file pattern} {
  set out [open $file w]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach port [get_ports $pattern] {
    set direction [get_property $port direction]
    if {[get_full_name $port] in $clocks} {
      continue
    }
    foreach {delay check} {max setup min hold} {
      if {$direction eq "output"} {
        port_line $out $port $direction $check [find_timing_paths -to $port -path_delay $delay]
      } else {
        port_line $out $port $direction $check [find_timing_paths -from $port -path_delay $delay]
      }
    }
  }
  close $out
}
