# the cluster's ports timed on the routed layout and its parasitics, with its own constraints
source flow/kit.tcl
set_thread_count 4

foreach file [kit_libraries $::env(HANDOFF_CORNER)] {
  read_liberty $file
}
read_liberty $::env(HANDOFF_TILE_LIBERTY)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The fab_clk budgets count from the register that sign-off took as the mean clock arrival, so
# that the port slacks compare with its own.
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set port_reference [get_pins -quiet $::env(HANDOFF_REFERENCE)]
  if {[llength $port_reference] != 1} {
    error "handoff: no pin $::env(HANDOFF_REFERENCE)"
  }
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

source flow/handoff/ports.tcl
port_report $::env(HANDOFF_REPORT) $::env(HANDOFF_PORTS)
