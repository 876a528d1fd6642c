# the incoming registers of u_band_north[1] clocked 30 ps late, as by a detour in their clock wires
# Release 2.2 clocks them from the track gates of the outgoing registers, which keep their arrival, so
# only a check that times the incoming registers' own clock pins sees the fault. The 30 ps is about
# twice the segment's least margin to its tile (13.5 ps at SS).
foreach flop [get_cells {u_band_north.g_segment\[1\].g_track*.incoming*}] {
  set pin [get_pins -of_objects $flop -filter "name == CLK"]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin 30
}
