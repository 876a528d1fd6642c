set corners {slow fast}
source flow/tile/setup.tcl
set_thread_count 8
read_db $build/4_1_global_route.odb
set ::clock_tree_built 1
source flow/tile/timing.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# pins are reached on M1; no wire above M6
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $build/5_1_route.drc.rpt
check_antennas

write_db $build/5_1_route.odb
