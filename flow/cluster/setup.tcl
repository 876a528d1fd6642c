source flow/kit.tcl
source flow/plan.tcl
set_thread_count 4

set build build/cluster
set sdc constraints/cluster/func.sdc
set tile_lef build/tile/views/tile.lef

# the slow corner alone up to placement, unless a script sets more corners before this
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_libraries [dict get $kit_corners $corner]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner build/tile/views/tile_$corner.lib
}
