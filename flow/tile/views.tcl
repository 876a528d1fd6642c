source flow/tile/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/tile/timing.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $build/views/tile.lef
write_verilog -remove_cells [list $kit_tap_cell {*}$kit_fill_cells] $build/views/tile.v
write_sdc $build/views/tile.sdc
