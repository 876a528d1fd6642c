# the cell that drives each track output of the routed cluster, and its slew into the load of
# the neighbour, one corner a session
source flow/kit.tcl
set_thread_count 4

set corner $::env(BOUNDARY_CORNER)
set report $::env(BOUNDARY_REPORT)

foreach file [kit_libraries [dict get $kit_corners $corner]] {
  read_liberty $file
}
read_liberty $::env(BOUNDARY_TILE_LIBERTY)
read_verilog $::env(BOUNDARY_NETLIST)
link_design cluster
read_spef $::env(BOUNDARY_SPEF)

read_sdc $::env(BOUNDARY_SDC)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports fab_clk]
source $::env(BOUNDARY_LOADS)

set out [open $report w]
foreach port [get_ports {trk_n_out[*] trk_s_out[*] trk_e_out[*] trk_w_out[*]}] {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "boundary: [get_full_name $port] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  puts $out [format "driver %s cell %s slew %.2f %.2f" [get_full_name $port] \
    [get_property [get_cells -of_objects $driver] ref_name] [get_property $port slew_max] [get_property $port slew_min]]
}
close $out
