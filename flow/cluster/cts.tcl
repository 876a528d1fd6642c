set corners {slow fast}
source flow/cluster/setup.tcl
read_db $build/2_3_place.odb
read_sdc $sdc
source flow/cluster/timing.tcl

# rvt trees
# The builder balances the top's registers against the tiles' own registers by the clock tree
# delay of the tiles' views, and the skew bound keeps the port registers together.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -max_skew 20
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/cluster/clock_delay.tcl
band_skew slow
band_skew fast

# tile clock delay
# A balanced tree clocks the band registers level with the tiles' registers, but they must
# come no later than these (Specification, Boundary skew). A chain of buffers ahead of each
# tile's clock gate delays the tile. Each chain takes the length that gives the most margin on
# both sides of the window of the band segments that its tile feeds, at both corners, in lvt
# cells, so that the routed layout can size it up (rvt) or down (slvt) within one footprint.
proc insert_chain {tile length} {
  regexp {u_tile_(\d)_(\d)} $tile -> row column
  set block [ord::get_db_block]
  set gate [$block findInst "g_row\[$row\].g_column\[$column\].u_clock_gate.u_icg"]
  set box [$gate getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
  for {set k 0} {$k < $length} {incr k} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name tile_clock_delay_${row}_${column}_$k -net_name tile_clock_delay_${row}_${column}_$k]
    set pin [get_pins -of_objects $buffer -filter "name == A"]
  }
  dict get [tile_delay_chains] $tile
}

# takes a chain out again, nearest the gate first
proc remove_chain {buffers} {
  set gate_net [[[lindex $buffers 0] findITerm Y] getNet]
  set source [[[lindex $buffers end] findITerm A] getNet]
  set gate_pin [lindex [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $gate_pin disconnect
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  $gate_pin connect $source
}

# incoming band registers ahead of the tiles, where the release asks for it
if {[info exists band_offset_target]} {
  offset_incoming_gates
  estimate_parasitics -placement
  band_skew slow
  band_skew fast
}

# a second pass sees the chains of the other tiles in place
foreach pass {1 2} {
  band_windows
  foreach tile {u_tile_0_0 u_tile_0_1 u_tile_0_2 u_tile_0_3 u_tile_1_0 u_tile_1_1 u_tile_1_2 u_tile_1_3} {
    set standing [dict get [tile_delay_chains] $tile]
    if {[llength $standing]} {
      remove_chain $standing
    }
    set best_margin -1e30
    foreach length {1 2 3 4 5} {
      set buffers [insert_chain $tile $length]
      estimate_parasitics -placement
      set margin [tile_margin $tile]
      if {$margin > $best_margin} {
        set best_margin $margin
        set best_length $length
      }
      remove_chain $buffers
    }
    insert_chain $tile $best_length
    puts [format "tile clock delay %s, pass %d: %d buffers, margin %.1f ps" $tile $pass $best_length $best_margin]
  }
}
set chains [tile_delay_chains]

# later repairs keep the chains as sized
dict for {tile buffers} $chains {
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}
estimate_parasitics -placement
band_skew slow
band_skew fast

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $build/3_1_cts.odb
