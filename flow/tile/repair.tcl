set corners {slow fast}
source flow/tile/setup.tcl
read_db $build/3_1_cts.odb

# port budgets follow the tree from here on
set ::clock_tree_built 1
source flow/tile/timing.tcl
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
set stage 3_2_repair
source flow/tile/report.tcl

write_db $build/3_2_repair.odb
write_def $build/3_2_repair.def
