# The change's map (metal/r11_5.map): the connections to make, each with the net its pin is on
# before the change, the nets it creates, the spares it uses and the gates it frees.
proc read_change_map {path} {
  set map [dict create connect {} new {} used {} freed {}]
  set in [open $path]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set kind [lindex $fields 0]
    set counts {connect 5 new 2 used 2 freed 3}
    if {![dict exists $counts $kind] || [llength $fields] != [dict get $counts $kind]} {
      close $in
      error "map: $path line $number is not read: $line"
    }
    dict lappend map $kind [lrange $fields 1 end]
  }
  close $in
  if {[llength [dict get $map connect]] == 0} {
    error "map: $path has no connection"
  }
  return $map
}

# the nets that the map names, before and after
proc change_nets {map} {
  set nets {}
  foreach connection [dict get $map connect] {
    lassign $connection instance pin now after
    foreach net [list $now $after] {
      if {$net ne "-" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}
