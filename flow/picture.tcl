# layout picture of a level from its DEF, with DEF, PICTURE, RESOLUTION (um a pixel) and LEFS
# from the environment
source flow/kit.tcl

read_lef $kit_tech_lef
foreach file $kit_cell_lef {
  read_lef $file
}
foreach file [split $::env(LEFS)] {
  if {$file ne ""} {
    read_lef $file
  }
}
read_def $::env(DEF)

# the supply mesh would hide everything below it
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# exactly the die area, for pictures that are marked afterwards
if {[info exists ::env(WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
  save_image -area $area -width $::env(WIDTH) $::env(PICTURE)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
