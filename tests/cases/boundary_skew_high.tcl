# planted fault for the boundary check: a skew between neighbours far above what the track paths allow
set boundary_skew {slow 600 fast 300}
set view_margin {slow 45 fast 25}
