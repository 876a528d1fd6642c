# fab_clk skew allowed between the clock ports of neighbouring clusters, in ps, either sign
# The bound keeps about 10 ps of the boundary check's worst hold slack at each corner.
set boundary_skew {slow 200 fast 85}
