# one corner a session, so that each view gets its own corner's delays
set corners $::env(TILE_CORNER)
source flow/tile/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
source flow/tile/timing.tcl

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/views/tile_$corners.spef
read_spef $build/views/tile_$corners.spef

read_sdc $constraints/views.sdc
write_timing_model -corner $corners -library_name tile_$corners -cell_name tile $build/views/tile_$corners.lib
