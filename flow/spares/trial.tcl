# metal-only change on a routed level, in its scratch copy
set level $::env(TRIAL_LEVEL)
set trial $::env(TRIAL_DIR)
set corners {slow fast}
source flow/$level/setup.tcl
read_db $trial/start.odb
set ::clock_tree_built 1
source flow/$level/timing.tcl
set block [ord::get_db_block]

# spare input, the pin whose net it takes, top routing layer
set changes {
  tile {spare_t22_inv0 A {g_side\[0\].g_track\[5\].u_mux.g_slot\[2\].value\[6\]$_SDFF_PP0_} D M6}
  cluster {spare_command_inv0 A {u_command_crossing.u_acknowledge_sync.stage$_DFF_P_} D M7}
}
lassign [dict get $changes $level] spare_name spare_pin source_name source_pin top_layer

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "trial: no instance $name"
  }
  return $inst
}

set spare [find_inst $spare_name]
set spare_iterm [$spare findITerm $spare_pin]
set tie [$spare_iterm getNet]
if {$tie eq "NULL" || ![string match spare_*_zero [$tie getName]]} {
  error "trial: $spare_name/$spare_pin is not on a tie-low net"
}
set target [[[find_inst $source_name] findITerm $source_pin] getNet]
if {$target eq "NULL" || [$target getSigType] ne "SIGNAL"} {
  error "trial: $source_name/$source_pin has no signal net"
}
set touched [list $target $tie]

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

set before {}
foreach net $touched {
  dict set before [$net getName] [list [llength [$net getITerms]] {*}[wire_size $net]]
}

# The spare and its tie net are dont_touch, which refuses the edit, so the flags are lifted around it.
global_route -start_incremental
set kept_inst [$spare isDoNotTouch]
set kept_tie [$tie isDoNotTouch]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$spare_iterm disconnect
$spare_iterm connect $target
$spare setDoNotTouch $kept_inst
$tie setDoNotTouch $kept_tie
puts "trial: $spare_name/$spare_pin from [$tie getName] to [$target getName]"

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# a wire as its decoder steps, and drawn again from them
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
      default { error "trial: wire step $code is not redrawn" }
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

# Every other routed net is held as special wiring, shape for shape, because the router trims and
# patches the regular wires of nets it passes. A net with a wider rule keeps its extra spacing by
# widening the held shapes.
set held {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] >= 0 || [$net getWire] eq "NULL" || [$net isSpecial]} {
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
puts "trial: [dict size $held] nets held, [llength $touched] routed"

# The router's closing count includes the held shapes, widened ones too, so the check after they are
# drawn back is the one to read.
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $trial/route.drc.rpt

# held nets get their own wires back, and must read exactly as before
set changed 0
dict for {net steps} $held {
  $net destroySWires
  $net clearSpecial
  draw_wire $net $steps
  if {[wire_steps [$net getWire]] ne $steps} {
    puts "trial: [$net getName] was not drawn back as it was"
    incr changed
  }
}
if {$changed} {
  error "trial: $changed held nets changed"
}

set out [open $trial/rerouted.txt w]
puts $out "net pins_before pins_after length_um_before length_um_after cuts_before cuts_after"
foreach net $touched {
  lassign [dict get $before [$net getName]] pins length cuts
  lassign [wire_size $net] new_length new_cuts
  set line [format "%s %d %d %.3f %.3f %d %d" [$net getName] $pins [llength [$net getITerms]] $length $new_length \
    $cuts $new_cuts]
  puts $out $line
  puts "trial: rerouted $line"
}
close $out

check_antennas
drt::check_drc -output_file $trial/final.drc.rpt

write_db $trial/final.odb
write_def $trial/final.def
