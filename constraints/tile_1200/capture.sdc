# at-speed capture (launch on capture) of a tile in the cluster's test mode for the grade 1200
# times in ps, loads in fF

# fab_clk
create_clock -name fab_clk -period 833 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# mode
# scan_en has fallen and settled before the launch pulse, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# the cluster's test mode lifts the tile reset, so rst_n stays high through both pulses
set_case_analysis 1 [get_ports rst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports by interface
set tracks_in [get_ports {trk_n_in[*] trk_e_in[*] trk_s_in[*] trk_w_in[*]}]
set tracks_out [get_ports {trk_n_out[*] trk_e_out[*] trk_s_out[*] trk_w_out[*]}]
set control [get_ports {seq_ptr[*] seq_run cfg_we cfg_side[*] cfg_track[*] cfg_pair[*] cfg_wdata[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fab_clk]

# tracks
# A tile's track and control pins face the neighbours' and the spine's scan flops, which launch at
# the launch pulse like this tile's own, so the hop split of func holds in capture too.
set_input_delay {*}$outside -max 200 $tracks_in
set_input_delay {*}$outside -min 25 $tracks_in
set_output_delay {*}$outside -max 606 $tracks_out
set_output_delay {*}$outside -min -25 $tracks_out

# pointer, run bit and write port from spine registers
set_input_delay {*}$outside -max 300 $control
set_input_delay {*}$outside -min 0 $control
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 506 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
# The chain loads before the launch pulse and unloads after the capture pulse at the shift rate,
# with scan_en high, so its ports are timed in shift and not at speed.
set_false_path -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]
