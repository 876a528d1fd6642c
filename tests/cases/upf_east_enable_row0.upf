# planted fault: row 1's east strategy enabled by row 0's bit, clamp[10] in place of clamp[11]
upf_version 2.1

# supplies
# VDD_FAB is switched off the die by the package regulator, on pwr_fab_req and pwr_fab_ack,
# so the cluster holds no power switch, and both rails run at the same voltage
create_supply_port VDD_AON
create_supply_port VDD_FAB
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_FAB
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_FAB -ports VDD_FAB
connect_supply_net VSS -ports VSS

# domains
set tiles {}
foreach row {0 1} {
  foreach column {0 1 2 3} {
    lappend tiles u_tile_${row}_${column}
  }
}
create_power_domain PD_AON -include_scope
create_power_domain PD_FAB -elements $tiles
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_FAB -primary_power_net VDD_FAB -primary_ground_net VSS

# power states
add_port_state VDD_AON -state {ON 0.70}
add_port_state VDD_FAB -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst cluster_pst -supplies {VDD_AON VDD_FAB VSS}
add_pst_state func -pst cluster_pst -state {ON ON GND}
add_pst_state standby -pst cluster_pst -state {ON OFF GND}

# isolation
# the library has no isolation cells, so the clamps are AND gates written in the RTL, in the
# boundary bands and on the tile chains' scan outputs, and each forces its tile outputs to 0 while its
# bit of the power controller's clamp enable is high. Tracks between tiles stay on VDD_FAB
# and pass no clamp.
proc clamp_strategy {name ports enable} {
  set_isolation $name -domain PD_FAB -elements $ports -diff_supply_only TRUE \
    -isolation_power_net VDD_AON -isolation_ground_net VSS -clamp_value 0 \
    -isolation_signal $enable -isolation_sense high -location parent
}

# boundary bands
# row 1 is placed mirrored, so its trk_n_out faces the south band
foreach column {0 1 2 3} {
  clamp_strategy clamp_north_$column u_tile_0_${column}/trk_n_out clamp\[$column\]
  clamp_strategy clamp_south_$column u_tile_1_${column}/trk_n_out clamp\[[expr {4 + $column}]\]
}
foreach row {0 1} {
  clamp_strategy clamp_west_$row u_tile_${row}_0/trk_w_out clamp\[[expr {8 + $row}]\]
}
clamp_strategy clamp_east_0 u_tile_0_3/trk_e_out clamp\[10\]
clamp_strategy clamp_east_1 u_tile_1_3/trk_e_out clamp\[10\]

# tile chains
# each tile chain is clamped with the west segment bit of its row
foreach row {0 1} {
  foreach column {0 1 2 3} {
    clamp_strategy clamp_scan_${row}_${column} u_tile_${row}_${column}/scan_out clamp\[[expr {8 + $row}]\]
  }
}
