# spare groups of the top, after global placement (Specification, Spare cells)
# Groups follow the data flow: one beside each unit whose logic is most likely to change, at the
# centre of its cells as global placement left them; eleven along the spine at a 25 um pitch,
# moved off the keep-out to the nearest rows; and one band group in each of the power
# controller's twelve band segments, at the segment's centre. The flip-flops of the groups beside
# the APB slave and the two crossings are on apb_clk and join chain 9, the rest on fab_clk and
# join chain 8; the asynchronously reset ones stay off the chains.
source flow/cluster/setup.tcl
source flow/spares.tcl
read_db $build/2_1_global.odb
read_sdc $sdc
source flow/cluster/timing.tcl

set fab_clock [spare_port_net fab_clk]
set apb_clock [spare_port_net apb_clk]
set groups {}
set count 0
proc add_group {name kind x y clock} {
  global groups count
  set insts [spare_group $name $kind $x $y $clock]
  lappend groups [list $name $kind $x $y [$clock getName] [llength $insts]]
  incr count [llength $insts]
}

# beside the units
foreach {name pattern kind clock} [list \
    power u_power.* power $fab_clock \
    command u_command_crossing.* full $apb_clock \
    status u_status_crossing.* full $apb_clock \
    apb u_apb.* full $apb_clock \
    loader u_loader.* full $fab_clock \
    sequencer u_sequencer.* full $fab_clock] {
  lassign [spare_unit_centre $pattern] x y cells
  puts [format "spares: %s, %d cells, centred at %.2f %.2f" $pattern $cells $x $y]
  add_group $name $kind $x $y $clock
}

# along the spine
set spine_middle [expr {$band_ns + $tile_side + $spine_height / 2}]
for {set k 0} {$k < 11} {incr k} {
  add_group [format spine%02d $k] full [expr {25.0 * ($k + 1)}] $spine_middle $fab_clock
}

# one in each band segment: north 0-3 and south 4-7 by column, west 8-9 and east 10-11 by row
for {set segment 0} {$segment < 12} {incr segment} {
  if {$segment < 8} {
    set x [expr {$band_ew + ($segment % 4 + 0.5) * $tile_side}]
    set y [expr {$segment < 4 ? $cluster_height - $band_ns / 2 : $band_ns / 2}]
  } else {
    set x [expr {$segment < 10 ? $band_ew / 2 : $cluster_width - $band_ew / 2}]
    set row [expr {$segment % 2}]
    set y [expr {$row == 0 ? $band_ns + 1.5 * $tile_side + $spine_height : $band_ns + 0.5 * $tile_side}]
  }
  add_group [format band%02d $segment] band $x $y $fab_clock
}

puts [format "spares: %d groups, %d cells" [llength $groups] $count]
spare_write_table $build/spares_stage.csv $groups

write_db $build/2_1_spares.odb
write_def $build/2_1_spares.def
