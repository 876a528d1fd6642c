# incoming registers ahead of the mean arrival of the top's fab_clk registers at FF, in ps, as the
# tree's levels allow (Specification, Release 2.3)
set band_offset_target 12

# Hold repair keeps its margin of 5 ps but pads no end that already meets it. By default it also
# pads ends that meet the margin narrowly, which put most of release 2.1's buffers on the track
# inputs (Specification, Release 2.3).
set hold_repair_options {-hold_missed_only}

# Hold repair times the tiles' checks with 25 ps of hold uncertainty at their clock pins instead of the
# clock's 10 ps, because the tiles' views leave out the tiles' own derates. Without this, flat timing of
# the two levels misses hold by 5.6 ps at FF on a scan input into a tile (Specification, Release 2.3).
set tile_hold_uncertainty 25

set band_segments {
  u_band_north 0 u_band_north 1 u_band_north 2 u_band_north 3
  u_band_south 0 u_band_south 1 u_band_south 2 u_band_south 3
  u_band_west 0 u_band_west 1 u_band_east 0 u_band_east 1
}

# mean arrival of a segment's incoming or outgoing registers, midway between early and late as the
# port budgets count it
proc band_mean_arrival {band segment scene kind} {
  set sum 0.0
  set count 0
  foreach flop [get_cells "$band.g_segment\\\[$segment\\\].g_track*.$kind*"] {
    lassign [clock_arrival [get_pins -of_objects $flop -filter "name == CLK"] $scene] early late
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "band: no $kind registers in $band\[$segment\]"
  }
  expr {$sum / $count}
}

# incoming clock gates hung higher in the tree
# Each segment's incoming gate moves up its own branch to the buffer input whose arrival brings the
# incoming registers nearest the target ahead of the mean, at FF. Buffers left with no load are taken
# out.
proc offset_incoming_gates {} {
  global band_segments band_offset_target
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  set mean [mean_clock_arrival fab_clk fast]
  puts [format "band offset: mean fab_clk arrival at FF %.1f ps" $mean]
  foreach {band segment} $band_segments {
    set gate [$block findInst "$band.g_segment\[$segment\].u_incoming_clock_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "band: no incoming clock gate in $band\[$segment\]"
    }
    set outgoing [band_mean_arrival $band $segment fast outgoing]
    set incoming [band_mean_arrival $band $segment fast incoming]
    set wanted [expr {$incoming - ($mean - $band_offset_target)}]

    set clock_pin [$gate findITerm CLK]
    set at_gate [lindex [clock_arrival [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"] fast] 1]
    set best_net [$clock_pin getNet]
    set best_gain 0.0
    set net $best_net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
      set input [get_pins -of_objects [get_cells [$buffer getName]] -filter "name == A"]
      set gain [expr {$at_gate - [lindex [clock_arrival $input fast] 1]}]
      if {abs($gain - $wanted) < abs($best_gain - $wanted)} {
        set best_gain $gain
        set best_net $net
      }
    }

    set old_net [$clock_pin getNet]
    if {$best_net ne $old_net} {
      $clock_pin disconnect
      $clock_pin connect $best_net
      set net $old_net
      while {[$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
        set buffer [[$net getFirstOutput] getInst]
        set net [[$buffer findITerm A] getNet]
        odb::dbNet_destroy [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
      }
    }
    puts [format "band offset %s\[%d\]: incoming %.1f ps after the mean, %.1f ps ahead of outgoing, gate moved up %.1f ps for %.1f ps wanted" \
      $band $segment [expr {$incoming - $mean}] [expr {$outgoing - $incoming}] $best_gain $wanted]
  }
}

# chain 8 by clock gate through the band
# Each segment's registers take the place of its first register on the tour, outgoing gate by gate
# and then incoming back the other way, so an incoming register links to an outgoing one only where
# two segments join.
proc band_scan_keys {entries} {
  set segments {}
  set others {}
  foreach entry $entries {
    lassign $entry position inst
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_band_\w+\.g_segment\[\d+\])\.g_track\[(\d+)\]\.(incoming|outgoing)} $name -> segment track kind]} {
      dict lappend segments $segment [list $position $inst $track $kind]
    } else {
      lappend others $entry
    }
  }
  set keyed $others
  dict for {segment members} $segments {
    set start [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    set tracks {}
    set incoming {}
    foreach member $members {
      lassign $member position inst track kind
      if {$kind eq "outgoing"} {
        dict lappend tracks $track [list $position $inst]
      } else {
        lappend incoming [list $position $inst]
      }
    }
    set track_order [lsort -real -index 1 [lmap {track flops} $tracks {
      list $track [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]] / [llength $flops]}]
    }]]
    set order {}
    foreach entry $track_order {
      foreach flop [lsort -real -index 0 [dict get $tracks [lindex $entry 0]]] {
        lappend order [lindex $flop 1]
      }
    }
    foreach flop [lsort -real -decreasing -index 0 $incoming] {
      lappend order [lindex $flop 1]
    }
    set rank 0
    foreach inst $order {
      lappend keyed [list [expr {$start + 1e-6 * $rank}] $inst]
      incr rank
    }
  }
  return $keyed
}
