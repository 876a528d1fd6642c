# flat timing of the cluster with the eight tiles' netlists and parasitics, one corner and one
# mode a session: FLAT_CORNER (slow or fast), FLAT_MODE (func, standby or shift), FLAT_REPORT,
# FLAT_SDC in place of the mode's constraints, FLAT_CLUSTER and FLAT_TILE for another layout's
# views, and FLAT_CONSTRAINTS for another grade's cluster constraints
source flow/kit.tcl
set_thread_count 4

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set cluster_views build/cluster/views
if {[info exists ::env(FLAT_CLUSTER)]} {
  set cluster_views $::env(FLAT_CLUSTER)
}
set tile_views build/tile/views
if {[info exists ::env(FLAT_TILE)]} {
  set tile_views $::env(FLAT_TILE)
}
set cluster_constraints constraints/cluster
if {[info exists ::env(FLAT_CONSTRAINTS)]} {
  set cluster_constraints $::env(FLAT_CONSTRAINTS)
}

foreach file [kit_libraries [dict get $kit_corners $corner]] {
  read_liberty $file
}

# both levels as routed
read_verilog $tile_views/tile.v
read_verilog $cluster_views/cluster.v
link_design cluster

# the tiles' parasitics go in under each instance
read_spef $cluster_views/cluster_$corner.spef
foreach row {0 1} {
  foreach column {0 1 2 3} {
    read_spef -path u_tile_${row}_${column} $tile_views/tile_$corner.spef
  }
}

# port reference
# The cluster's port budgets count from the mean clock arrival at its own registers, as in its
# sign-off and its Liberty view, but here the tiles' registers would outnumber them in that mean.
# The constraints take fab_clk's budgets from port_reference when it is set, and the pin is picked
# only when they read it, so that their clocks, cases, derates and drivers are already in.
proc pick_port_reference {name element operation} {
  trace remove variable ::port_reference read pick_port_reference
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock fab_clk -edge_triggered -clock_pins] {
    if {[string match u_tile_* [get_full_name $pin]] || [get_property [$pin instance] is_clock_gate]} continue
    dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {![dict size $arrivals]} {
    error "flat timing: fab_clk reaches no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap {pin arrival} $arrivals { list [expr {abs($arrival - $mean)}] [get_full_name $pin] $pin $arrival }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap label pin arrival
  set ::port_reference $pin
  set ::reference_line "reference $label arrival [format %.1f $arrival] mean [format %.1f $mean] registers [dict size $arrivals]"
}
set port_reference {}
trace add variable port_reference read pick_port_reference

set clock_tree_built 1
if {[info exists ::env(FLAT_SDC)]} {
  read_sdc $::env(FLAT_SDC)
} else {
  read_sdc $cluster_constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
if {![info exists reference_line]} {
  error "flat timing: the constraints never read port_reference"
}

# hop classes
set registers [all_registers -clock_pins]
set data [all_registers -data_pins]
set tile_clocks {}
set band_incoming {}
foreach pin $registers {
  set name [get_full_name $pin]
  if {[string match u_tile_* $name]} {
    lappend tile_clocks $pin
  } elseif {[string match {u_band_*.g_segment\[*\].g_track\[*\].incoming\[*} $name]} {
    lappend band_incoming $pin
  }
}
set tile_data {}
set band_outgoing {}
foreach pin $data {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d_\d)/} $name -> tile]} {
    dict lappend tile_data $tile $pin
  } elseif {[string match {u_band_*.g_segment\[*\].g_track\[*\].outgoing\[*} $name]} {
    lappend band_outgoing $pin
  }
}

# pins or register data pins of the tiles in the given rows and columns
proc tile_pins {rows columns pattern} {
  set pins {}
  foreach row $rows {
    foreach column $columns {
      if {$pattern eq "data"} {
        lappend pins {*}[dict get $::tile_data u_tile_${row}_${column}]
      } else {
        lappend pins {*}[get_pins u_tile_${row}_${column}/$pattern]
      }
    }
  }
  return $pins
}

# Each class is a list of queries and its figure is the worst of them. A hop between tiles is taken
# through the sending pin only, since both tiles' pins sit on one net, where two -through lists in a
# row would miss the paths.
set classes [dict create \
  register [list [list -from $registers -to $data]] \
  abutment [list \
    [list -through [tile_pins {0 1} {0 1 2} {trk_e_out[*]}] -to [tile_pins {0 1} {1 2 3} data]] \
    [list -through [tile_pins {0 1} {1 2 3} {trk_w_out[*]}] -to [tile_pins {0 1} {0 1 2} data]]] \
  spine [list \
    [list -through [tile_pins 0 {0 1 2 3} {trk_s_out[*]}] -to [tile_pins 1 {0 1 2 3} data]] \
    [list -through [tile_pins 1 {0 1 2 3} {trk_s_out[*]}] -to [tile_pins 0 {0 1 2 3} data]]] \
  band_to_tile [list [list -from $band_incoming -through [tile_pins {0 1} {0 1 2 3} {trk_*_in[*]}] -to $data]] \
  tile_to_band [list [list -from $tile_clocks -through [tile_pins {0 1} {0 1 2 3} {trk_*_out[*]}] -to $band_outgoing]] \
  inputs [list [list -from [all_inputs -no_clocks]]] \
  outputs [list [list -to [all_outputs]]]]

set out [open $report w]
puts $out $reference_line
dict for {class queries} $classes {
  foreach {kind delay} {setup max hold min} {
    set worst {}
    foreach query $queries {
      set paths [find_timing_paths -path_delay $delay {*}$query -sort_by_slack -group_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_query $query
      }
    }
    # a class that no clock reaches, such as the tiles' in standby, is left to the caller to judge
    if {$worst eq ""} {
      puts $out "${class}_$kind none"
      continue
    }
    puts $out "${class}_$kind [format %.1f $worst]"
    puts "$class $kind"
    report_checks -path_delay $delay {*}$worst_query -format full_clock_expanded
  }
}
close $out
