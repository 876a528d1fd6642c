# written by scripts/grade_constraints.py from constraints/cluster/views.sdc for the grade 1200
# (constraints/grade_1200.toml): do not edit
# times in ps

# The cluster's timing views are written from the clocks alone. A driving cell on the inputs
# would be counted into every arc of the model, the clock ports' too, and the chip that reads
# the views adds its own uncertainty, derates and port budgets.
create_clock -name fab_clk -period 833 [get_ports fab_clk]
create_clock -name apb_clk -period 4000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

# functional operation: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# the clocks are asynchronous, and meet only at two-stage synchronizers
set_clock_groups -asynchronous -group [get_clocks fab_clk] -group [get_clocks apb_clk]
