# fab_clk skew allowed between the clock ports of neighbouring clusters, in ps, either sign
set boundary_skew {slow 160 fast 65}

# slack every boundary path keeps at that skew, in ps
# The cluster's timing views are optimistic on the track inputs by up to 38 ps at SS and 18 ps at FF
# against its sign-off, because the chip's derates reach the views' clock to output arcs but not the
# setup and hold arcs that hide the cluster's own clock tree (make handoff-liberty).
set view_margin {slow 45 fast 25}
