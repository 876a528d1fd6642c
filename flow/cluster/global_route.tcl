set corners {slow fast}
source flow/cluster/setup.tcl
read_db $build/3_2_repair.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

global_route -congestion_report_file $build/4_1_global_route.congestion.rpt -verbose

# antennas on the global routes
repair_antennas
check_antennas

estimate_parasitics -global_routing
set stage 4_1_global_route
source flow/cluster/report.tcl
source flow/cluster/clock_delay.tcl
report_clock_skew -digits 1
band_skew slow
band_skew fast

write_db $build/4_1_global_route.odb
