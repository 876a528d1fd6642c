# supplies
# the tiles sit on the switched VDD_FAB and every other cell on the always-on VDD_AON, and the
# patterns match whole instance names
add_global_connection -net VDD_AON -inst_pattern {(?!u_tile_).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_FAB -inst_pattern {u_tile_[01]_[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD_AON -ground VSS -secondary_power VDD_FAB

source flow/cluster/mesh.tcl

# rails and straps of the spine and bands
define_pdn_grid -name cluster -voltage_domains Core -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.684 \
  -nets {VDD_AON VSS}
# M6 in the spine is kept mostly for the one-pitch jogs of the tracks between the rows
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.08 \
  -nets {VDD_AON VSS}

# the north and south bands are too low for the M6 pitch to land in both, so each gets a pair
set block [ord::get_db_block]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_north [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set tiles_south [ord::dbu_to_microns [[[$block findInst u_tile_1_0] getBBox] yMin]]
set tiles_north [ord::dbu_to_microns [[[$block findInst u_tile_0_0] getBBox] yMax]]
set pair_height [expr {2 * 0.288 + 0.096}]
set south_pair [expr {($core_south + $tiles_south - $pair_height) / 2}]
set north_pair [expr {($tiles_north + $core_north - $pair_height) / 2}]
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -number_of_straps 2 \
  -pitch [expr {$north_pair - $south_pair}] -offset [expr {$south_pair - $core_south}] -nets {VDD_AON VSS}

# mesh over the whole cluster
add_pdn_stripe -grid cluster -layer M7 -width $mesh_m7_width -spacing $mesh_m7_spacing \
  -pitch $mesh_m7_pitch -offset $mesh_m7_offset -nets {VDD_FAB VDD_AON VSS}
add_pdn_stripe -grid cluster -layer M8 -width $mesh_width -spacing $mesh_m8_spacing \
  -pitch $mesh_m8_pitch -offset $mesh_m8_offset -nets {VDD_FAB VDD_AON VSS}
add_pdn_stripe -grid cluster -layer M9 -width $mesh_width -spacing $mesh_m9_spacing \
  -pitch $mesh_m9_pitch -offset $mesh_m9_offset -nets {VDD_FAB VDD_AON VSS}

# the cut pitches keep the via arrays above M6 within the deck's cut spacing
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tile supply pins on M6 up to the M7 straps
define_pdn_grid -name tiles -macro -cells tile -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# every bump of the map lands on at least two M9 straps of its net, within the die
set bump_map [open bumps/cluster.csv]
foreach line [split [read $bump_map] \n] {
  if {![regexp {^([^#,][^,]*),([0-9.]+),([0-9.]+),(\w+),([0-9.]+)$} $line -> name x y net pad]} {
    continue
  }
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($centre - $x) < $pad / 2 && [ord::dbu_to_microns [$box yMin]] < $y + $pad / 2
          && [ord::dbu_to_microns [$box yMax]] > $y - $pad / 2} {
        incr straps
      }
    }
  }
  if {$straps < 2} {
    error "grid: bump $name ($net) lands on $straps M9 straps of its net"
  }
}
close $bump_map
