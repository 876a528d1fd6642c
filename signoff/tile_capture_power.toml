include = "signoff/tile_1200.limits.toml"
name = "tile_capture_power-$workload"
design = "designs/tile_capture_power.json"

# capture: the chosen patterns back to back; single: the first of them alone
[vars]
workload = "capture"

# release 2.3's tile layout under the at-speed patterns' workload; the bench deposits each pattern's
# load and pulses fab_clk twice at its functional period
[files]
synth = "build/tile_spares/synth.v"
def = "build/tile_spares/final.def"
gds = "build/tile_spares/final.gds"

[[mode]]
name = "capture"
sdc = ["constraints/tile_1200/capture.sdc"]

# activity over the window of pulse pairs that the bench prints
[power]
mode = "capture"
workload = "test=$workload"
from_ns = "capture_from_ns"
to_ns = "capture_to_ns"
