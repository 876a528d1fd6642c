# spare groups of the tile, after global placement (Specification, Spare cells)
# Sixteen full groups on a 4 x 4 grid over the core, each at the sites nearest its grid point, so
# that every cell of the tile lies within about 13 um of a group. Their flip-flops are sinks of
# fab_clk and join the tile's chain at the scan stage.
source flow/tile/setup.tcl
source flow/spares.tcl
read_db $build/2_1_global.odb
read_sdc $sdc
source flow/tile/timing.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set pitch_x [expr {([ord::dbu_to_microns [$core xMax]] - $x0) / 4}]
set pitch_y [expr {([ord::dbu_to_microns [$core yMax]] - $y0) / 4}]
set clock [spare_port_net fab_clk]

set groups {}
set count 0
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
    set insts [spare_group t$row$column full $x $y $clock]
    lappend groups [list t$row$column full $x $y fab_clk [llength $insts]]
    incr count [llength $insts]
  }
}
puts [format "spares: %d groups, %d cells, grid pitch %.2f x %.2f um" [llength $groups] $count $pitch_x $pitch_y]
spare_write_table $build/spares_stage.csv $groups

write_db $build/2_1_spares.odb
write_def $build/2_1_spares.def
