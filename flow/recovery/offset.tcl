# band register clocks by corner, in ps (Specification, Release 2.3)
# A segment's incoming registers arrive ahead of its outgoing ones by an offset between the first two
# values, and by at least the third on the mean of the twelve segments. No band register is further
# from the mean arrival of the top's fab_clk registers than the sign-off's bound on port registers.
# Band registers arrive at most the limit ahead of the latest register of their segment's tile, and
# the outgoing ones no later than its earliest.
set incoming_offset {slow {-5 41.7 10} typical {-5 41.7 7} fast {-5 41.7 5}}
set port_spread {slow 41.7 typical 41.7 fast 41.7}
set band_limit {slow 100 typical 100 fast 50}
