set_dont_use $kit_dont_use
source $platform_dir/setRC.tcl

# M8 and M9 carry the supply mesh only
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform gives M8 and M9 no resistance, which stops drop analysis, so take sign-off's
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Scan enable and test mode stay free in the flow, so that the shift paths between the
# scan flops are timed and get hold repair. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# until the tree is built, register clock pins see about the slew of a tree at the slow corner
if {![info exists ::clock_tree_built]} {
  set_clock_transition 40 [all_clocks]
}
