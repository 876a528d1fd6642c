set corners {slow fast}
source flow/cluster/setup.tcl
set eco build/eco/cluster
read_db $eco/2_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $eco/3_timing.spef
read_spef $eco/3_timing.spef

# New cells on paths with less than 25 ps of setup slack take a faster flavour of the same
# footprint, so that the routes stay. Hold is checked again on the result.
set margin 25.0
set added {}
set in [open $eco/patch.txt]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    lappend added [lindex $line 1]
  }
}
close $in

set swaps {}
foreach name $added {
  set inst [[ord::get_db_block] findInst $name]
  foreach flavour {L SL} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack >= $margin} {
      break
    }
    set master [$inst getMaster]
    set faster [regsub {_ASAP7_75t_\w+$} [$master getName] _ASAP7_75t_$flavour]
    if {$faster eq [$master getName]} {
      continue
    }
    puts "timing: $name at [format %.1f $slack] ps takes $faster"
    replace_cell [get_cells $name] $faster
    dict set swaps $name $faster
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set out [open $eco/3_timing.tcl w]
dict for {name cell} $swaps {
  puts $out "\[\[ord::get_db_block\] findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster $cell\]"
}
close $out
