# supply mesh above the tiles, on the 50 um bump pitch
# M7 and M9 run north to south and M8 east to west, each with VDD_FAB, VDD_AON and VSS in turn,
# offset from the core's south-west corner. Straps of 1 um and wider on M8 and M9 need 1 um of
# space.
set mesh_core_offset [expr {2 * $kit_row_height}]
set bump_pitch 50.0
set bump_pad 16.0

# the widest M7 that the kit's width table allows, densely, since M7 feeds the tiles' M6 pins
set mesh_m7_width 0.544
set mesh_m7_pitch 3.6
set mesh_m7_spacing [expr {$mesh_m7_pitch / 3 - $mesh_m7_width}]
set mesh_m7_offset 1.0

set mesh_width 1.6
set mesh_m8_pitch 8.1
set mesh_m8_spacing 1.1
set mesh_m8_offset 1.0

# eight micrometres a set, so that a pad of 16 um covers two straps of each net
set mesh_m9_pitch 8.0
set mesh_m9_spacing 1.066
set mesh_m9_offset 1.0
