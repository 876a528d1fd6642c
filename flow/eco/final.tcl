set corners {slow fast}
source flow/cluster/setup.tcl
read_db build/eco/cluster/2_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]
set build build/eco/cluster

source $build/3_timing.tcl
filler_placement $kit_fill_cells
global_connect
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
report_clock_skew -digits 1

# the paths through the new cells
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match {u_command_crossing.dropped*} [$inst getName]]} {
    lappend pins [get_pins -of_objects [get_cells [$inst getName]]]
  }
}
foreach corner $corners {
  report_checks -through [concat {*}$pins] -path_delay min_max -corner $corner -group_path_count 20 \
    -format full_clock_expanded -digits 1 > $build/final.eco_paths_$corner.txt
}
