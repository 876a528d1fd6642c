# times in ps

# Release 2.3's timing views are written with derates. The timing model takes them into the setup and
# hold arcs alone, which then hold the cluster's own clock tree early or late and its data path late or
# early, as sign-off times them. Its clock to output arcs take none, so the chip derates those as any
# cell delay, and none of the timing checks. The chip adds its own clock uncertainty and port drivers.
create_clock -name fab_clk -period 833 [get_ports fab_clk]
create_clock -name apb_clk -period 4000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

# functional operation: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the clocks are asynchronous, and meet only at two-stage synchronizers
set_clock_groups -asynchronous -group [get_clocks fab_clk] -group [get_clocks apb_clk]

# variation
# Sign-off derates by 5%. The views take 7%, because they are written from the flow's extraction,
# which differs from sign-off's by up to 5 ps on a port's path at SS, and because their lumped input
# pins see a slightly faster slew than the routed port net.
set_timing_derate -early -cell_delay 0.93
set_timing_derate -late -cell_delay 1.07
set_timing_derate -early -net_delay 0.93
set_timing_derate -late -net_delay 1.07
