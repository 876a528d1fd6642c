set corners {slow fast}
source flow/tile/setup.tcl
read_db $build/3_2_repair.odb
set ::clock_tree_built 1
source flow/tile/timing.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/4_1_global_route.congestion.rpt -verbose

# antennas on the global routes
repair_antennas
check_antennas

estimate_parasitics -global_routing
set stage 4_1_global_route
source flow/tile/report.tcl

write_db $build/4_1_global_route.odb
