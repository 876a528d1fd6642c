# at-speed capture (launch on capture) in test mode for the grade 1200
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
# scan_en has fallen and settled before the launch pulse, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# test mode lifts the band and tile resets, opens the clamps and tile clock gates, and holds the
# regulator request and the acknowledge synchronizer's input high
set_case_analysis 1 [get_ports test_mode]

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
set east_west_outputs [get_ports {trk_e_out[*] trk_w_out[*]}]
set north_south_outputs [get_ports {trk_n_out[*] trk_s_out[*]}]
set_load -max 11.0 $east_west_outputs
set_load -min 9.5 $east_west_outputs
set_load -max 1.5 $north_south_outputs
set_load -min 0.4 $north_south_outputs
set_load 9.5 [get_ports {trk_e_in[*] trk_w_in[*]}]

# flat timing sets port_reference to the top register nearest the top's own mean arrival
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

# ports held
# The tester holds every functional input constant from the scan load through both pulses and
# observes no functional output, so no port path is launched or captured at speed here. The budgets
# above stay for the check of port budgets, and the ports' own paths are timed in func.
set_false_path -from $track_inputs
set_false_path -to $track_outputs
set_false_path -from $stream_inputs
set_false_path -to $stream_outputs
set_false_path -from $apb_inputs
set_false_path -to $apb_outputs
# The chains load before the launch pulse and unload after the capture pulse at the shift rate, with
# scan_en high, so the scan ports' paths are timed in shift and not at speed.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# resets
set async_inputs [get_ports {fab_rst_n apb_rst_n}]
# both resets are held released through the capture, and their assertions enter through
# synchronizers or asynchronous clears, so the wire is only kept within one fab_clk period as in func
set_max_delay -ignore_clock_latency -from $async_inputs 833
# no hold check on these asynchronous inputs, for the same reason
set_false_path -hold -from $async_inputs

# clock crossings
# Only one clock pulses in a capture and the other is stopped, so no path between fab_clk and
# apb_clk is launched and captured at speed. Each direction keeps func's bound of one fab_clk
# period on the wire and no check against the other clock's edges.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks apb_clk] 833
# no hold check between the clocks, for the same reason
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks apb_clk]
# the other direction alike
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks fab_clk] 833
# no hold check between the clocks, for the same reason
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks fab_clk]
