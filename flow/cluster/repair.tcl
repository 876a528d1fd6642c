set corners {slow fast}
source flow/cluster/setup.tcl
read_db $build/3_1_cts.odb

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
source flow/cluster/tile_margin.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at both, the fast one binding
# Every track input needs some 30 ps of hold buffers at the fast corner, since its budget counts
# from the mean arrival of a tree as deep as the tiles', and the derates open that far, so the
# buffer cap of hold repair is raised.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5 -max_buffer_percent 50 {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
set stage 3_2_repair
source flow/cluster/report.tcl
source flow/cluster/clock_delay.tcl
report_clock_skew -digits 1
band_skew slow
band_skew fast

write_db $build/3_2_repair.odb
write_def $build/3_2_repair.def
