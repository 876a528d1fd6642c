# planted fault for the flat timing check of the 1.2 GHz grade: its func constraints with fab_clk at
# 600 ps
source constraints/cluster_1200/func.sdc
create_clock -name fab_clk -period 600 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]
