include = ["signoff/cluster_1200.limits.toml", "bumps/cluster_sources.toml"]
name = "cluster_hold"
design = "designs/cluster_hold.json"
patience = 3

# release 2.8: release 2.7's routed cluster with both crossings held after an apb_clk reset until the
# fab_clk side has been seen not ready, changed in its metal and via layers alone, over release 2.1's tile
[files]
synth = "build/cluster_hold/synth.v"
def = "build/cluster_hold/final.def"
gds = "build/cluster_hold/final.gds"

# The change (hold/hold.map) connects pins of 16 spares, 3 spares of earlier changes and 6 cells of the
# logic anew, routed on M1 to M7, so every cell, place, fill cell, pin and supply mesh shape stays as
# release 2.7 has it.
[frozen]
start = "build/cluster_handshake/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# Written from the map before the record run: no cell added, removed, resized or moved, and the 30
# nets that the map names the only ones routed again. Release 2.3's goals are kept.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

[[goal]]
figure = "cell_area_um2"
max = 1465

[[goal]]
figure = "power_mw"
max = 34.27

[[mode]]
name = "func"
sdc = ["constraints/cluster_1200/func.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/cluster_1200/standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_1200/shift.sdc"]

[[macro]]
name = "tile"
lef = "build/tile_spares/views/tile.lef"
gds = "build/tile_spares/final.gds"
lib = { slow = "build/tile_spares/views/tile_slow.lib", fast = "build/tile_spares/views/tile_fast.lib", typical = "build/tile_spares/views/tile_typical.lib" }
report = "build/signoff/tile_spares/report.json"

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

# Track outputs are loaded by edge (Specification, Boundary loads): east and west through the 50 um
# channel to the neighbour's port buffer, north and south straight to it across the abutment.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 1.5

[[timing.port]]
name = ["cfg_*", "apb_p*", "pwr_*", "scan_*"]
load_ff = 2

[[timing.port]]
name = ["trk_e_out*", "trk_w_out*"]
load_ff = 11.0

# read data bits that no register drives: ID is 0x5254 in bits 31:16, and the other registers
# are at most 16 bits wide
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]",
  "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "ID reads 0x5254 in bits 31:16 and every other register is 16 bits wide or less, so these bits read 0 in every transfer"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_fab_ack"]
to = ["u_power.u_ack_sync.stage"]
gated_by = ["test_mode"]
reason = "the regulator's acknowledge is asynchronous; test mode holds the synchronizer's input high"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request_held", "u_status_crossing.request"]
gated_by = ["u_apb_reset_sync.rst_n", "spare_command_dff1", "spare_apb_dff0"]
reason = "four-phase requests from apb_clk to fab_clk; the command request falls with the apb reset and waits while the fab_clk side reads not ready or the hold is up"

# release 2.7: the readiness view's second stage (spare_command_dff1) holds the command request low,
# and the view's first stage (spare_command_dff0) takes the fab_clk side's readiness (spare_loader_dff1)
[[crossing]]
scheme = "synchroniser"
from = ["spare_command_dff1"]
to = ["u_command_crossing.u_request_sync.stage"]
gated_by = ["u_command_crossing.request_held", "u_apb_reset_sync.rst_n", "spare_apb_dff0"]
reason = "the readiness view enables the held command request; the two never change in opposite directions on one apb_clk edge except while the fab_clk side is held in reset, so the request cannot glitch where fab_clk samples it"

# release 2.8: the hold (spare_apb_dff0) holds the command request low, and reaches the fab_clk side
# through its own two flip-flops (spare_spine02_dff0, spare_spine02_dff1)
[[crossing]]
scheme = "synchroniser"
from = ["spare_apb_dff0"]
to = ["u_command_crossing.u_request_sync.stage"]
gated_by = ["u_command_crossing.request_held", "u_apb_reset_sync.rst_n", "spare_command_dff1"]
reason = "the hold enables the held command request; it rises only on an apb_clk edge in the apb reset, which has already lowered the request, and falls only on an edge that reads the view not ready, which keeps the request low, so the request cannot glitch where fab_clk samples it"

[[crossing]]
scheme = "synchroniser"
from = ["spare_apb_dff0"]
to = ["spare_spine02_dff0"]
reason = "the hold into the fab_clk side's two flip-flops, through an inverter from the hold's inverted output"

[[crossing]]
scheme = "synchroniser"
from = ["spare_loader_dff1"]
to = ["spare_command_dff0"]
gated_by = ["u_fab_reset_seen.rst_n"]
reason = "the fab_clk side's readiness into the view's first stage, ORed with STATUS bit 4; bit 4 rises only at a fab_clk reset's assertion and the readiness falls only in the reset, so the input glitches only when a reset asserts on the edge on which the readiness rises, while the fab_clk side is held in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.acknowledge", "u_status_crossing.acknowledge"]
reason = "four-phase acknowledges from fab_clk to apb_clk"

[[crossing]]
scheme = "qualified"
from = ["spare_apb_dff1"]
reason = "the command that fab_clk reads changes only with a write that raises the request or on the edge on which the hold falls, while the fab_clk side reads the hold and applies nothing, and is held until the request has fallen; fab_clk takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.snapshot"]
to = ["u_status_crossing.copy"]
reason = "the snapshot is held while the acknowledge is up, and apb_clk copies it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.rst_n", "u_fab_reset_sync.stage", "u_ready_reset_sync.rst_n", "u_ready_reset_sync.stage"]
reason = "fab_clk reset, asserted asynchronously and released through its two reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.rst_n", "u_apb_reset_sync.stage"]
reason = "apb_clk reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_fab_reset_sync.rst_n"]
to = ["u_fab_reset_seen.rst_n", "u_fab_reset_seen.stage"]
reason = "the fab_clk domain's reset state, seen from apb_clk through a reset synchronizer that asserts at once"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.rst_n"]
to = ["u_command_crossing.u_request_sync.stage"]
reason = "the apb_clk reset drops the command request at once, and fab_clk takes the fall through the request's synchronizer"
