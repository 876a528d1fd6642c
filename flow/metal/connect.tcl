# Stage 1 of release 2.2's metal-only change: the map's connections made by name on a copy of
# release 2.1's routed cluster, the touched nets' wires destroyed, and those nets alone given new
# routing guides by incremental global route. Every pin is first checked against the map's net
# before the change; a mismatch stops the stage before anything is changed.
source flow/cluster/setup.tcl
source flow/metal/map.tcl
source flow/metal/wires.tcl
set map_file $::env(METAL_MAP)
read_db $build/start.odb
set block [ord::get_db_block]
set map [read_change_map $map_file]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "connect: no instance $name"
  }
  return $inst
}

proc find_iterm {block name pin} {
  set iterm [[find_inst $block $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "connect: $name has no pin $pin"
  }
  return $iterm
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# every pin as the map says it is now; the new nets not there yet
set mismatches 0
foreach connection [dict get $map connect] {
  lassign $connection name pin now after
  set current [net_name [[find_iterm $block $name $pin] getNet]]
  if {$current ne $now} {
    puts "connect: MISMATCH $name/$pin is on $current, the map says $now"
    incr mismatches
  }
}
foreach entry [dict get $map new] {
  if {[$block findNet [lindex $entry 0]] ne "NULL"} {
    puts "connect: MISMATCH net [lindex $entry 0] exists already"
    incr mismatches
  }
}
foreach entry [concat [dict get $map used] [dict get $map freed]] {
  find_inst $block [lindex $entry 0]
}
if {$mismatches} {
  error "connect: $mismatches pins or nets differ from the map; nothing was changed"
}

# pins and wire of every net that the map names, before the change
set names [change_nets $map]
set before [open $build/nets_before.txt w]
puts $before "net pins length_um cuts"
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    puts $before [format "%s %d %.3f %d" $name [llength [$net getITerms]] {*}[wire_size $net]]
  }
}
close $before

# The incremental global route follows the connections made between its start and its end.
global_route -start_incremental

foreach entry [dict get $map new] {
  odb::dbNet_create $block [lindex $entry 0]
  puts "connect: new net [lindex $entry 0]"
}

# Spares, their tie nets and the freed gates may be dont_touch, which refuses the edit, so the flags
# are lifted around each connection and set again; the freed gates become dont_touch like the spares.
foreach connection [dict get $map connect] {
  lassign $connection name pin now after
  set inst [find_inst $block $name]
  set iterm [find_iterm $block $name $pin]
  set nets [list [$iterm getNet]]
  if {$after ne "-"} {
    lappend nets [$block findNet $after]
  }
  set kept [list [$inst isDoNotTouch]]
  foreach net $nets {
    if {$net ne "NULL"} {
      lappend kept [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$after ne "-"} {
    $iterm connect [$block findNet $after]
  }
  $inst setDoNotTouch [lindex $kept 0]
  set index 1
  foreach net $nets {
    if {$net ne "NULL"} {
      $net setDoNotTouch [lindex $kept $index]
      incr index
    }
  }
  puts "connect: $name/$pin from $now to $after"
}
foreach entry [dict get $map freed] {
  [find_inst $block [lindex $entry 0]] setDoNotTouch 1
}

# the touched nets lose their wires; a net left with no pin is removed
set routed {}
set emptied {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "connect: net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied $net
  } else {
    lappend routed $name
  }
}
global_route -end_incremental
foreach net $emptied {
  puts "connect: net [$net getName] has no pin left and is removed"
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

# the nets that the route stage routes, and their pins after the change
set out [open $build/nets_routed.txt w]
foreach name $routed {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $out "$name [llength $pins] [join $pins { }]"
}
close $out

write_db $build/1_connect.odb
