source flow/kit.tcl
set_thread_count 4

set corner $::env(DFT_CORNER)
set level $::env(DFT_LEVEL)
set sdf $::env(DFT_SDF)
set tile_views $::env(DFT_TILE_VIEWS)
if {$corner ni {slow fast}} {
  error "sdf: DFT_CORNER is slow or fast, not $corner"
}
if {$level ni {tile cluster}} {
  error "sdf: DFT_LEVEL is tile or cluster, not $level"
}

foreach file [kit_libraries [dict get $kit_corners $corner]] {
  read_liberty $file
}

# netlists and parasitics as routed
read_verilog $tile_views/tile.v
if {$level eq "cluster"} {
  set cluster_views $::env(DFT_CLUSTER_VIEWS)
  read_verilog $cluster_views/cluster.v
  link_design cluster
  read_spef $cluster_views/cluster_$corner.spef
  foreach row {0 1} {
    foreach column {0 1 2 3} {
      read_spef -path u_tile_${row}_${column} $tile_views/tile_$corner.spef
    }
  }
} else {
  link_design tile
  read_spef $tile_views/tile_$corner.spef
}

# shift mode at 100 MHz
# No clock tree flag is set, so the port budgets of the constraints count from the clock ports,
# as the tester's edges do.
read_sdc $::env(DFT_SHIFT_SDC)
set_propagated_clock [all_clocks]

# leaf cells of the whole hierarchy
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical]} {
    incr leaves
  }
}
puts "sdf: $level at $corner, $leaves leaf cells"

# Arcs that the shift mode's constants switch off are written too, because the bench drives
# the functional inputs and the simulator times every arc that toggles.
write_sdf -divider . -digits 3 -compute_unused_arcs -no_timestamp $sdf
puts "sdf: wrote $sdf"

# margins of the chains under the tester's timing
# Inputs change 2 ns after the clock rises at the port and scan_out is strobed 2 ns before the
# next rise, for early and late paths alike.
if {![info exists ::env(DFT_MARGINS)]} {
  return
}
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach port [concat $scan_inputs $scan_outputs] {
  set name [get_full_name $port]
  set clock fab_clk
  if {$name in {scan_in[9] scan_out[9]}} {
    set clock apb_clk
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 2000 -clock $clock $port
  } else {
    set_output_delay 2000 -clock $clock $port
  }
}
if {[info exists ::env(DFT_PLANT_SDC)]} {
  read_sdc $::env(DFT_PLANT_SDC)
}

set scan_pins {}
foreach instance [get_cells -hierarchical *] {
  if {[string match SDF* [get_property $instance ref_name]]} {
    lappend scan_pins [get_pins -of_objects $instance -filter "name == SI"]
  }
}
puts "sdf: [llength $scan_pins] scan inputs of flip-flops"

set classes [dict create \
  scan_in [list -from $scan_inputs -to $scan_pins] \
  link [list -from [all_registers -clock_pins] -to $scan_pins] \
  scan_out [list -from [all_registers -clock_pins] -to $scan_outputs]]

set out [open $::env(DFT_MARGINS) w]
dict for {class query} $classes {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$query -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      puts $out "${class}_$kind none"
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s_%s %.1f %s %s" $class $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "$class $kind"
    report_checks -path_delay $delay {*}$query -format full_clock_expanded
  }
}
close $out
