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

# track and stream inputs
# Their budgets count from the port registers' mean clock arrival with a minimum of 0, and the
# registers sit at the end of a tree as deep as the tiles', so each input needs about 20 ps more
# than a plain port buffer gives at the fast corner. The port buffer itself becomes the delay
# cell, one cell for the input's whole fan-out instead of a chain of hold buffers.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delayed 0
foreach port [get_ports {trk_*_in[*] cfg_valid cfg_data[*] cfg_sync}] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {[$net getITermCount] != 1} {
    error "place: [get_full_name $port] has no port buffer of its own"
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "place: [get_full_name $port] is buffered by [[$buffer getMaster] getName]"
  }
  $buffer setDoNotTouch 0
  $buffer swapMaster $delay_cell
  $buffer setDoNotTouch 1
  incr delayed
}
puts "place: $delayed input port buffers are delay cells"

# north and south track outputs
# These meet the neighbour's port buffer across the abutment with no wire between, so they
# change too early for a minimum output delay of 0 at the fast corner. Their port buffers
# become delay cells too, which the neighbour's inputs see as their driver.
set delayed 0
foreach port [get_ports {trk_n_out[*] trk_s_out[*]}] {
  set driver [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getFirstOutput]
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "place: [get_full_name $port] is driven by [[$buffer getMaster] getName]"
  }
  $buffer setDoNotTouch 0
  $buffer swapMaster $delay_cell
  $buffer setDoNotTouch 1
  incr delayed
}
puts "place: $delayed output port buffers are delay cells"

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set stage 2_3_place
source flow/cluster/report.tcl

write_db $build/2_3_place.odb
write_def $build/2_3_place.def
