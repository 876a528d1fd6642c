include = "signoff/cluster.limits.toml"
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
