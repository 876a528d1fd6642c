# written by scripts/grade_constraints.py from constraints/tile/shift.sdc for the grade 1200
# (constraints/grade_1200.toml): do not edit
# times in ps, loads in fF

# fab_clk
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# scan_en is high for the whole of shift. The functional mode leaves it free, so the flow
# repairs these paths there.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports by interface
set tracks_in [get_ports {trk_n_in[*] trk_e_in[*] trk_s_in[*] trk_w_in[*]}]
set tracks_out [get_ports {trk_n_out[*] trk_e_out[*] trk_s_out[*] trk_w_out[*]}]
set control [get_ports {rst_n seq_ptr[*] seq_run cfg_we cfg_side[*] cfg_track[*] cfg_pair[*] cfg_wdata[*]}]
set scan_inputs [get_ports {scan_en scan_in}]
set scan_outputs [get_ports scan_out]

# drivers and loads
# Every input is driven like a port buffer of the neighbour or the spine, and every output sees about
# the load of a track crossing the spine to the other row, the longest wire at a tile pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# tracks and control keep their functional budgets
set_input_delay {*}$outside -max 200 $tracks_in
set_input_delay {*}$outside -min 25 $tracks_in
set_output_delay {*}$outside -max 606 $tracks_out
set_output_delay {*}$outside -min -25 $tracks_out
set_input_delay {*}$outside -max 300 $control
set_input_delay {*}$outside -min 0 $control

# scan chain, from and to the cluster's scan ports
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 506 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
