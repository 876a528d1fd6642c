source flow/tile/setup.tcl
read_db $build/1_floorplan.odb
read_sdc $sdc
source flow/tile/timing.tcl

global_placement -timing_driven -density 0.65

write_db $build/2_1_global.odb
write_def $build/2_1_global.def
