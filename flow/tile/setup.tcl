source flow/kit.tcl
source flow/plan.tcl
set_thread_count 4

set build build/tile
set sdc constraints/tile/func.sdc

foreach file $kit_liberty {
  read_liberty $file
}
