# release 2.1's routed cluster as the change starts from it: its synchronizer paths and its checks,
# with the same extraction as the final stage
set corners {slow fast}
source flow/cluster/setup.tcl
source flow/metal/paths.tcl
read_db $build/start.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]
check_antennas
drt::check_drc -output_file $build/before.drc.rpt
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/before.spef
read_spef $build/before.spef
set stage before
source flow/cluster/report.tcl
sync_paths $build before $corners
