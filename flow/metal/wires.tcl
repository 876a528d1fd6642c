# Wires of routed nets as their decoder's steps, drawn again from those steps, and held as special
# wiring while the router works on other nets.

# length (um) and cut count of a net's wire
proc wire_size {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0.0 0}
  }
  set cuts 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      incr cuts
    }
  }
  return [list [ord::dbu_to_microns [$wire getLength]] $cuts]
}

proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set code [$decoder next]] != 12} {
    switch -- $code {
      0 - 1 {
        set start [expr {$code == 0 ? [$decoder getLayer] : [$decoder getJunctionValue]}]
        set type [$decoder getWireType]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list path $start $type $rule]
      }
      4 { lappend steps [list addPoint {*}[$decoder getPoint]] }
      5 { lappend steps [list addPoint {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list addVia [$decoder getVia]] }
      7 { lappend steps [list addTechVia [$decoder getTechVia]] }
      8 { lappend steps [list addRect {*}[$decoder getRect]] }
      9 { lappend steps [list addITerm [$decoder getITerm]] }
      10 { lappend steps [list addBTerm [$decoder getBTerm]] }
      default { error "wires: wire step $code is not redrawn" }
    }
  }
  return $steps
}

proc draw_wire {net steps} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lassign $step kind]
    if {$kind eq "path"} {
      lassign $values start type rule
      if {$rule eq ""} {
        $encoder newPath $start $type
      } else {
        $encoder newPath $start $type $rule
      }
    } else {
      $encoder $kind {*}$values
    }
  }
  $encoder end
}

# Every routed net but the given ones becomes special wiring, shape for shape, so that the router
# neither trims nor patches it. A net with a wider rule keeps its extra spacing by widening the held
# shapes. Returns the held nets with their wires' steps.
proc hold_nets {block routed} {
  set held {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[lsearch -exact $routed $net] >= 0 || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    set boxes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend boxes [list $via {*}[$shape getViaXY] NONE]
        continue
      }
      set layer [$shape getTechLayer]
      set grow 0
      if {$rule ne "NULL" && [$layer getRoutingLevel] >= 2} {
        set grow [expr {max(0, [[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing])}]
      }
      lappend boxes [list $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
        [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE]
    }
    dict set held $net [wire_steps $wire]
    odb::dbWire_destroy $wire
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $special {*}$box
    }
  }
  return $held
}

# the held nets get their own wires back, which must read exactly as before
proc release_nets {held} {
  set changed 0
  dict for {net steps} $held {
    $net destroySWires
    $net clearSpecial
    draw_wire $net $steps
    if {[wire_steps [$net getWire]] ne $steps} {
      puts "wires: [$net getName] was not drawn back as it was"
      incr changed
    }
  }
  if {$changed} {
    error "wires: $changed held nets changed"
  }
}
