# cluster floorplan in um, origin at the cluster's south-west corner
# Row 0 sits north of the spine (R0), row 1 south of it (MX), and each row holds four tiles
# abutted east to west. Both outline sides are multiples of 50 so that the bump array runs on
# across abutted clusters.

# tile, square, at 50% utilization of the cells placed at the floorplan (scan flops swapped in); a
# multiple of 2.16, which is the row height 0.27 and the M3, M4 and M5 track pitches together
set tile_side 71.28

set cluster_width 300.0
set cluster_height 200.0

# bands along the cluster edges for boundary registers and clamps
set band_ew [expr {($cluster_width - 4 * $tile_side) / 2}]
set band_ns 10.0

# spine between the rows
set spine_height [expr {$cluster_height - 2 * $tile_side - 2 * $band_ns}]

# keep-out in the spine, centred a third of the way from the west end
set keepout_size 20.0
set keepout_x [expr {$cluster_width / 3}]
set keepout_y [expr {$band_ns + $tile_side + $spine_height / 2}]

# the bands hold a row or two of registers, so a band over 15 um would leave a plain channel over 10
if {$band_ew < 4 || $band_ew > 15 || $band_ns < 4 || $band_ns > 15} {
  error "plan.tcl: bands of $band_ew um (east, west) and $band_ns um (north, south)"
}
if {$spine_height < $keepout_size} {
  error "plan.tcl: a spine of $spine_height um holds no keep-out of $keepout_size um"
}
