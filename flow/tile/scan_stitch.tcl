# one chain from scan_in to scan_out by place: up the west half and down the east half, in bands
# of five rows, turning at the end of each band; every SDFH inverts, which the chain allows
# The flops behind one clock gate follow each other at the place of their gate's centre, since
# a chain that hops between gated branches needs hold delay at nearly every hop.
set block [ord::get_db_block]
set band [expr {5 * $kit_row_height}]
set middle [expr {$tile_side / 2}]

proc tour_key {x y} {
  set row [expr {int($y / $::band)}]
  expr {$row * 1000.0 + ($row % 2 ? -$x : $x)}
}

set flops {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [[$inst findITerm CLK] getNet]
  set gate [$clock getFirstOutput]
  set group ""
  if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
    set group [$clock getName]
    dict lappend groups $group [list $x $y]
  }
  lappend flops [list $inst $x $y $group]
}

# gated flops take their group's centre, then their own place within it
set west {}
set east {}
foreach flop $flops {
  lassign $flop inst x y group
  set own [tour_key $x $y]
  if {$group ne ""} {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $groups $group]
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
  }
  set key [list [tour_key $x $y] $own]
  if {$x < $middle} {
    lappend west [list $key $inst]
  } else {
    lappend east [list $key $inst]
  }
}
proc key_compare {a b} {
  foreach first [lindex $a 0] second [lindex $b 0] {
    if {$first < $second} {
      return -1
    } elseif {$first > $second} {
      return 1
    }
  }
  return 0
}
set order [concat \
  [lsort -command key_compare -increasing $west] \
  [lsort -command key_compare -decreasing $east]]

set previous [[$block findBTerm scan_in] getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in]
  [$block findBTerm scan_in] connect $previous
}
set count 0
foreach entry $order {
  set flop [lindex $entry 1]
  [$flop findITerm SI] connect $previous
  set output [$flop findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_chain_$count]
    $output connect $previous
  }
  incr count
}

# scan_out's tie cell gives way to the last flop, behind a port buffer
set port_net [[$block findBTerm scan_out] getNet]
set driver [[$port_net getFirstOutput] getInst]
if {[string match TIE* [[$driver getMaster] getName]] && [$port_net getITermCount] == 1} {
  odb::dbInst_destroy $driver
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
  [$buffer findITerm Y] connect $port_net
  set pin [lindex [[lindex [[$block findBTerm scan_out] getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin xMin] [ord::microns_to_dbu [expr {2 * $kit_row_height}]]
  $buffer setPlacementStatus PLACED
} elseif {[string match BUF* [[$driver getMaster] getName]] && [$port_net getITermCount] == 1} {
  set buffer $driver
  set tie_net [[$buffer findITerm A] getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIE* [[$tie getMaster] getName]] || [$tie_net getITermCount] != 2} {
    error "scan_stitch: scan_out's buffer is driven by [$tie getName], not by a tie cell alone"
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
} else {
  error "scan_stitch: scan_out is driven by [$driver getName], neither a tie cell nor its buffer"
}
[$buffer findITerm A] connect $previous
global_connect

# walk the chain back from the port: every flop once, ending at scan_in
set net [[$buffer findITerm A] getNet]
set walked 0
while {$net ne [[$block findBTerm scan_in] getNet]} {
  set flop [[$net getFirstOutput] getInst]
  if {![string match SDFH* [[$flop getMaster] getName]] || $walked > $count} {
    error "scan_stitch: the chain breaks at [$net getName]"
  }
  set net [[$flop findITerm SI] getNet]
  incr walked
}
if {$walked != $count} {
  error "scan_stitch: $walked flops on the chain, not $count"
}

puts "scan_stitch: $count flops, [llength $west] in the west half, [dict size $groups] clock gate groups"
