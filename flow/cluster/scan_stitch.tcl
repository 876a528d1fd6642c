# chains 8 (fab_clk) and 9 (apb_clk) of the always-on scan flops, by place
# Each chain follows a tour from its scan_in port back to its scan_out port on the west edge,
# and every flop takes its turn where it lies nearest the tour. Every SDFH inverts, which the
# chains allow.
set block [ord::get_db_block]

# the port that clocks a register, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# distance along a tour to the point of it nearest x y
proc tour_position {tour x y} {
  set best_distance 1e30
  set best_position 0
  set start 0
  for {set i 0} {$i + 3 < [llength $tour]} {incr i 2} {
    lassign [lrange $tour $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set t [expr {(($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / ($length * $length)}]
    set t [expr {min(1.0, max(0.0, $t))}]
    set distance [expr {hypot($x0 + $t * ($x1 - $x0) - $x, $y0 + $t * ($y1 - $y0) - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_position [expr {$start + $t * $length}]
    }
    set start [expr {$start + $length}]
  }
  return $best_position
}

# tours
# Chain 8 runs east along the north half of the spine, round the north half of the bands and down
# the west band, then round the south half and back west along the south half of the spine.
# Chain 9 runs out and back through the spine, where the apb logic lies.
set spine_middle [expr {$band_ns + $tile_side + $spine_height / 2}]
set north_lane [expr {$spine_middle + $spine_height / 4}]
set south_lane [expr {$spine_middle - $spine_height / 4}]
set west [expr {$band_ew / 2}]
set east [expr {$cluster_width - $band_ew / 2}]
set north [expr {$cluster_height - $band_ns / 2}]
set south [expr {$band_ns / 2}]
set chains [dict create \
  8 [list fab_clk [list 0 $north_lane $east $north_lane $east $north $west $north $west $south \
    $east $south $east $south_lane 0 $south_lane]] \
  9 [list apb_clk [list 0 $north_lane $cluster_width $north_lane $cluster_width $south_lane 0 $south_lane]]]

# flops of each chain in tour order
foreach chain [dict keys $chains] {
  dict set members $chain {}
}
set foreign {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock [clock_port [$inst findITerm CLK]]
  set chain ""
  dict for {number entry} $chains {
    if {[lindex $entry 0] eq $clock} {
      set chain $number
    }
  }
  if {$chain eq ""} {
    lappend foreign [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend members $chain [list [tour_position [lindex [dict get $chains $chain] 1] $x $y] $inst]
}
if {[llength $foreign]} {
  error "scan_stitch: [llength $foreign] scan flops on no chain's clock, such as [lindex $foreign 0]"
}

# A synchronizer's second stage follows its first, so that the first stage feeds nothing
# but the second and never ends a chain.
proc chain_order {entries} {
  set order {}
  set seconds {}
  foreach entry [lsort -real -index 0 $entries] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    if {[regexp {^(.*_sync)\.q\$} $name -> sync]} {
      dict set seconds $sync $inst
    }
  }
  foreach entry [lsort -real -index 0 $entries] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    if {[regexp {^(.*_sync)\.q\$} $name]} {
      continue
    }
    lappend order $inst
    if {[regexp {^(.*_sync)\.stage\$} $name -> sync]} {
      if {![dict exists $seconds $sync]} {
        error "scan_stitch: $name has no second stage on its chain"
      }
      lappend order [dict get $seconds $sync]
      dict unset seconds $sync
    }
  }
  foreach inst [dict values $seconds] {
    lappend order $inst
  }
  return $order
}

foreach chain [dict keys $chains] {
  set entries [dict get $members $chain]
  if {$chain == 8 && [info procs band_scan_keys] ne ""} {
    set entries [band_scan_keys $entries]
  }
  set order [chain_order $entries]
  if {![llength $order]} {
    error "scan_stitch: chain $chain has no flops"
  }

  # scan_in to the first flop, each flop to the next
  set input [$block findBTerm scan_in\[$chain\]]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $input connect $previous
  }
  set count 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$count]
      $output connect $previous
    }
    incr count
  }

  # the last flop takes scan_out's buffer from the tie cell that the RTL's constant left
  set port [$block findBTerm scan_out\[$chain\]]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set tie_net [[$buffer findITerm A] getNet]
  set tie [[$tie_net getFirstOutput] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\]'s buffer is driven by [$tie getName], not by a tie cell"
  }
  [$buffer findITerm A] disconnect
  if {[$tie_net getITermCount] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # The chain reaches the port only in test mode, so that scan_out stays low in functional
  # operation, as the RTL ties it.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  $gate setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
  $gate setPlacementStatus PLACED

  # walk the chain back from the port: every flop once, ending at scan_in
  set net [[$gate findITerm A] getNet]
  set walked 0
  while {$net ne [$input getNet]} {
    set flop [[$net getFirstOutput] getInst]
    if {![string match SDFH* [[$flop getMaster] getName]] || $walked > $count} {
      error "scan_stitch: chain $chain breaks at [$net getName]"
    }
    if {$walked == 0 && [regexp {_sync\.stage\$} [$flop getName]]} {
      error "scan_stitch: chain $chain ends on the first stage [$flop getName]"
    }
    set net [[$flop findITerm SI] getNet]
    incr walked
  }
  if {$walked != $count} {
    error "scan_stitch: $walked flops on chain $chain, not $count"
  }
  puts "scan_stitch: chain $chain, $count flops"
}
