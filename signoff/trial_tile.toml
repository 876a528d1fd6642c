include = "signoff/tile_1200.limits.toml"
design = "designs/tile_1200.json"

# a metal-only trial on release 2.1's routed tile, discarded after the check
[files]
synth = "build/tile_spares/synth.v"
def = "build/spare_trial/tile/final.def"
gds = "build/spare_trial/tile/final.gds"

[frozen]
start = "build/tile_spares/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "placement", "clock_tree", "logic", "netlist"]
except = ["spare_t22_inv0"]
reason = "spare_t22_inv0 takes the net on the D pin of g_side[0].g_track[5].u_mux.g_slot[2].value[6] in place of its tie-low net and leaves its output open, so its input is the one connection that changes, only that net and spare_t22_zero are routed again, and every cell, place and fill cell stays"

[[mode]]
name = "func"
sdc = ["constraints/tile_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_1200/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chain after placement"

# port budgets as the constraints give them: a hop's 806 ps split 200 to the sender and 606 to the
# receiver, 300 ps from the spine's registers, 506 ps for the chain out to the cluster's scan port
# The hop's minimum is split like its maximum. A track output changes no earlier than 25 ps after
# the sender's mean clock arrival at the fast corner, and the receiving tile counts on those 25 ps.
[[timing.port]]
name = "*"
input_ns = [0.025, 0.2]
output_ns = [0.0, 0.506]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "trk_*_out*"
output_ns = [-0.025, 0.606]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
