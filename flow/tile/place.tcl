source flow/tile/setup.tcl
read_db $build/2_2_scan.odb
read_sdc $sdc
source flow/tile/timing.tcl

# port buffers, electrical repair and setup on ideal clocks
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# setup repair can take out a port's buffer and hang its loads on the port
buffer_ports -inputs

detailed_placement
improve_placement
check_placement

# report at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/2_3_place.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/2_3_place.hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cell counts as sign-off takes them, without taps, and the share of each flavour
set cells 0
set area 0.0
array set flavour_cells {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  incr flavour_cells($flavour)
}
puts [format "placed cells %d, area %.1f um2, rvt %.1f%%, lvt %.1f%%, slvt %.1f%%" $cells $area \
  [expr {100.0 * $flavour_cells(R) / $cells}] [expr {100.0 * $flavour_cells(L) / $cells}] \
  [expr {100.0 * $flavour_cells(SL) / $cells}]]

write_db $build/2_3_place.odb
write_def $build/2_3_place.def
