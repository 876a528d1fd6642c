set corners {slow fast}
source flow/cluster/setup.tcl
set_thread_count 8
read_db $build/4_1_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
source flow/cluster/tile_margin.tcl
set_propagated_clock [all_clocks]

# pins are reached on M1, and signals stay on M7 and below, since M8 and M9 carry the mesh
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/5_1_route.drc.rpt

# Abutted tile pins meet with no wire, which leaves their nets without parasitics. Each such net
# gets a wire from the middle of one pin to the middle of the other, inside both pins.
set abutments 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [$net getWire] ne "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  lassign $iterms first second
  if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} {
    continue
  }
  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set box [$first getBBox]
  set other [$second getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y != ([$other yMin] + [$other yMax]) / 2 || ([$box xMax] != [$other xMin] && [$box xMin] != [$other xMax])} {
    error "route: the pins of [$net getName] do not abut"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {([$box xMin] + [$box xMax]) / 2}] $y
  $encoder addPoint [expr {([$other xMin] + [$other xMax]) / 2}] $y
  $encoder end
  incr abutments
}
puts "route: $abutments nets across tile abutments"

# setup and hold on the extracted wires, with the hold margin of the placement's repair
repair_routed_timing -extract_args [list -ext_model_file $kit_extraction_rules] -hold_margin 5 \
  {*}[expr {[llength $hold_repair_options] ? [list -hold_args $hold_repair_options] : {}}]
check_antennas

write_db $build/5_1_route.odb
