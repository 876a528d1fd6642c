# planted fault for the flat timing check of the 1.2 GHz grade: its func constraints with a 600 ps
# minimum delay on the hop from the upper tiles across the spine, which turns the spine's hold
# figure negative
source constraints/cluster_1200/func.sdc
set_min_delay 600 -through [get_pins {u_tile_0_*/trk_s_out[*]}]
