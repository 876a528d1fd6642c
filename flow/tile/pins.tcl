# pins in um; tracks come from the database
set block [ord::get_db_block]

# pin slots, every few tracks of a layer, as coordinates across the edge
proc pin_slots {layer_name step} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set slots {}
  for {set i 0} {$i < [llength $tracks]} {incr i $step} {
    lappend slots [ord::dbu_to_microns [lindex $tracks $i]]
  }
  return $slots
}

# pairs of neighbouring slots that lie in the allowed ranges, then as many as asked, evenly spread
proc pair_places {slots ranges count} {
  set places {}
  for {set i 0} {$i + 1 < [llength $slots]} {incr i 2} {
    set low [lindex $slots $i]
    set high [lindex $slots [expr {$i + 1}]]
    foreach range $ranges {
      lassign $range from to
      if {$low >= $from && $high <= $to} {
        lappend places [list $low $high]
        break
      }
    }
  }
  if {[llength $places] < $count} {
    error "pins: [llength $places] places for $count pairs"
  }
  set chosen {}
  for {set k 0} {$k < $count} {incr k} {
    lappend chosen [lindex $places [expr {$k * [llength $places] / $count}]]
  }
  return $chosen
}

# n and s track pins on M3, e and w on M4, every fourth and every sixth track
set ns_layer M3
set ew_layer M4
set ns_slots [pin_slots $ns_layer 4]
set ew_slots [pin_slots $ew_layer 6]
set ns_pitch [expr {[lindex $ns_slots 1] - [lindex $ns_slots 0]}]
set corner 1.0
set bits 64

# the spine's keep-out over column 1, in this tile's x, with half a micron of room
set keepout_low [expr {$keepout_x - $keepout_size / 2 - ($band_ew + $tile_side) - 0.5}]
set keepout_high [expr {$keepout_x + $keepout_size / 2 - ($band_ew + $tile_side) + 0.5}]

# control pins on the s edge just east of the keep-out, by interface, with the chain's ends
# apart and fab_clk in the middle
set control {}
foreach pattern {scan_in cfg_* seq_* rst_n scan_en scan_out} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lappend control {*}[lsort -dictionary $names]
}
set control [linsert $control [expr {[llength $control] / 2}] fab_clk]
if {[llength $control] + 8 * $bits != [llength [$block getBTerms]]} {
  error "pins: ports other than tracks and control: [llength [$block getBTerms]] in all"
}
set control_low [expr {$keepout_high + $ns_pitch}]
set control_high [expr {$control_low + [llength $control] * $ns_pitch}]

set ns_ranges [list \
  [list $corner $keepout_low] \
  [list [expr {$control_high + $ns_pitch}] [expr {$tile_side - $corner}]]]
set ew_ranges [list [list $corner [expr {$tile_side - $corner}]]]
set ns_places [pair_places $ns_slots $ns_ranges $bits]
set ew_places [pair_places $ew_slots $ew_ranges $bits]

# out[k] and in[k] side by side, each lined up with its partner on the opposite edge
for {set k 0} {$k < $bits} {incr k} {
  lassign [lindex $ns_places $k] first second
  place_pin -pin_name trk_n_out\[$k\] -layer $ns_layer -location [list $first $tile_side] -force_to_die_boundary
  place_pin -pin_name trk_n_in\[$k\] -layer $ns_layer -location [list $second $tile_side] -force_to_die_boundary
  place_pin -pin_name trk_s_in\[$k\] -layer $ns_layer -location [list $first 0] -force_to_die_boundary
  place_pin -pin_name trk_s_out\[$k\] -layer $ns_layer -location [list $second 0] -force_to_die_boundary

  lassign [lindex $ew_places $k] first second
  place_pin -pin_name trk_e_out\[$k\] -layer $ew_layer -location [list $tile_side $first] -force_to_die_boundary
  place_pin -pin_name trk_e_in\[$k\] -layer $ew_layer -location [list $tile_side $second] -force_to_die_boundary
  place_pin -pin_name trk_w_in\[$k\] -layer $ew_layer -location [list 0 $first] -force_to_die_boundary
  place_pin -pin_name trk_w_out\[$k\] -layer $ew_layer -location [list 0 $second] -force_to_die_boundary
}

set x $control_low
foreach name $control {
  place_pin -pin_name $name -layer $ns_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $ns_pitch}]
}

# read back: every port placed, partners lined up, in[k] one pitch from out[k]
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "pins: $name is not placed"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMin]
}
foreach bterm [$block getBTerms] {
  pin_centre [$bterm getName]
}
set ns_step [ord::microns_to_dbu $ns_pitch]
set ew_step [ord::microns_to_dbu [expr {[lindex $ew_slots 1] - [lindex $ew_slots 0]}]]
for {set k 0} {$k < $bits} {incr k} {
  foreach {a b axis step} [list \
      n_out s_in 0 0  n_in s_out 0 0  n_out n_in 0 $ns_step  s_in s_out 0 $ns_step \
      e_out w_in 1 0  e_in w_out 1 0  e_out e_in 1 $ew_step  w_in w_out 1 $ew_step] {
    set from [lindex [pin_centre trk_${a}\[$k\]] $axis]
    set to [lindex [pin_centre trk_${b}\[$k\]] $axis]
    if {$to - $from != $step} {
      error "pins: trk_${b}\[$k\] lies [expr {$to - $from}] dbu from trk_${a}\[$k\], not $step"
    }
  }
}
set keepout_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match trk_e* $name] || [string match trk_w* $name]} {
    continue
  }
  set x [ord::dbu_to_microns [lindex [pin_centre $name] 0]]
  if {$x > $keepout_low && $x < $keepout_high} {
    lappend keepout_pins $name
  }
}
if {[llength $keepout_pins]} {
  error "pins: over the keep-out: $keepout_pins"
}
foreach name $control {
  if {[lindex [pin_centre $name] 2] != 0} {
    error "pins: $name is off the s edge"
  }
}
puts [format "pins: keep-out from %.2f to %.2f um, control from %.2f to %.2f um" \
  $keepout_low $keepout_high $control_low $control_high]
