# track timing between copies of the cluster's view, two east and west of the channel and two
# abutted north and south, one corner a session
source flow/kit.tcl
set_thread_count 4

set corner $::env(BOUNDARY_CORNER)
set work $::env(BOUNDARY_WORK)
set report $::env(BOUNDARY_REPORT)
source $::env(BOUNDARY_SKEW)
set skew [dict get $boundary_skew $corner]

foreach file [kit_libraries [dict get $kit_corners $corner]] {
  read_liberty $file
}
read_liberty $::env(BOUNDARY_LIBERTY)
read_verilog $work/pairs.v
link_design boundary_pairs
read_spef $work/channel.spef

# every net joins bit k of one edge to bit k of the facing edge
foreach {net from to} {eastward u_west/trk_e_out u_east/trk_w_in westward u_east/trk_w_out u_west/trk_e_in
    southward u_north/trk_s_out u_south/trk_n_in northward u_south/trk_n_out u_north/trk_s_in} {
  set width [llength [get_pins $from\[*\]]]
  if {$width == 0 || $width != [llength [get_pins $to\[*\]]]} {
    error "boundary: $from and $to differ in width"
  }
  for {set k 0} {$k < $width} {incr k} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net\[$k\]]] {
      lappend pins [get_full_name $pin]
    }
    if {[lsort $pins] ne [lsort [list $from\[$k\] $to\[$k\]]]} {
      error "boundary: $net\[$k\] joins $pins"
    }
  }
}

# fab_clk of the west and north clusters, and of the east and south ones
foreach clock {clk_a clk_b} {
  create_clock -name $clock -period $::env(BOUNDARY_PERIOD) [get_ports ${clock}_*]
  set_clock_uncertainty -setup 27 [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}
# The views were written without a driving cell on fab_clk, so the chip's clock buffer is put
# back here. Its slew indexes every arc of the views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_a_* clk_b_*}]
set_propagated_clock [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# receiving pins of each direction
set directions [dict create \
  west_to_east [get_pins {u_east/trk_w_in[*]}] \
  east_to_west [get_pins {u_west/trk_e_in[*]}] \
  north_to_south [get_pins {u_south/trk_n_in[*]}] \
  south_to_north [get_pins {u_north/trk_s_in[*]}]]

# worst slack over the receiving pins, and how many of them are timed
proc worst_slack {pins property} {
  set worst ""
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  list $worst $timed
}

set out [open $report w]
puts $out "corner $corner skew $skew"

# The skew is a source latency on one clock or the other, so the clusters of clk_a are late by
# the bound in one case and early by it in the other.
foreach {case latency_a latency_b} [list zero 0 0 a_late $skew 0 a_early 0 $skew] {
  set_clock_latency -source $latency_a [get_clocks clk_a]
  set_clock_latency -source $latency_b [get_clocks clk_b]
  dict for {direction pins} $directions {
    lassign [worst_slack $pins slack_max] setup setup_timed
    lassign [worst_slack $pins slack_min] hold hold_timed
    if {$setup eq "" || $hold eq ""} {
      error "boundary: no timed path $direction in case $case"
    }
    puts $out [format "case %s direction %s setup %.2f hold %.2f timed %d %d pins %d" $case $direction \
      $setup $hold $setup_timed $hold_timed [llength $pins]]
    if {$case eq "zero"} {
      report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap} -digits 2
      report_checks -path_delay min -to $pins -format full_clock_expanded -fields {slew cap} -digits 2
    }
  }
}

# slews at the receiving pins, through the channel east to west and direct north to south
set_clock_latency -source 0 [get_clocks {clk_a clk_b}]
dict for {direction pins} $directions {
  set largest 0
  set smallest ""
  foreach pin $pins {
    set largest [expr {max($largest, [get_property $pin slew_max])}]
    set low [get_property $pin slew_min]
    if {$smallest eq "" || $low < $smallest} {
      set smallest $low
    }
  }
  puts $out [format "slew direction %s largest %.2f smallest %.2f" $direction $largest $smallest]
}
close $out
