source flow/kit.tcl
source flow/plan.tcl
set_thread_count 4

# the speed grade's build folder and constraints, which make passes; release 1.0's otherwise
set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/tile"}]
set constraints [expr {[info exists ::env(TILE_CONSTRAINTS)] ? $::env(TILE_CONSTRAINTS) : "constraints/tile"}]
set sdc $constraints/func.sdc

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
