# written by scripts/grade_constraints.py from constraints/cluster/func.sdc for the grade 1200
# (constraints/grade_1200.toml): do not edit
source /opt/signoff/sdc.tcl

# fab_clk
create_clock -name fab_clk -period 833 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# apb_clk
create_clock -name apb_clk -period 4000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# mode
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fab_clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2.0 [all_outputs]

# track loads by edge (Specification, Boundary loads)
# East and west tracks cross the 50 um channel to the neighbour's port buffer, north and south
# tracks meet it across the abutment. The channel's capacitance also loads the neighbour's
# driver of each east and west input.
set east_west_outputs [get_ports {trk_e_out[*] trk_w_out[*]}]
set north_south_outputs [get_ports {trk_n_out[*] trk_s_out[*]}]
set_load -max 11.0 $east_west_outputs
set_load -min 9.5 $east_west_outputs
set_load -max 1.5 $north_south_outputs
set_load -min 0.4 $north_south_outputs
set_load 9.5 [get_ports {trk_e_in[*] trk_w_in[*]}]

# flat timing sets port_reference to the top register nearest the top's own mean arrival, because
# the tiles' registers would move that mean there, and the budgets count from the cluster's registers
if {[info exists port_reference]} {
  set fab_outside [list -clock fab_clk -reference_pin $port_reference]
} else {
  set fab_outside [at_mean_arrival fab_clk]
}
set apb_outside [at_mean_arrival apb_clk]

# tracks
set track_inputs [get_ports {trk_n_in[*] trk_e_in[*] trk_s_in[*] trk_w_in[*]}]
set track_outputs [get_ports {trk_n_out[*] trk_e_out[*] trk_s_out[*] trk_w_out[*]}]
set_input_delay {*}$fab_outside -max 360 $track_inputs
set_input_delay {*}$fab_outside -min 0 $track_inputs
set_output_delay {*}$fab_outside -max 360 $track_outputs
set_output_delay {*}$fab_outside -min 0 $track_outputs

# configuration stream
set stream_inputs [get_ports {cfg_valid cfg_data[*] cfg_sync}]
set stream_outputs [get_ports {cfg_ready cfg_reload}]
set_input_delay {*}$fab_outside -max 455 $stream_inputs
set_input_delay {*}$fab_outside -min 0 $stream_inputs
set_output_delay {*}$fab_outside -max 455 $stream_outputs
set_output_delay {*}$fab_outside -min 0 $stream_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 1800 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 1800 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
set fab_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set fab_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$fab_outside -max 300 $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0 $fab_scan_inputs
set_output_delay {*}$fab_outside -max 300 $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs
set_input_delay {*}$apb_outside -max 1200 [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max 1200 [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]

# regulator and resets
set async_inputs [get_ports {pwr_fab_ack fab_rst_n apb_rst_n}]
# the acknowledge and both reset assertions arrive at any time and enter through two-stage
# synchronizers or asynchronous clears, so the wire is only kept within one fab_clk period
set_max_delay -ignore_clock_latency -from $async_inputs 833
# no hold check on these asynchronous inputs, for the same reason
set_false_path -hold -from $async_inputs
# the regulator takes pwr_fab_req asynchronously, so its flop only has to reach the port
# within one fab_clk period
set_max_delay -ignore_clock_latency -to [get_ports pwr_fab_req] 833
# no hold check on the asynchronous request
set_false_path -hold -to [get_ports pwr_fab_req]

# clock crossings
# fab_clk and apb_clk meet only at two-stage synchronizers, and the words beside them are
# held by the four-phase handshakes, so each direction is bounded to one fab_clk period
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks apb_clk] 833
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks apb_clk]
# the command and its request cross back the same way
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks fab_clk] 833
# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks fab_clk]
