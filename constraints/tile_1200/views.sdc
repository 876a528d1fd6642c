# written by scripts/grade_constraints.py from constraints/tile/views.sdc for the grade 1200
# (constraints/grade_1200.toml): do not edit
# times in ps

# The tile's timing views are written from the clock alone. A driving cell on the inputs would be
# counted into every arc of the model, the clock port's too, and the level that reads the views
# adds its own uncertainty and derates, which must not be counted twice.
create_clock -name fab_clk -period 833 [get_ports fab_clk]
set_propagated_clock [get_clocks fab_clk]
