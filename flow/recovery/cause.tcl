set corners {slow fast}
source flow/cluster/setup.tcl
read_db $build/final.odb

# routed parasitics ahead of the constraints, so that the port reference is taken from routed arrivals
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $sdc
source flow/cluster/timing.tcl
set_propagated_clock [all_clocks]
source flow/cluster/clock_delay.tcl

set out $::env(CAUSE_OUT)
file mkdir $out
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cause: [$inst getName] has no output"
}

proc timer_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  ord::dbu_to_microns [$wire getLength]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  format "%.2f\t%.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# early and late arrival of fab_clk at a pin, fast then slow, or dashes for a pin of another clock
proc arrivals {pin} {
  if {"fab_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    return {- - - -}
  }
  lmap time [concat [clock_arrival $pin fast] [clock_arrival $pin slow]] {format %.2f $time}
}

# mean arrival of the top's registers, and the register that the port budgets count from
set reference_pin [lindex [at_mean_arrival fab_clk] end]
set means [open $out/means.tsv w]
puts $means "# written by flow/recovery/cause.tcl"
puts $means "scene\tmean\treference\treference_early\treference_late"
foreach scene {fast slow} {
  lassign [clock_arrival $reference_pin $scene] early late
  puts $means [format "%s\t%.2f\t%s\t%.2f\t%.2f" $scene [mean_clock_arrival fab_clk $scene] \
    [get_full_name $reference_pin] $early $late]
}
close $means

# fab_clk network
# The walk passes buffers, the tiles' delay chains and clock gates, and ends at register clock pins
# and the tiles' clock pins. A cell's level counts the buffers from the port down to it.
set cells [open $out/clock_cells.tsv w]
puts $cells "# written by flow/recovery/cause.tcl"
puts $cells "cell\tkind\tlevel\tmaster\tparent\tfanout\twire_um\tx_um\ty_um\tearly_ff\tlate_ff\tearly_ss\tlate_ss"
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "# written by flow/recovery/cause.tcl"
puts $sinks "sink\tkind\tdepth\tparent\tx_um\ty_um\tearly_ff\tlate_ff\tearly_ss\tlate_ss"
set root [[$block findBTerm fab_clk] getNet]
puts $cells [format "fab_clk\tport\t0\t-\t-\t%d\t%.2f\t-\t-\t%s" [llength [$root getITerms]] [wire_length $root] \
  [join [arrivals [get_ports fab_clk]] \t]]
set pending [list [list $root 0 fab_clk]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net level parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      set pin [timer_pin $iterm]
      puts $sinks [format "%s\ttile\t%d\t%s\t%s\t%s" [get_full_name $pin] $level $parent [location $inst] \
        [join [arrivals $pin] \t]]
      continue
    }
    if {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {[$master isSequential]} {
      set pin [timer_pin $iterm]
      puts $sinks [format "%s\tregister\t%d\t%s\t%s\t%s" [get_full_name $pin] $level $parent [location $inst] \
        [join [arrivals $pin] \t]]
      continue
    } elseif {[string match tile_clock_delay* $name]} {
      set kind chain
    } else {
      set kind tree
    }
    set below [expr {$kind eq "gate" ? $level : $level + 1}]
    set output [output_iterm $inst]
    set pin [timer_pin $output]
    set next [$output getNet]
    puts $cells [format "%s\t%s\t%d\t%s\t%s\t%d\t%.2f\t%s\t%s" [get_full_name [get_cells $name]] $kind $below \
      [$master getName] $parent [expr {[llength [$next getITerms]] - 1}] [wire_length $next] [location $inst] \
      [join [arrivals $pin] \t]]
    lappend pending [list $next $below [get_full_name [get_cells $name]]]
  }
}
close $cells
close $sinks

# tiles, from their pins and views
set tiles [open $out/tiles.tsv w]
puts $tiles "# written by flow/recovery/cause.tcl"
puts $tiles "tile\tpin_late_ff\tfirst_ff\tlast_ff\tpin_late_ss\tfirst_ss\tlast_ss"
foreach tile {u_tile_0_0 u_tile_0_1 u_tile_0_2 u_tile_0_3 u_tile_1_0 u_tile_1_1 u_tile_1_2 u_tile_1_3} {
  set line $tile
  foreach scene {fast slow} {
    lappend line [format %.2f [lindex [clock_arrival [get_pins $tile/fab_clk] $scene] 1]]
    foreach time [tile_arrivals $tile $scene] {
      lappend line [format %.2f $time]
    }
  }
  puts $tiles [join $line \t]
}
close $tiles
report_clock_skew -digits 1
band_skew slow
band_skew fast

# inputs
set groups {}
foreach port [get_ports {trk_n_in[*] trk_s_in[*] trk_e_in[*] trk_w_in[*]}] {
  dict set groups [get_full_name $port] track
}
foreach port [get_ports {cfg_valid cfg_data[*] cfg_sync}] {
  dict set groups [get_full_name $port] stream
}
foreach port [get_ports {scan_in[*]}] {
  dict set groups [get_full_name $port] scan
}

# worst hold path from a port in one scene: slack and the capturing register's clock pin
proc input_hold {port scene} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -scenes $scene -sort_by_slack]
  if {![llength $paths]} {
    error "cause: no hold path from $port in $scene"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_property $path endpoint_clock_pin]
}

# hold buffers ahead of the first register or tile pin on an input's fan-out
proc input_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set seen {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      if {[string match hold* [$inst getName]]} {
        lappend buffers [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $buffers
}

set routed {}
set buffers {}
dict for {port group} $groups {
  dict set buffers $port [input_buffers $port]
  foreach scene {fast slow} {
    dict set routed $port $scene [input_hold $port $scene]
  }
}
puts "inputs: [dict size $groups], hold buffers on them: [llength [lsort -unique [concat {*}[dict values $buffers]]]]"

# hold buffers out
# Each buffer's input and output nets become one new net, which the routed parasitics do not
# name, so it keeps its placement estimate when they are read again over all other nets. The
# port cells are dont_touch, so that is lifted for the move alone.
proc remove_buffer {name index} {
  set block [ord::get_db_block]
  set before [get_nets -of_objects [get_pins $name/A]]
  set after [get_nets -of_objects [get_pins $name/Y]]
  set joined [make_net cause_joined_$index]
  lappend ::joined_nets cause_joined_$index
  foreach net [list $before $after] {
    foreach port [get_ports -quiet -of_objects $net] {
      set term [$block findBTerm [get_name $port]]
      $term disconnect
      $term connect [$block findNet cause_joined_$index]
      lappend ::joined_nets [get_name $port]
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_full_name $pin] in [list $name/A $name/Y]} {
        continue
      }
      set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      disconnect_pin $net $pin
      connect_pin $joined $pin
      $inst setDoNotTouch $kept
    }
  }
  delete_instance [get_cells $name]
  delete_net $before
  delete_net $after
}

# the sections of a SPEF file for the named nets alone
proc spef_subset {source target names} {
  set file [open $source]
  set text [read $file]
  close $file
  set first [string first "\n*D_NET " $text]
  set head [string range $text 0 $first]
  set map {}
  foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $head] {
    dict set map *$index $name
  }
  set file [open $target w]
  puts -nonewline $file $head
  set at $first
  while {$at >= 0} {
    set next [string first "\n*D_NET " $text [expr {$at + 1}]]
    set section [string range $text [expr {$at + 1}] [expr {$next < 0 ? "end" : $next}]]
    set net [lindex $section 1]
    if {[dict exists $map $net]} {
      set net [dict get $map $net]
    }
    if {$net in $names} {
      puts -nonewline $file $section
    }
    set at $next
  }
  close $file
}

set joined_nets {}
set index 0
foreach name [lsort -unique [concat {*}[dict values $buffers]]] {
  remove_buffer $name $index
  incr index
}

# placement estimates for the joined nets over the routed parasitics of the rest
estimate_parasitics -placement -spef_file $out/estimate.spef
spef_subset $out/estimate_fast.spef $out/joined.spef $joined_nets
file delete $out/estimate_fast.spef $out/estimate_slow.spef
read_spef $build/final.spef
read_spef $out/joined.spef
report_parasitic_annotation

# per input, with and without its hold buffers
set table [open $out/inputs.tsv w]
puts $table "# written by flow/recovery/cause.tcl"
puts $table [join {port group register hold_buffers buffer_names slack_routed_ff slack_routed_ss slack_bare_ff slack_bare_ss
  register_early_ff register_late_ff register_early_ss register_late_ss mean_ff mean_ss} \t]
set mean_ff [mean_clock_arrival fab_clk fast]
set mean_ss [mean_clock_arrival fab_clk slow]
dict for {port group} $groups {
  lassign [dict get $routed $port fast] routed_ff clock_pin
  lassign [dict get $routed $port slow] routed_ss
  lassign [input_hold $port fast] bare_ff
  lassign [input_hold $port slow] bare_ss
  set register [get_full_name [get_cells -of_objects $clock_pin]]
  set names [join [dict get $buffers $port] ,]
  puts $table [format "%s\t%s\t%s\t%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%.2f" $port $group $register \
    [llength [dict get $buffers $port]] [expr {$names eq "" ? "-" : $names}] $routed_ff $routed_ss $bare_ff $bare_ss \
    [join [arrivals $clock_pin] \t] $mean_ff $mean_ss]
}
close $table
