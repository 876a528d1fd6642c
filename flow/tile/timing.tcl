set_dont_use $kit_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# the platform's clock wire estimate is about M2's; the tree runs on M5
set_wire_rc -clock -layer M5

# until the tree is built, register clock pins see about the slew of a tree at the slow corner
if {![info exists ::clock_tree_built]} {
  set_clock_transition 40 [all_clocks]
}
