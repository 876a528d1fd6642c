set_clock_uncertainty -setup 9900 [all_clocks]
