source flow/kit.tcl
source flow/plan.tcl
set_thread_count 4

# the speed grade's build folders and constraints, which make passes; release 1.0's otherwise
set build [expr {[info exists ::env(CLUSTER_BUILD)] ? $::env(CLUSTER_BUILD) : "build/cluster"}]
set constraints [expr {[info exists ::env(CLUSTER_CONSTRAINTS)] ? $::env(CLUSTER_CONSTRAINTS) : "constraints/cluster"}]
set tile_views [expr {[info exists ::env(TILE_BUILD)] ? "$::env(TILE_BUILD)/views" : "build/tile/views"}]
set sdc $constraints/func.sdc
set tile_lef $tile_views/tile.lef

# release 2.3 clocks the band's incoming registers ahead of the tiles
set hold_repair_options {}
if {[info exists ::env(CLUSTER_BAND)]} {
  source $::env(CLUSTER_BAND)
}

# the slow corner alone up to placement, unless a script sets more corners before this
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_libraries [dict get $kit_corners $corner]] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $tile_views/tile_$corner.lib
}
