# the cluster's inputs timed on its routed layout with the sign-off's parasitics, reference register
# and constraints, one corner a session: arrival and slack at each input, and every register that
# it reaches
source flow/kit.tcl
set_thread_count 4

foreach file [kit_libraries $::env(BOUND_CORNER)] {
  read_liberty $file
}
read_liberty $::env(BOUND_TILE_LIBERTY)
read_db $::env(BOUND_ODB)
read_spef $::env(BOUND_SPEF)

# the budgets count from the register that sign-off took as the mean clock arrival
set ::clock_tree_built 1
set port_reference [get_pins -quiet $::env(BOUND_REFERENCE)]
if {[llength $port_reference] != 1} {
  error "bound: no pin $::env(BOUND_REFERENCE)"
}
read_sdc $::env(BOUND_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(BOUND_REPORT) w]

# early and late arrival of the rising clock at the reference register
puts $out [format "reference %s early %.3f late %.3f" $::env(BOUND_REFERENCE) \
  [get_property $port_reference arrival_min_rise] [get_property $port_reference arrival_max_rise]]

foreach port [get_ports $::env(BOUND_PORTS)] {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $out "port [get_full_name $port] $check untimed"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set first [lindex [get_property $worst points] 0]
    set ends [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
    puts $out [format "port %s %s arrival %.3f slack %.3f ends %s" [get_full_name $port] $check \
      [get_property $first arrival] [get_property $worst slack] [join $ends " "]]
  }
}
close $out
