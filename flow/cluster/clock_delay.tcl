# arrival of the rising fab_clk edge at a pin in one scene, early and late
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(fab_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_delay: no fab_clk arrival at $pin in $scene"
  }
  list $early $late
}

# a tile's clock tree delay from its timing view, min_ or max_clock_tree_path, rising, at a slew
proc tile_tree_delay {corner kind slew} {
  set file [open $::tile_views/tile_$corner.lib]
  set text [read $file]
  close $file
  set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
  if {$at < 0} {
    error "clock_delay: no $kind clock tree path in the $corner view of the tile"
  }
  set values [quoted_after $text "values(" [string first "cell_rise(" $text $at]]
  set template [string range $text [expr {[string first "cell_rise(" $text $at] + 10}] \
    [expr {[string first ")" $text [string first "cell_rise(" $text $at]] - 1}]]
  set index [quoted_after $text "index_1(" [string first "lu_table_template($template)" $text]]
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set s0 [lindex $index [expr {$i - 1}]]
  set s1 [lindex $index $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# the quoted text after the first key from a place in a Liberty file
proc quoted_after {text key from} {
  set start [expr {[string first "$key\"" $text $from] + [string length $key] + 1}]
  string range $text $start [expr {[string first "\"" $text $start] - 1}]
}

# boundary registers against the tile registers that feed them
# Each band segment faces one tile. Its outgoing registers must be clocked no later than that
# tile's earliest registers and no more than the limit earlier than its latest, all on the late
# edge of the scene.
set segment_tiles {
  u_band_north 0 u_tile_0_0 u_band_north 1 u_tile_0_1 u_band_north 2 u_tile_0_2 u_band_north 3 u_tile_0_3
  u_band_south 0 u_tile_1_0 u_band_south 1 u_tile_1_1 u_band_south 2 u_tile_1_2 u_band_south 3 u_tile_1_3
  u_band_west 0 u_tile_0_0 u_band_west 1 u_tile_1_0 u_band_east 0 u_tile_0_3 u_band_east 1 u_tile_1_3
}
set skew_limits {slow 100 typical 100 fast 50}

# cells of the tiles' delay chains, of one footprint
set tile_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# outgoing (or incoming) band registers of a segment, earliest and latest late arrival
proc band_arrivals {band segment scene {kind outgoing}} {
  set first 1e30
  set last -1e30
  foreach flop [get_cells "$band.g_segment\\\[$segment\\\].g_track*.$kind*"] {
    set late [lindex [clock_arrival [get_pins -of_objects $flop -filter "name == CLK"] $scene] 1]
    set first [expr {min($first, $late)}]
    set last [expr {max($last, $late)}]
  }
  list $first $last
}

# a tile's registers, earliest and latest late arrival, from its pin and its view
proc tile_arrivals {tile scene} {
  set pin [get_pins $tile/fab_clk]
  set late [lindex [clock_arrival $pin $scene] 1]
  sta::redirect_string_begin
  report_slews -scene $scene $pin
  set slews [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $slews -> early_slew slew]} {
    error "clock_delay: no slew at $tile/fab_clk in $scene"
  }
  list [expr {$late + [tile_tree_delay $scene min $slew]}] [expr {$late + [tile_tree_delay $scene max $slew]}]
}

proc band_skew {scene} {
  global segment_tiles skew_limits
  set worst_lag -1e30
  set worst_lead -1e30
  foreach {band segment tile} $segment_tiles {
    lassign [tile_arrivals $tile $scene] first last
    lassign [band_arrivals $band $segment $scene] band_first band_last
    set lag [expr {$band_last - $first}]
    set lead [expr {$last - $band_first}]
    set worst_lag [expr {max($worst_lag, $lag)}]
    set worst_lead [expr {max($worst_lead, $lead)}]
    puts [format "band skew %s: %s\[%d\] %.1f to %.1f ps, %s registers %.1f to %.1f ps, lag %.1f, lead %.1f" \
      $scene $band $segment $band_first $band_last $tile $first $last $lag $lead]
    if {[info exists ::band_offset_target]} {
      lassign [band_arrivals $band $segment $scene incoming] in_first in_last
      set in_lead [expr {$last - $in_first}]
      set worst_lead [expr {max($worst_lead, $in_lead)}]
      puts [format "band skew %s: %s\[%d\] incoming %.1f to %.1f ps, ahead of the tile by %.1f, lead %.1f" \
        $scene $band $segment $in_first $in_last [expr {$first - $in_last}] $in_lead]
    }
  }
  set limit [dict get $skew_limits $scene]
  puts [format "band skew %s: worst lag %.1f ps (limit 0), worst lead %.1f ps (limit %d)%s" $scene $worst_lag \
    $worst_lead $limit [expr {$worst_lag > 0 || $worst_lead > $limit ? ", MISSED" : ""}]]
  list $worst_lag $worst_lead
}

# delay chains ahead of the tiles' clock gates, walked back from each gate, nearest first
proc tile_delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      set gate [$block findInst "g_row\[$row\].g_column\[$column\].u_clock_gate.u_icg"]
      set net [[$gate findITerm CLK] getNet]
      set buffers {}
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match tile_clock_delay* [[$driver getInst] getName]]} {
          break
        }
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      dict set chains u_tile_${row}_$column $buffers
    }
  }
  return $chains
}

# sizes each tile's chain from cells of one footprint for the most margin, and returns the
# cells taken, chain by chain
proc tune_tile_delays {chains cells} {
  global segment_tiles corners band_window
  band_windows
  set db [ord::get_db]
  set taken {}
  dict for {tile buffers} $chains {
    set kept [[lindex $buffers 0] isDoNotTouch]
    foreach buffer $buffers {
      $buffer setDoNotTouch 0
    }
    set best_margin -1e30
    foreach choice [combinations $cells [llength $buffers]] {
      foreach buffer $buffers cell $choice {
        $buffer swapMaster [$db findMaster $cell]
      }
      set margin [tile_margin $tile]
      if {$margin > $best_margin} {
        set best_margin $margin
        set best_choice $choice
      }
    }
    foreach buffer $buffers cell $best_choice {
      $buffer swapMaster [$db findMaster $cell]
      dict set taken [$buffer getName] $cell
      $buffer setDoNotTouch $kept
    }
    puts [format "tile clock delay %s: %s, margin %.1f ps" $tile $best_choice $best_margin]
  }
  return $taken
}

# the band arrivals that the tiles' chains are judged against, in every scene
proc band_windows {} {
  global segment_tiles corners band_window incoming_window
  foreach {band segment tile} $segment_tiles {
    foreach scene $corners {
      dict set band_window $band $segment $scene [band_arrivals $band $segment $scene]
      if {[info exists ::band_offset_target]} {
        dict set incoming_window $band $segment $scene [band_arrivals $band $segment $scene incoming]
      }
    }
  }
}

# the least margin of the segments that a tile feeds, over the scenes, from the band arrivals
# taken before
proc tile_margin {tile} {
  global segment_tiles corners band_window incoming_window skew_limits
  set margin 1e30
  foreach scene $corners {
    lassign [tile_arrivals $tile $scene] first last
    foreach {band segment fed} $segment_tiles {
      if {$fed ne $tile} {
        continue
      }
      lassign [dict get $band_window $band $segment $scene] band_first band_last
      set margin [expr {min($margin, $first - $band_last, [dict get $skew_limits $scene] - ($last - $band_first))}]

      # incoming registers ahead of the tile stay inside the window too
      if {[info exists ::band_offset_target]} {
        lassign [dict get $incoming_window $band $segment $scene] in_first in_last
        set margin [expr {min($margin, [dict get $skew_limits $scene] - ($last - $in_first))}]
      }
    }
  }
  return $margin
}

# every choice of length cells from a list, with repeats, in the list's order
proc combinations {cells length} {
  if {$length == 0} {
    return [list {}]
  }
  set result {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    foreach rest [combinations [lrange $cells $i end] [expr {$length - 1}]] {
      lappend result [concat [lindex $cells $i] $rest]
    }
  }
  return $result
}
