# one chain from scan_in to scan_out by place: up the west half and down the east half, in bands
# of five rows, turning at the end of each band; every SDFH inverts, which the chain allows
set block [ord::get_db_block]
set band [expr {5 * $kit_row_height}]
set middle [expr {$tile_side / 2}]
set west {}
set east {}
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
  set row [expr {int($y / $band)}]
  set key [expr {$row * 1000.0 + ($row % 2 ? -$x : $x)}]
  if {$x < $middle} {
    lappend west [list $key $inst]
  } else {
    lappend east [list $key $inst]
  }
}
set order [concat \
  [lsort -real -increasing -index 0 $west] \
  [lsort -real -decreasing -index 0 $east]]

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

puts "scan_stitch: $count flops, [llength $west] in the west half"
