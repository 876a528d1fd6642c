source flow/cluster/setup.tcl

read_db $build/1_floorplan.odb
read_sdc $sdc
source flow/cluster/timing.tcl

# each tile at its planned peak power until its own run gives a figure
set tile_power 7e-3
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  }
}

# static drop of each rail, fed at the bump map's points
set points {}
set sources [open bumps/cluster_sources.toml]
foreach line [split [read $sources] \n] {
  if {[regexp {^sources\.(\w+) = } $line -> net]} {
    dict set points $net {}
  } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $sources
foreach net {VDD_FAB VDD_AON VSS} {
  if {![dict exists $points $net] || ![llength [dict get $points $net]]} {
    error "drop: no feed points for $net"
  }
  set volts [expr {$net eq "VSS" ? 0.0 : 0.7}]
  set vsrc [open $build/drop_$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $vsrc "[join $point ,],1,$volts"
  }
  close $vsrc
  if {$net ne "VSS"} {
    set_pdnsim_net_voltage -net $net -voltage $volts
  }
  analyze_power_grid -net $net -vsrc $build/drop_$net.vsrc -voltage_file $build/drop_$net.csv
}
