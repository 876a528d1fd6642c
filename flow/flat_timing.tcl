# flat timing of the cluster with the eight tiles' netlists and parasitics, one corner and one
# mode a session: FLAT_CORNER (slow or fast), FLAT_MODE (func, standby or shift), FLAT_REPORT,
# and FLAT_SDC in place of the mode's constraints
source flow/kit.tcl
set_thread_count 4

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)

foreach file [kit_libraries [dict get $kit_corners $corner]] {
  read_liberty $file
}

# both levels as routed
read_verilog build/tile/views/tile.v
read_verilog build/cluster/views/cluster.v
link_design cluster

# the tiles' parasitics go in under each instance
read_spef build/cluster/views/cluster_$corner.spef
foreach row {0 1} {
  foreach column {0 1 2 3} {
    read_spef -path u_tile_${row}_${column} build/tile/views/tile_$corner.spef
  }
}

set clock_tree_built 1
if {[info exists ::env(FLAT_SDC)]} {
  read_sdc $::env(FLAT_SDC)
} else {
  read_sdc constraints/cluster/$mode.sdc
}
set_propagated_clock [all_clocks]

# Register to register across the levels is what this run adds. Port paths are judged at each
# level against its own registers' mean clock arrival, which the tiles' registers would move here.
set from [all_registers -clock_pins]
set to [all_registers -data_pins]
set out [open $report w]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "flat timing: no $kind path between registers"
  }
  puts $out "$kind [format %.1f [get_property [lindex $paths 0] slack]]"
  report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded
}
puts $out "ports_setup [format %.1f [sta::worst_slack -max]] ports_hold [format %.1f [sta::worst_slack -min]]"
close $out
