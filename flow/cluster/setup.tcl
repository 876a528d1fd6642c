source flow/kit.tcl
source flow/plan.tcl
set_thread_count 4

set build build/cluster
set sdc constraints/cluster/func.sdc
set tile_lef build/tile/views/tile.lef
set tile_liberty build/tile/views/tile_slow.lib

foreach file $kit_liberty {
  read_liberty $file
}
read_liberty $tile_liberty
