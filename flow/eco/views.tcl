source flow/cluster/setup.tcl
set build build/eco/cluster
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

write_abstract_lef -bloat_occupied_layers $build/views/cluster.lef
write_verilog -remove_cells [list $kit_tap_cell {*}$kit_fill_cells] $build/views/cluster.v
write_sdc $build/views/cluster.sdc
