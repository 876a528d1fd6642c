include = ["signoff/cluster.limits.toml", "bumps/cluster_sources.toml"]
design = "designs/cluster.json"
patience = 3

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cluster/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster/shift.sdc"]

[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tile_slow.lib", fast = "build/tile/views/tile_fast.lib", typical = "build/tile/views/tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the always-on chains after placement"

# clocks and the ports that the specification gives no budget
[[timing.port]]
name = ["fab_clk", "apb_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func", "standby"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
