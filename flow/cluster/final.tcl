set corners {slow fast}
source flow/cluster/setup.tcl
read_db $build/5_1_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

source $build/5_2_tune.tcl

filler_placement $kit_fill_cells
global_connect
check_placement
check_antennas
drt::check_drc -output_file $build/final.drc.rpt

# written ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
set stage final
source flow/cluster/report.tcl
source flow/cluster/clock_delay.tcl
report_clock_skew -digits 1
band_skew slow
band_skew fast
