# the paths of the command crossing's acknowledge synchronizer, in and out of both its stages, at each
# corner loaded, into $build/$stage.sync_CORNER.txt
proc sync_paths {build stage corners} {
  set stages [get_cells {u_command_crossing.u_acknowledge_sync.*}]
  if {[llength $stages] != 2} {
    error "paths: [llength $stages] cells of the acknowledge synchronizer, not 2"
  }
  foreach corner $corners {
    set out $build/$stage.sync_$corner.txt
    report_checks -to $stages -path_delay min_max -corner $corner -group_path_count 4 -format full_clock_expanded \
      -digits 1 > $out
    report_checks -from $stages -path_delay min_max -corner $corner -group_path_count 4 -format full_clock_expanded \
      -digits 1 >> $out
  }
}
