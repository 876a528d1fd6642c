# layout picture of a level from its DEF: picture.tcl reads DEF, PICTURE and LEFS from the environment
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

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.1 $::env(PICTURE)
