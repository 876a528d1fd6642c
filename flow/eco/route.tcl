set corners {slow fast}
source flow/cluster/setup.tcl
set_thread_count 8
set eco build/eco/cluster
read_db $eco/1_patch.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the nets whose pins changed
set touched {}
set in [open $eco/patch.txt]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "touched"} {
    lappend touched [$block findNet [lindex $line 1]]
  }
}
close $in

proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set code [$decoder next]
    switch -- $code {
      0 {
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list path [$decoder getLayer] [$decoder getWireType] $rule]
      }
      1 {
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType] $rule]
      }
      4 { lappend steps [list point {*}[$decoder getPoint]] }
      5 { lappend steps [list point {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getVia]] }
      7 { lappend steps [list tech_via [$decoder getTechVia]] }
      8 { lappend steps [list rect {*}[$decoder getRect]] }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      12 { break }
      default { error "route: wire of [$net getName] has step $code, which is not redrawn" }
    }
  }
  return $steps
}

proc draw_wire {net steps} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path -
      junction {
        lassign $args start type rule
        if {$rule eq ""} {
          $encoder newPath $start $type
        } else {
          $encoder newPath $start $type $rule
        }
      }
      point { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      tech_via { $encoder addTechVia {*}$args }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm {*}$args }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
}

# Every other net is held as special wiring for the route, shape for shape, since the router trims
# and patches the regular wires of nets that it passes. Afterwards each gets its own wire back.
# A net whose wires cross a new cell on the layers of the cell's own pins and obstructions is
# routed again too.
proc top_level {master} {
  set top 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set top [expr {max($top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

set margin [ord::microns_to_dbu 0.05]
set footprints {}
foreach line [split [read [open $eco/patch.txt]] "\n"] {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    set box [$inst getBBox]
    lappend footprints [list [top_level [$inst getMaster]] [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc over_new_cell {level x1 y1 x2 y2} {
  global footprints
  foreach box $footprints {
    lassign $box top bx1 by1 bx2 by2
    if {$level <= $top && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

proc wire_shapes {net} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [$shape getTechVia] [[[$shape getTechVia] getBottomLayer] getRoutingLevel] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [[$shape getTechLayer] getRoutingLevel] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set held {}
set crossing {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] >= 0 || [$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set shapes [wire_shapes $net]
  set displaced 0
  foreach item $shapes {
    if {[over_new_cell {*}[lrange $item 2 6]]} {
      set displaced 1
      break
    }
  }
  if {$displaced} {
    lappend crossing $net
  } else {
    lappend held $net $shapes
  }
}
set out [open $eco/2_route.crossing.txt w]
foreach net $crossing {
  puts $out "touched [$net getName]"
}
close $out

# the touched nets and those crossing new cells lose their wires and get new guides
global_route -start_incremental
foreach net [concat $touched $crossing] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router also trims and patches the wires of nets that it passes, so every other net is held as
# special wiring, shape for shape, and gets its own wire back afterwards. A clock's wider spacing is
# kept by widening its held shapes by the difference.
set kept {}
foreach {net shapes} $held {
  dict set kept $net [wire_steps $net]
  set rule [$net getNonDefaultRule]
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    lassign $item kind layer level x1 y1 x2 y2 x y
    if {$kind eq "via"} {
      odb::dbSBox_create $special $layer $x $y NONE
      continue
    }
    if {$rule ne "NULL" && $level >= 2} {
      set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      if {$extra > 0} {
        set x1 [expr {$x1 - $extra}]
        set y1 [expr {$y1 - $extra}]
        set x2 [expr {$x2 + $extra}]
        set y2 [expr {$y2 + $extra}]
      }
    }
    odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
  }
}
puts "route: [dict size $kept] nets held, [llength $touched] touched and [llength $crossing] over new cells routed"

detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $eco/2_route.drc.rpt

dict for {net steps} $kept {
  $net destroySWires
  $net clearSpecial
  draw_wire $net $steps
}
drt::check_drc -output_file $eco/2_route.check.rpt

write_db $eco/2_route.odb
