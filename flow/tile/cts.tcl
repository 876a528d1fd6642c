set corners {slow fast}
source flow/tile/setup.tcl
read_db $build/2_3_place.odb
read_sdc $sdc
source flow/tile/timing.tcl

# rvt tree; gated branches are balanced against the free ones, and skew is bounded so that the
# port budgets, which count from the mean arrival, hold at every register
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -balance_levels -max_skew 25

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $build/3_1_cts.odb
