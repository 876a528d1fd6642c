source flow/cluster/setup.tcl
read_db $build/2_2_scan.odb
read_sdc $sdc
source flow/cluster/timing.tcl

# port buffers, electrical repair (the scan enable's buffer tree among it) and setup on ideal
# clocks
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# Setup repair takes out buffers that global placement had put on some inputs, which the first
# call then passed by, so those inputs get theirs now.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# Later repairs keep each port's own buffer, which they could otherwise take out as a repair
# buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[$net getITermCount] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
  }
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
  }
}

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set stage 2_3_place
source flow/cluster/report.tcl

write_db $build/2_3_place.odb
write_def $build/2_3_place.def
