source flow/cluster/setup.tcl

read_lef $kit_tech_lef
foreach file $kit_cell_lef {
  read_lef $file
}
read_lef $tile_lef
read_verilog $build/synth.v
link_design cluster
read_sdc $sdc

# die from the plan
set margin [expr {2 * $kit_row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $cluster_width $cluster_height] \
  -core_area [list $margin $margin [expr {$cluster_width - $margin}] [expr {$cluster_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source flow/cluster/timing.tcl

# tiles
# place_macro moves each tile by a few nanometres to put its pins on the routing tracks, and
# the tile side is a whole number of track pitches, so every tile of a row moves alike and the
# four still abut
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_tile_([01])_([0-3])$} [$inst getName] -> row column]} {
    error "floorplan: unexpected macro [$inst getName]"
  }
  set x [expr {$band_ew + $column * $tile_side}]
  if {$row == 0} {
    set y [expr {$band_ns + $tile_side + $spine_height}]
    set orientation R0
  } else {
    set y $band_ns
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  dict set tiles $row $column $inst
}
if {[llength [dict keys $tiles]] != 2 || [dict size [dict get $tiles 0]] != 4 || [dict size [dict get $tiles 1]] != 4} {
  error "floorplan: the netlist does not hold two rows of four tiles"
}
foreach row {0 1} {
  foreach column {0 1 2} {
    set west [[dict get $tiles $row $column] getBBox]
    set east [[dict get $tiles $row [expr {$column + 1}]] getBBox]
    if {[$west xMax] != [$east xMin] || [$west yMin] != [$east yMin]} {
      error "floorplan: tiles $row,$column and $row,[expr {$column + 1}] do not abut"
    }
  }
}

# keep-out for the thermal sensor and process monitor
set half [expr {$keepout_size / 2}]
set keepout [list [expr {$keepout_x - $half}] [expr {$keepout_y - $half}] \
  [expr {$keepout_x + $half}] [expr {$keepout_y + $half}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
lassign [lmap value $keepout { ord::microns_to_dbu $value }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# rows across the keep-out, split with a margin of a row height on each side
set gap [ord::microns_to_dbu $kit_row_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 - $gap || [$box yMin] >= $keepout_y1 + $gap} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set step [$site getWidth]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set west_sites [expr {($keepout_x0 - $gap - $x0) / $step}]
  set east_start [expr {$x0 + (($keepout_x1 + $gap - $x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($x1 - $east_start) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x0 $y0 $orientation HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_start $y0 $orientation HORIZONTAL $east_sites $step
}

# rows only in the spine and the bands, with taps and endcaps
set halo [expr {2 * $kit_row_height}]
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $halo -halo_width_y $halo

source flow/cluster/pins.tcl
source flow/cluster/grid.tcl
source flow/cluster/scan_swap.tcl

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
