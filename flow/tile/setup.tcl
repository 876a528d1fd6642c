source flow/kit.tcl
source flow/plan.tcl
set_thread_count 4

set build build/tile
set sdc constraints/tile/func.sdc

# the slow corner alone up to placement; a script sets corners before this for more
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_libraries [dict get $kit_corners $corner]] {
    read_liberty -corner $corner $file
  }
}
