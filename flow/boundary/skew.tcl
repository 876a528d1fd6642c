# fab_clk skew allowed between the clock ports of neighbouring clusters, in ps, either sign
set boundary_skew {slow 210 fast 85}
