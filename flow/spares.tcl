# spare cells for metal-only changes (Specification, Spare cells)
#
# A group is a small cluster of low-drive cells beside a place where logic may change, with one
# tie-high and one tie-low cell that hold every unused input. Instances are named
# spare_<group>_<role>, the tie nets spare_<group>_one and spare_<group>_zero. The gates and tie
# cells are dont_touch; the flip-flops are left free, so that the clock tree builder takes them as
# sinks and repair may buffer their chain links. The fractional drives (xp) stay barred as in the
# rest of the flow, so the gates are x1.

# roles and cells of each kind of group
set spare_kinds [dict create \
  full {
    dff0 SDFHx1_ASAP7_75t_R dff1 SDFHx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nand3 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R inv2 INVx1_ASAP7_75t_R inv3 INVx1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
    buf0 BUFx4_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R
  } \
  power {
    dff0 SDFHx1_ASAP7_75t_R adff0 DFFASRHQNx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nand3 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R inv2 INVx1_ASAP7_75t_R inv3 INVx1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R
    buf0 BUFx4_ASAP7_75t_R buf1 BUFx4_ASAP7_75t_R
  } \
  band {
    dff0 SDFHx1_ASAP7_75t_R adff0 DFFASRHQNx1_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
  }]
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R

# the net on a port, which must exist
proc spare_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}

# centre of the cells whose names match a pattern, in um, as global placement left them
proc spare_unit_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no placed cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# rows by their distance from a point (um): {distance row x0 x1 y}, nearest first; a row's
# distance counts the point's offset past its ends too
proc spare_rows_near {x y} {
  set entries {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    lappend entries [list [expr {hypot($dx, $dy)}] $row $x0 $x1 $y0]
  }
  return [lsort -real -index 0 $entries]
}

# Creates a group near x y (um): its cells run side by side in the row nearest the point,
# centred on it, and go on in the next nearest row when that row segment is full. The detailed
# placement of the placement stage legalizes them with the rest. Returns the group's cells.
proc spare_group {name kind x y clock_net} {
  global spare_kinds spare_tie_high spare_tie_low
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [spare_port_net scan_en]

  # tie cells and their nets, first in the run
  set cells [list tiehi $spare_tie_high tielo $spare_tie_low {*}[dict get $spare_kinds $kind]]
  set one [odb::dbNet_create $block spare_${name}_one]
  set zero [odb::dbNet_create $block spare_${name}_zero]
  set insts {}
  foreach {role master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$role]
    if {$inst eq "NULL"} {
      error "spares: spare_${name}_$role exists already"
    }
    lappend insts $inst
  }
  [[lindex $insts 0] findITerm H] connect $one
  [[lindex $insts 1] findITerm L] connect $zero

  # every input on a tie net, but the flip-flops' clock, scan enable and scan input; a scan
  # flip-flop's data and a gate's inputs low, the reset and set of the asynchronous one high
  foreach inst [lrange $insts 2 end] {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      switch -glob -- $master_name/$pin {
        */CLK { $iterm connect $clock_net }
        SDFH*/SE { $iterm connect $scan_enable }
        SDFH*/SI { }
        DFFASRHQN*/RESETN - DFFASRHQN*/SETN { $iterm connect $one }
        default { $iterm connect $zero }
      }
    }
  }

  # the run of cells, row by row from the nearest
  set widths [lmap inst $insts { ord::dbu_to_microns [[$inst getMaster] getWidth] }]
  set total [tcl::mathop::+ {*}$widths]
  set next 0
  foreach entry [spare_rows_near $x $y] {
    lassign $entry distance row x0 x1 y0
    set site [ord::dbu_to_microns [[$row getSite] getWidth]]
    # what is left goes into this row, centred on the point and kept inside the row
    set left [tcl::mathop::+ {*}[lrange $widths $next end]]
    set span [expr {min($left, $x1 - $x0)}]
    set start [expr {min(max($x - $span / 2, $x0), $x1 - $span)}]
    set start [expr {$x0 + floor(($start - $x0) / $site + 0.5) * $site}]
    set position $start
    while {$next < [llength $insts]} {
      set width [lindex $widths $next]
      if {$position + $width > $x1 + 1e-6} {
        break
      }
      set inst [lindex $insts $next]
      $inst setOrient [$row getOrient]
      $inst setLocation [ord::microns_to_dbu $position] [ord::microns_to_dbu $y0]
      $inst setPlacementStatus PLACED
      set position [expr {$position + $width}]
      incr next
    }
    if {$next == [llength $insts]} {
      break
    }
  }
  if {$next != [llength $insts]} {
    error "spares: group $name does not fit in the rows"
  }

  # the gates and ties stay as they are; the flip-flops stay free for the clock tree
  foreach inst $insts {
    if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  puts [format "spares: group %s (%s, %d cells, %.2f um wide) at %.2f %.2f, clock %s" \
    $name $kind [llength $insts] $total $x $y [$clock_net getName]]
  return $insts
}

# the groups' table as the stage made it: group, kind, point, clock, cells
proc spare_write_table {file groups} {
  set out [open $file w]
  puts $out "group,kind,x_um,y_um,clock,cells"
  foreach group $groups {
    lassign $group name kind x y clock count
    puts $out [format "%s,%s,%.2f,%.2f,%s,%d" $name $kind $x $y $clock $count]
  }
  close $out
}
