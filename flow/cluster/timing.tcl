set_dont_use $kit_dont_use
source $platform_dir/setRC.tcl

# M8 and M9 carry the supply mesh only
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform gives M8 and M9 no resistance, which stops drop analysis, so take sign-off's
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
