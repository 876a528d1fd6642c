set level $env(CAPTURE_LEVEL)
set mode $env(CAPTURE_MODE)
set corner $env(CAPTURE_CORNER)
set release $env(CAPTURE_RELEASE)
set out $env(CAPTURE_OUT)
file mkdir $out

# libraries
# The sequential views are the sign-off's own copies, whose clock gates pass a rising edge when the
# enable is held high, as it is in test mode.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mended $release/liberty$nldm
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $mended/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
if {$level eq "cluster"} {
  set view [dict get {SS slow FF fast} $corner]
  read_liberty build/tile_spares/views/tile_$view.lib
}

# layout and parasitics
read_db $release/layout/final.odb
set spef $release/parasitics/$corner.spef
proc annotate {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
annotate $spef

# constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set sdc constraints/${level}_1200/$mode.sdc
if {[info exists env(CAPTURE_SDC)] && $env(CAPTURE_SDC) ne ""} { set sdc $env(CAPTURE_SDC) }
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# read the parasitics again, because the SDC's arrival queries froze the nets' reduced models
annotate $spef

# planted delay, "instance from_pin to_pin delay_ps"
# The plant assigns one arc a late delay far over the period, so that the check is seen to fail
# on that path.
if {[info exists env(CAPTURE_PLANT)] && $env(CAPTURE_PLANT) ne ""} {
  lassign $env(CAPTURE_PLANT) instance from to delay
  set_assigned_delay -cell -from [get_pins $instance/$from] -to [get_pins $instance/$to] -max $delay
  puts "planted $delay ps on $instance from $from to $to"
}

proc name {object} { sta::get_full_name $object }
proc ns {ps} { format %.4f [expr {$ps / 1000.0}] }
proc path_pins {path} { lmap point [get_property $path points] { get_property $point pin } }

proc leaf_pins {} {
  set found {}
  foreach instance [sta::network_leaf_instances] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} { lappend found [$iterator next] }
    $iterator finish
  }
  return $found
}

proc master {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set cell [[$pin instance] liberty_cell]
  expr {$cell eq "NULL" ? "" : [$cell name]}
}

# constant pins, arcs disabled by them, and the clocks at register clock pins
set constants [open $out/constants.tsv w]
set pins [leaf_pins]
foreach port [get_ports *] { lappend pins [sta::get_port_pin $port] }
foreach pin $pins {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} { puts $constants "[name $pin]\t$value" }
}
close $constants

sta::redirect_file_begin $out/disabled.rpt
report_disabled_edges
sta::redirect_file_end

set clocked [open $out/clocked.tsv w]
foreach pin [all_registers -clock_pins] {
  puts $clocked "[name $pin]\t[join [lsort [lmap clock [get_property $pin clocks] { name $clock }]] { }]"
}
close $clocked

# summary of each check
set worst [open $out/worst.tsv w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set slack [expr {[llength $paths] ? [ns [get_property [lindex $paths 0] slack]] : "none"}]
  set start [expr {[llength $paths] ? [name [get_property [lindex $paths 0] startpoint]] : ""}]
  set end [expr {[llength $paths] ? [name [get_property [lindex $paths 0] endpoint]] : ""}]
  puts $worst "[dict get {max setup min hold} $side]\t$slack\t$start\t$end"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 4 \
    > $out/[dict get {max setup min hold} $side].rpt
}
close $worst

if {$mode ne "capture"} { exit 0 }

# points that func holds constant and capture does not
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  expr {[llength $found] ? $found : [get_ports -quiet $name]}
}
proc read_values {file} {
  set values {}
  set stream [open $file]
  while {[gets $stream line] >= 0} { dict set values {*}[split $line \t] }
  close $stream
  return $values
}
# report_disabled_edges gives "instance from to [when: condition] constant ..." for a cell's arc
# and "driver_pin load_pin constant ..." for a wire
proc disabled_by_constants {file} {
  set arcs {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set at [lsearch -exact $line constant]
    if {$at < 2} continue
    set words [lrange $line 0 [expr {$at - 1}]]
    set when [lsearch -exact $words when:]
    if {$when >= 0} { set words [lrange $words 0 [expr {$when - 1}]] }
    if {[llength $words] == 3} {
      lassign $words instance from to
      dict set arcs [list $instance/$from $instance/$to] 1
    } elseif {[llength $words] == 2} {
      dict set arcs $words 1
    }
  }
  close $stream
  return $arcs
}
set func_values [read_values $env(CAPTURE_FUNC)/constants.tsv]
set capture_values [read_values $out/constants.tsv]
set func_arcs [disabled_by_constants $env(CAPTURE_FUNC)/disabled.rpt]
set capture_arcs [disabled_by_constants $out/disabled.rpt]
set func_clocked [read_values $env(CAPTURE_FUNC)/clocked.tsv]
set capture_clocked [read_values $out/clocked.tsv]

set opened [open $out/opened.tsv w]
set through {}
dict for {pin value} $func_values {
  if {![dict exists $capture_values $pin]} {
    puts $opened "pin\t$pin\tconstant $value in func"
    dict set through $pin [list pin $pin]
  }
}
dict for {arc _} $func_arcs {
  if {[dict exists $capture_arcs $arc]} continue
  lassign $arc from to
  puts $opened "arc\t$from\t$to\tdisabled by a constant in func"
  if {![dict exists $through $to]} { dict set through $to [list arc $from $to] }
}
dict for {pin clocks} $capture_clocked {
  if {$clocks ne "" && (![dict exists $func_clocked $pin] || [dict get $func_clocked $pin] eq "")} {
    puts $opened "clock\t$pin\tclocked by $clocks in capture only"
    dict set through $pin [list clock $pin]
  }
}
close $opened

# endpoints that the opened points reach, exceptions aside
set reached [open $out/opened_endpoints.tsv w]
set ends {}
dict for {key point} $through {
  foreach end [get_fanout -from [pin_or_port $key] -endpoints_only -flat] { dict set ends [name $end] 1 }
}
foreach end [lsort [dict keys $ends]] { puts $reached $end }
close $reached

# paths through the opened points, one for each startpoint and endpoint
proc first_opened {pins through} {
  foreach point $pins {
    if {[dict exists $through [name $point]]} { return [name $point] }
  }
  return ""
}
foreach side {max min} {
  set word [dict get {max setup min hold} $side]
  set found {}
  dict for {key point} $through {
    lassign $point kind a b
    # an arc between two inputs of one cell is a timing check, which opens its data pin as an endpoint
    switch $kind {
      pin { set query [list -through [pin_or_port $a]] }
      arc {
        set from [pin_or_port $a]
        set to [pin_or_port $b]
        if {[sta::pin_direction $from] eq "input" && [sta::pin_direction $to] eq "input" && [$from instance] eq [$to instance]} {
          set query [list -to $to]
        } else {
          set query [list -through $from -through $to]
        }
      }
      clock { set query [list -from [pin_or_port $a]] }
    }
    foreach path [find_timing_paths {*}$query -path_delay $side -group_path_count 100000 -endpoint_path_count 100000 \
                    -unique_paths_to_endpoint] {
      set start [name [get_property $path startpoint]]
      set end [name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $found "$start $end"] && [lindex [dict get $found "$start $end"] 0] <= $slack} continue
      set opener [expr {$kind eq "pin" ? [first_opened [path_pins $path] $through] : $key}]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock in {NULL ""} ? "" : [name $clock]}]
      dict set found "$start $end" [list $slack $start $opener $end $clock]
    }
  }
  set table [open $out/capture_only_$word.tsv w]
  puts $table "startpoint\tthrough\tendpoint\tclock\tslack_ns"
  foreach row [lsort -real -index 0 [dict values $found]] {
    lassign $row slack start opener end clock
    puts $table "$start\t$opener\t$end\t$clock\t[ns $slack]"
  }
  close $table
}

# worst setup paths between scan flip-flops, one for each endpoint
# The functional inputs are held at unknown values, so a register whose D reads a free input port
# takes an unknown value at the launch pulse. The columns name such ports for the start and the
# end, and a second list keeps the paths with none at either end.
proc free_ports {instance} {
  global free
  if {![info exists free($instance)]} {
    set found {}
    foreach pin [get_fanin -to [get_pins $instance/D] -startpoints_only -flat -trace_arcs enabled] {
      if {![$pin is_top_level_port] || [sta::pin_sim_logic_value $pin] in {0 1} || [llength [get_property $pin clocks]]} continue
      lappend found [name $pin]
    }
    set free($instance) [expr {[llength $found] ? [join [lsort $found] ,] : "-"}]
  }
  return $free($instance)
}

# The fanin queries free the timer's path ends, so the paths are read out first.
if {$corner eq "SS"} {
  set chosen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![string match SDFH* [master $start]] || ![string match SDFH* [master $end]]} continue
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend chosen [list [name [$start instance]] [name [$end instance]] [ns [get_property $path slack]] [ns $arrival] \
                      [name [get_property $path endpoint_clock]] [join [lmap pin [path_pins $path] { name $pin }] { }]]
  }
  set header "rank\tstart_instance\tend_instance\tslack_ns\tdata_arrival_ns\tclock\tstart_reads_ports\tend_reads_ports\tpins"
  set all [open $out/scan_paths.tsv w]
  set known [open $out/scan_paths_known.tsv w]
  puts $all $header
  puts $known $header
  set rank 0
  set kept 0
  foreach row $chosen {
    lassign $row first last slack arrival clock pins
    set reads [list [free_ports $first] [free_ports $last]]
    if {[incr rank] <= 50} { puts $all [join [list $rank $first $last $slack $arrival $clock {*}$reads $pins] \t] }
    if {$reads eq {- -} && [incr kept] <= 50} { puts $known [join [list $kept $first $last $slack $arrival $clock {*}$reads $pins] \t] }
    if {$rank >= 50 && $kept >= 50} break
  }
  close $all
  close $known
}
