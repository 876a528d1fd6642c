source flow/tile/setup.tcl
read_db $build/$::env(TILE_STAGE).odb
write_verilog -remove_cells [list $kit_tap_cell {*}$kit_fill_cells] $build/$::env(TILE_STAGE).v
