# timing, limits, area and the clock tree of a stage, at each corner loaded
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/$stage.setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/$stage.hold_$corner.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# cells as sign-off counts them, without taps, fill and the tiles, and the share of each flavour
set cells 0
set area 0.0
array set flavour_cells {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  incr flavour_cells($flavour)
}
puts [format "%s: cells %d, area %.1f um2, rvt %.1f%%, lvt %.1f%%, slvt %.1f%%" $stage $cells $area \
  [expr {100.0 * $flavour_cells(R) / $cells}] [expr {100.0 * $flavour_cells(L) / $cells}] \
  [expr {100.0 * $flavour_cells(SL) / $cells}]]
