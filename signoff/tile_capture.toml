include = "signoff/tile_1200.limits.toml"
name = "tile_capture"
design = "designs/tile_1200.json"

[files]
synth = "build/tile_spares/synth.v"
def = "build/tile_spares/final.def"
gds = "build/tile_spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_1200/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile_1200/capture.sdc"]

# The grade's limits bind func and shift only. The at-speed capture runs fab_clk at its
# functional period, so this entry holds it to the same period and uncertainty.
[[timing.clock]]
name = "fab_clk"
modes = ["capture"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.027]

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
