source flow/cluster/setup.tcl
read_db $build/1_floorplan.odb
read_sdc $sdc
source flow/cluster/timing.tcl

# the top's cells fill a small share of the spine and band rows, and a density near the kit's
# usual one keeps the boundary registers close to their pins
global_placement -timing_driven -density 0.6

write_db $build/2_1_global.odb
write_def $build/2_1_global.def
