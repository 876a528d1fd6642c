include = ["signoff/cluster_1200.limits.toml", "bumps/cluster_sources.toml",
  "build/dft/capture_power/cluster/tile_power_$workload.toml"]
name = "cluster_capture_power-$workload"
design = "designs/cluster_capture_power.json"
patience = 3

# capture: the chosen patterns back to back; single: the first of them alone
[vars]
workload = "capture"

# release 2.3's top layout under the at-speed patterns' workload. Each tile counts with the power of
# its own capture run with the same workload, which the included file gives as power.macro_mw.
[files]
synth = "build/cluster_recovery/synth.v"
def = "build/cluster_recovery/final.def"
gds = "build/cluster_recovery/final.gds"

[[mode]]
name = "capture"
sdc = ["constraints/cluster_1200/capture.sdc"]

# The report is the tile's capture run, so no whole run at the tile level can stand in for its power.
[[macro]]
name = "tile"
lef = "build/tile_spares/views/tile.lef"
gds = "build/tile_spares/final.gds"
lib = { slow = "build/tile_spares/views/tile_slow.lib", fast = "build/tile_spares/views/tile_fast.lib", typical = "build/tile_spares/views/tile_typical.lib" }
report = "build/dft/capture_power/tile/$workload/report.json"

[power]
mode = "capture"
workload = "test=$workload"
from_ns = "capture_from_ns"
to_ns = "capture_to_ns"
