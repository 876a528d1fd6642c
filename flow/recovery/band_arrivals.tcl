set corners $::env(BAND_CORNER)
source flow/cluster/setup.tcl
source flow/cluster/clock_delay.tcl
source $::env(BAND_LIMITS)

# the corner's own parasitics from the views, unless the layout is newer than they are
set database $build/final.odb
set spef $build/views/cluster_$corners.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  set spef $build/final.spef
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  error "band arrivals: no parasitics as new as $database"
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(BAND_FAULT)] && $::env(BAND_FAULT) ne ""} {
  source $::env(BAND_FAULT)
}

# earliest and latest late arrival of a segment's incoming or outgoing registers, their mean midway
# between early and late, their count, and the registers with no arrival
proc register_arrivals {band segment kind scene} {
  set first 1e30
  set last -1e30
  set sum 0.0
  set count 0
  set missing {}
  foreach flop [get_cells -quiet "$band.g_segment\\\[$segment\\\].g_track*.$kind*"] {
    incr count
    set pin [get_pins -quiet -of_objects $flop -filter "name == CLK"]
    if {[llength $pin] != 1 || [catch {clock_arrival $pin $scene} arrival]} {
      lappend missing [get_full_name $flop]
      continue
    }
    lassign $arrival early late
    set first [expr {min($first, $late)}]
    set last [expr {max($last, $late)}]
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set timed [expr {$count - [llength $missing]}]
  list $count $first $last [expr {$timed ? $sum / $timed : 0}] $missing
}

set report [open $::env(BAND_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

lassign [dict get $incoming_offset $corners] offset_min offset_max offset_mean_min
set spread [dict get $port_spread $corners]
set window [dict get $band_limit $corners]
set mean [mean_clock_arrival fab_clk $corners]
say "band arrivals $corners: [file normalize $database], [file normalize $spef]"
say "late arrivals under the late derates of $sdc, tile registers from their fab_clk pin and the\
  view's clock tree paths (ps)"
say [format "mean arrival of the top's fab_clk registers, midway between early and late: %.1f ps" $mean]
say "offset: outgoing less incoming registers' mean arrival midway between early and late, ahead: the"
say "top's mean less the incoming registers' own, reach: tile latest less incoming earliest,"
say "lag: outgoing latest less tile earliest, lead: tile latest less outgoing earliest"
say [format "%-16s %-11s %15s %15s %15s %7s %7s %7s %7s %7s" segment tile incoming outgoing "tile registers" \
  offset ahead reach lag lead]
set offsets {}

set failures {}
foreach {band segment tile} $segment_tiles {
  set name "$band\[$segment\]"
  lassign [register_arrivals $band $segment incoming $corners] in_count in_first in_last in_mean in_missing
  lassign [register_arrivals $band $segment outgoing $corners] out_count out_first out_last out_mean out_missing
  set problems {}
  foreach {kind count missing} [list incoming $in_count $in_missing outgoing $out_count $out_missing] {
    if {$count == 0} {
      lappend problems "no $kind registers"
    } elseif {[llength $missing]} {
      lappend problems "no clock arrival at [llength $missing] $kind registers ([lindex $missing 0] first)"
    }
  }
  if {[catch {tile_arrivals $tile $corners} tile_range]} {
    lappend problems "no register arrival for $tile ($tile_range)"
  }
  if {[llength $problems]} {
    say [format "%-16s %-11s %15s" $name $tile "missing"]
    lappend failures "FAIL $corners $name: [join $problems {, }]"
    continue
  }
  lassign $tile_range tile_first tile_last

  # incoming ahead of the outgoing ones and within reach of the tile, outgoing as band_skew measures them
  set offset [expr {$out_mean - $in_mean}]
  lappend offsets $offset
  set ahead [expr {$mean - $in_mean}]
  set reach [expr {$tile_last - $in_first}]
  set lag [expr {$out_last - $tile_first}]
  set lead [expr {$tile_last - $out_first}]
  say [format "%-16s %-11s %7.1f-%-7.1f %7.1f-%-7.1f %7.1f-%-7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name $tile \
    $in_first $in_last $out_first $out_last $tile_first $tile_last $offset $ahead $reach $lag $lead]

  set misses {}
  if {$offset < $offset_min} {
    lappend misses [format "offset %.1f below %s" $offset $offset_min]
  }
  if {$offset > $offset_max} {
    lappend misses [format "offset %.1f above %s" $offset $offset_max]
  }
  if {abs($ahead) > $spread} {
    lappend misses [format "ahead %.1f beyond %s either way" $ahead $spread]
  }
  if {$reach > $window} {
    lappend misses [format "reach %.1f above %s" $reach $window]
  }
  if {$lag > 0} {
    lappend misses [format "lag %.1f above 0" $lag]
  }
  if {$lead > $window} {
    lappend misses [format "lead %.1f above %s" $lead $window]
  }
  if {[llength $misses]} {
    lappend failures "FAIL $corners $name: [join $misses {, }]"
  }
}

set segments [expr {[llength $segment_tiles] / 3}]
if {!$segments} {
  lappend failures "FAIL $corners: no band segments"
}
if {[llength $offsets] == $segments} {
  set offset_mean [expr {[tcl::mathop::+ {*}$offsets] / $segments}]
  say [format "mean offset of the %d segments: %.1f ps (at least %s)" $segments $offset_mean $offset_mean_min]
  if {$offset_mean < $offset_mean_min} {
    lappend failures [format "FAIL $corners mean offset %.1f below %s" $offset_mean $offset_mean_min]
  }
}
foreach line $failures {
  say $line
}
if {[llength $failures]} {
  say "FAIL band arrivals $corners: [llength $failures] misses of offset $offset_min to $offset_max ps, mean\
    offset $offset_mean_min ps, ahead within $spread ps, reach and lead $window ps, lag 0"
  close $report
  exit 1
}
say "PASS band arrivals $corners: $segments segments within offset $offset_min to $offset_max ps, mean\
  offset $offset_mean_min ps, ahead within $spread ps, reach and lead $window ps, lag 0"
close $report
