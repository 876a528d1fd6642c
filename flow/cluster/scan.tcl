source flow/cluster/setup.tcl
# the global placement, or the spare stage after it where make names that
read_db $build/[expr {[info exists ::env(SCAN_FROM)] ? $::env(SCAN_FROM) : "2_1_global"}].odb
read_sdc $sdc
source flow/cluster/timing.tcl

source flow/cluster/scan_stitch.tcl

write_db $build/2_2_scan.odb
write_def $build/2_2_scan.def
