set corners {slow fast}
source flow/cluster/setup.tcl
read_db $build/5_1_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/5_2_tune.spef
read_spef $build/5_2_tune.spef

# the tiles' delay chains sized again on the routed wires, by cells of the same footprint, so
# that the routes stay
source flow/cluster/clock_delay.tcl
band_skew slow
band_skew fast
set taken [tune_tile_delays [tile_delay_chains] $tile_delay_cells]
band_skew slow
band_skew fast

set out [open $build/5_2_tune.tcl w]
dict for {name cell} $taken {
  puts $out "set buffer \[\[ord::get_db_block\] findInst {$name}\]"
  puts $out "\$buffer setDoNotTouch 0"
  puts $out "\$buffer swapMaster \[\[ord::get_db\] findMaster $cell\]"
  puts $out "\$buffer setDoNotTouch 1"
}
close $out
