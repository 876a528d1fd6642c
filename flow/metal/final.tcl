# Stage 3 of release 2.2's metal-only change: the routed change checked and written. No cell is placed,
# removed or resized, so the fill stays as release 2.1 has it.
set corners {slow fast}
source flow/cluster/setup.tcl
source flow/metal/paths.tcl
read_db $build/2_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

check_placement
check_antennas
drt::check_drc -output_file $build/final.drc.rpt

write_db $build/final.odb
write_def $build/final.def

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
set stage final
source flow/cluster/report.tcl
source flow/cluster/clock_delay.tcl
report_clock_skew -digits 1
sync_paths $build final $corners
