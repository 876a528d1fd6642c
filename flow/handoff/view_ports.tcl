# a timing view read as a consumer reads it: the kit's libraries and the view at one corner, a
# wrapper with every port of the view brought out, and the level's constraints
source flow/kit.tcl
set_thread_count 4

foreach file [kit_libraries $::env(HANDOFF_CORNER)] {
  read_liberty $file
}
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_TOP)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

source flow/handoff/ports.tcl
port_report $::env(HANDOFF_REPORT) $::env(HANDOFF_PORTS)
