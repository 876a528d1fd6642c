set corners {slow fast}
source flow/cluster/setup.tcl
set eco build/eco/cluster
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]
source $eco/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# fill is taken out for the new cells and put back where they leave room
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# every start cell stays where it is
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}

proc buffer_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the port that clocks a register, through the tree's buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer_cell $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The netlist names an output port's net, which the layout drives through the port buffer, and an
# input port's net, which reaches the logic through one. New loads take the inner net.
proc layout_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the layout"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [[$net getFirstOutput] getInst]
      if {![buffer_cell $driver]} {
        error "eco: port [$bterm getName] has no buffer"
      }
      return [[$driver findITerm A] getNet]
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1 || ![buffer_cell [[lindex $loads 0] getInst]]} {
      error "eco: input port [$bterm getName] has no single buffer"
    }
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# nets of the new cones, then their registers and gates
set nets {}
set added {}
set count 0
foreach gate $eco_gates {
  lassign $gate name
  dict set nets $name [odb::dbNet_create $block eco_net_[incr count]]
}

foreach register $eco_registers {
  lassign $register name cell clock
  regsub {^\\} $name {} name
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
    error "eco: register $name is a $cell, which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  lappend added $flop
  set output [odb::dbNet_create $block eco_net_[incr count]]
  [$flop findITerm QN] connect $output
  dict set nets "new:\\$name:QN" $output
  dict set nets "new:$name:QN" $output
}

proc resolve {reference} {
  global nets
  if {[dict exists $nets $reference]} {
    return [dict get $nets $reference]
  }
  if {[regexp {^old:(.*):(\w+)$} $reference -> name pin]} {
    regsub {^\\} $name {} name
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name, which drives a net of the new cones, is not in the layout"
    }
    return [layout_net [[[$inst findITerm $pin] getNet] getName]]
  }
  if {[string match port:* $reference]} {
    return [layout_net [string range $reference 5 end]]
  }
  error "eco: no net for $reference"
}

set index 0
foreach gate $eco_gates {
  lassign $gate name cell source pins
  set inst [odb::dbInst_create $block [$db findMaster $cell] eco_[incr index]]
  lappend added $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# the changed endpoints take their new cones; what fed them before is swept below
set loose {}
foreach endpoint $eco_endpoints {
  lassign $endpoint place root
  set words [split $place " "]
  if {[lindex $words 0] eq "output"} {
    set bterm [$block findBTerm [lindex $words 1]]
    set driver [[[$bterm getNet] getFirstOutput] getInst]
    if {![buffer_cell $driver]} {
      error "eco: output [lindex $words 1] has no port buffer"
    }
    set iterm [$driver findITerm A]
  } else {
    regsub {^\\} [lindex $words 1] {} name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name is not in the layout"
    }
    set iterm [$inst findITerm [lindex $words 2]]
  }
  set kept [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend loose [list $old $root]
  }
  $iterm connect [resolve $root]
  [$iterm getInst] setDoNotTouch $kept
}

# new registers join their neighbours' clock leaf and scan enable, and the chain of the register
# that the patch names beside them in its own module
proc scan_successor {net} {
  set seen {}
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[buffer_cell $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {[lsearch -exact $seen $next] < 0} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

foreach register $eco_registers {
  lassign $register name cell clock
  regsub {^\\} $name {} name
  set flop [$block findInst $name]
  set module [string range $name 0 [string last . $name]]
  set neighbour ""
  foreach inst $start_cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string first $module [$inst getName]] == 0 &&
        [clock_port [$inst findITerm CLK]] eq $clock} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq ""} {
    error "eco: no scan register of $module on $clock beside $name"
  }
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set successors [scan_successor [[$neighbour findITerm QN] getNet]]
  if {[llength $successors] != 1} {
    error "eco: [$neighbour getName] has [llength $successors] scan successors"
  }
  set next [lindex $successors 0]
  lappend loose [list [$next getNet] ""]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$neighbour findITerm QN] getNet]
  puts "eco: $name on [$neighbour getName]'s clock leaf, in its chain before [[$next getInst] getName]"
}

# gates and buffers that drive nothing any more
set removed {}
set surviving {}
set old_places {}
while {[llength $loose]} {
  set loose [lassign $loose entry]
  lassign $entry net root
  if {[catch {$net getName}]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    lappend surviving $net
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      error "eco: [$inst getName] would be left without loads"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend loose [list [$iterm getNet] $root]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    if {$root ne ""} {
      set box [$inst getBBox]
      dict lappend old_places $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set start_cells [lsearch -all -inline -not -exact $start_cells $inst]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# A new gate starts where the cones it replaces lay, else between the cells that drive it and the
# cells it drives.
set serves {}
dict for {root places} $old_places {
  set queue [list [resolve $root]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $added [$driver getInst]] < 0 ||
        [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    dict lappend serves $inst {*}$places
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}

foreach inst $added {
  if {[dict exists $serves $inst]} {
    set places [dict get $serves $inst]
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
    continue
  }
  set x 0
  set y 0
  set neighbours 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set others [$net getITerms]
    } else {
      set others [list [$net getFirstOutput]]
    }
    foreach other $others {
      if {$other eq "NULL"} {
        continue
      }
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        set box [$cell getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr neighbours
      }
    }
  }
  if {!$neighbours} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $neighbours}] [expr {$y / $neighbours}]
  $inst setPlacementStatus PLACED
}

add_global_connection -net VDD_AON -inst_pattern {(?!u_tile_).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_FAB -inst_pattern {u_tile_[01]_[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}

set taken {}
foreach inst $added {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set refilled 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x2 [expr {$x + [$cell getWidth]}]
  set y2 [expr {$y + [$cell getHeight]}]
  set free 1
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
puts "eco: [llength $fillers] fill cells, $refilled put back"

# nets whose pins changed, for the router
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net $surviving {
  if {![catch {$net getName} name]} {
    dict set touched $name 1
  }
}

set out [open $eco/patch.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $out "added [$inst getName] [[$inst getMaster] getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
foreach entry $removed {
  puts $out "removed $entry"
}
foreach name [lsort [dict keys $touched]] {
  puts $out "touched $name"
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed"

write_db $eco/1_patch.odb
