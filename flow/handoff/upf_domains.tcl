# supply nets, ports and power domains of a UPF file, one fact a line, in plain tclsh:
#   tclsh flow/handoff/upf_domains.tcl FILE
# Any UPF command not defined here stops the run, so that a new kind of statement is never
# skipped in silence.

proc option {arguments name {default ""}} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return $default
  }
  return [lindex $arguments [expr {$index + 1}]]
}

proc upf_version {version} {
  puts "version $version"
}

proc create_supply_port {name args} {
  puts "supply_port $name"
}

proc create_supply_net {name args} {
  puts "supply_net $name"
}

proc connect_supply_net {net args} {
  foreach port [option $args -ports] {
    puts "connect $net $port"
  }
}

proc create_power_domain {name args} {
  set scope [expr {[lsearch -exact $args -include_scope] >= 0}]
  puts "domain $name scope $scope elements [join [option $args -elements] { }]"
}

proc set_domain_supply_net {domain args} {
  puts "domain_supply $domain power [option $args -primary_power_net] ground [option $args -primary_ground_net]"
}

# power states and isolation name no cell's supply, so they are only counted
foreach command {add_port_state create_pst add_pst_state set_isolation} {
  proc $command {args} "puts {statement $command}"
}

if {$argc != 1} {
  puts stderr "usage: tclsh flow/handoff/upf_domains.tcl FILE"
  exit 2
}
source [lindex $argv 0]
