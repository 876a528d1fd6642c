# one corner a session, so that each view gets its own corner's delays
set corners $::env(CLUSTER_CORNER)
source flow/cluster/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/cluster/timing.tcl

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/views/cluster_$corners.spef
read_spef $build/views/cluster_$corners.spef

# release 2.3 writes its views from an SDC of its own, which make names
if {[info exists ::env(CLUSTER_VIEWS_SDC)]} {
  read_sdc $::env(CLUSTER_VIEWS_SDC)
} else {
  read_sdc $constraints/views.sdc
}
write_timing_model -corner $corners -library_name cluster_$corners -cell_name cluster \
  $build/views/cluster_$corners.lib
