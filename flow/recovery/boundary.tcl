# fab_clk skew allowed between the clock ports of neighbouring clusters, in ps, either sign
set boundary_skew {slow 160 fast 65}

# slack every boundary path keeps at that skew, in ps
# Release 2.3's views bound its sign-off on every track and stream input (make recovery-views-check),
# so no slack is kept for their optimism.
set view_margin {slow 0 fast 0}
