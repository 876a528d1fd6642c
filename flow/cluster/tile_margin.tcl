# Release 2.3 pads the paths into the tiles for the optimism of the tiles' timing views, which leave out
# the tiles' own derates: its repair times the tiles' checks with more hold uncertainty at their clock
# pins (flow/recovery/band.tcl). Sign-off keeps the clock's own.
if {[info exists tile_hold_uncertainty]} {
  set_clock_uncertainty -hold $tile_hold_uncertainty [get_pins u_tile_*/fab_clk]
}
