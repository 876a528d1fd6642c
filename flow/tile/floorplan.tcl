source flow/tile/setup.tcl

read_lef $kit_tech_lef
foreach file $kit_cell_lef {
  read_lef $file
}
read_verilog $build/synth.v
link_design tile
read_sdc $sdc

# die from the plan
set margin [expr {2 * $kit_row_height}]
set core_side [expr {$tile_side - 2 * $margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $tile_side $tile_side] \
  -core_area [list $margin $margin [expr {$tile_side - $margin}] [expr {$tile_side - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/tile/timing.tcl

# scan flops in place of the functional ones, before anything is placed
source flow/tile/scan_swap.tcl

# utilization of the cells as placed, scan flops included, before taps
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / ($core_side * $core_side)}]
puts [format "cell area with scan flops %.1f um2, core %.2f um square, utilization %.1f%%" $cell_area $core_side $utilization]
if {abs($utilization - 50) > 3} {
  error "tile side $tile_side of the plan is [format %.1f $utilization]% full; set it near [format %.2f [expr {sqrt(2 * $cell_area) + 2 * $margin}]]"
}

# taps and endcaps
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

source flow/tile/pins.tcl
source flow/tile/grid.tcl

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
