set block [ord::get_db_block]

# centre and layer of a tile pin as placed
proc tile_pin {row column pin} {
  set inst [[ord::get_db_block] findInst u_tile_${row}_${column}]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "pins: u_tile_${row}_${column} has no pin $pin"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]
}

# tracks
# each port sits at the row-0 or column-0 tile pin that it serves, and its partner on the
# opposite edge (trk_n_out[k] and trk_s_in[k], trk_e_out[k] and trk_w_in[k] and so on) at
# the same place, so the ports of abutted clusters meet
for {set column 0} {$column < 4} {incr column} {
  for {set i 0} {$i < 64} {incr i} {
    set k [expr {64 * $column + $i}]
    lassign [tile_pin 0 $column trk_n_out\[$i\]] x y layer
    place_pin -pin_name trk_n_out\[$k\] -layer $layer -location [list $x $cluster_height] -force_to_die_boundary
    place_pin -pin_name trk_s_in\[$k\] -layer $layer -location [list $x 0] -force_to_die_boundary
    lassign [tile_pin 0 $column trk_n_in\[$i\]] x y layer
    place_pin -pin_name trk_n_in\[$k\] -layer $layer -location [list $x $cluster_height] -force_to_die_boundary
    place_pin -pin_name trk_s_out\[$k\] -layer $layer -location [list $x 0] -force_to_die_boundary
  }
}
for {set row 0} {$row < 2} {incr row} {
  for {set i 0} {$i < 64} {incr i} {
    set k [expr {64 * $row + $i}]
    lassign [tile_pin $row 0 trk_w_in\[$i\]] x y layer
    place_pin -pin_name trk_w_in\[$k\] -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name trk_e_out\[$k\] -layer $layer -location [list $cluster_width $y] -force_to_die_boundary
    lassign [tile_pin $row 0 trk_w_out\[$i\]] x y layer
    place_pin -pin_name trk_w_out\[$k\] -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name trk_e_in\[$k\] -layer $layer -location [list $cluster_width $y] -force_to_die_boundary
  }
}

# stream, apb, regulator, clocks, resets and scan on the west edge of the spine
set spine_south [ord::dbu_to_microns [[[$block findInst u_tile_1_0] getBBox] yMax]]
set spine_north [ord::dbu_to_microns [[[$block findInst u_tile_0_0] getBBox] yMin]]
if {[info exists ::env(CLUSTER_PIN_TABLE)]} {
  # a later speed grade takes the places that the 1.1 GHz grade's pin placer chose, so that it
  # drops into the same chip floorplan
  set table [open $::env(CLUSTER_PIN_TABLE)]
  foreach line [lrange [split [string trim [read $table]] \n] 2 end] {
    lassign [split $line ,] name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  close $table
} else {
  set groups {}
  foreach pattern {cfg_* apb_p* {pwr_* fab_* apb_clk apb_rst_n} {scan_* test_mode}} {
    lappend groups -group_pins [get_ports $pattern]
  }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$groups \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:0-[expr {$spine_south + 1}] -exclude left:[expr {$spine_north - 1}]-$cluster_height
}

# read the pins back: every port placed, partners lined up, and the rest on the west edge
proc pin_centre {name} {
  set pins [[[ord::get_db_block] findBTerm $name] getBPins]
  if {![llength $pins]} {
    error "pins: $name is not placed"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_centre $name] x y
  if {![string match trk_* $name] && ($x > [ord::microns_to_dbu 1] || [ord::dbu_to_microns $y] < $spine_south \
      || [ord::dbu_to_microns $y] > $spine_north)} {
    error "pins: $name is off the west edge of the spine"
  }
}
for {set k 0} {$k < 256} {incr k} {
  foreach {a b axis} {n_out s_in 0 n_in s_out 0} {
    if {[lindex [pin_centre trk_${a}\[$k\]] $axis] != [lindex [pin_centre trk_${b}\[$k\]] $axis]} {
      error "pins: trk_${a}\[$k\] and trk_${b}\[$k\] do not line up"
    }
  }
}
for {set k 0} {$k < 128} {incr k} {
  foreach {a b axis} {w_in e_out 1 w_out e_in 1} {
    if {[lindex [pin_centre trk_${a}\[$k\]] $axis] != [lindex [pin_centre trk_${b}\[$k\]] $axis]} {
      error "pins: trk_${a}\[$k\] and trk_${b}\[$k\] do not line up"
    }
  }
}
