# Stage 2 of release 2.2's metal-only change: detailed route of the touched nets alone, on M1 to M7,
# with every other net held shape for shape, then the held nets drawn back and compared.
source flow/cluster/setup.tcl
source flow/metal/wires.tcl
read_db $build/1_connect.odb
set block [ord::get_db_block]

set routed {}
set in [open $build/nets_routed.txt]
while {[gets $in line] >= 0} {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "route: no net [lindex $line 0]"
  }
  lappend routed $net
}
close $in

set held [hold_nets $block $routed]
puts "route: [dict size $held] nets held, [llength $routed] routed"

# The router's closing count includes the held shapes, widened ones too, so the check after they are
# drawn back is the one to read.
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/2_route.drc.rpt
release_nets $held

# pins and wire of each routed net, before (release 2.1) and after
set sizes {}
set in [open $build/nets_before.txt]
gets $in
while {[gets $in line] >= 0} {
  dict set sizes [lindex $line 0] [lrange $line 1 end]
}
close $in
set out [open $build/rerouted.txt w]
puts $out "net pins_before pins_after length_um_before length_um_after cuts_before cuts_after"
foreach name [dict keys $sizes] {
  set net [$block findNet $name]
  lassign [dict get $sizes $name] pins length cuts
  if {$net eq "NULL"} {
    set after {0 0.0 0}
  } else {
    set after [list [llength [$net getITerms]] {*}[wire_size $net]]
  }
  set line [format "%s %d %d %.3f %.3f %d %d" $name $pins [lindex $after 0] $length [lindex $after 1] $cuts \
    [lindex $after 2]]
  puts $out $line
  puts "route: $line"
}
foreach net $routed {
  if {![dict exists $sizes [$net getName]]} {
    set line [format "%s 0 %d 0.000 %.3f 0 %d" [$net getName] [llength [$net getITerms]] {*}[wire_size $net]]
    puts $out $line
    puts "route: $line"
  }
}
close $out

write_db $build/2_route.odb
