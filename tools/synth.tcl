# options
set top ""
set output ""
set sdc ""
set stages ""
set parameters {}
set blackboxes {}
set extra_liberty {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top { set top [lindex $argv [incr i]] }
    -output { set output [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -stages { set stages [lindex $argv [incr i]] }
    -parameter { lappend parameters [lindex $argv [incr i]] }
    -blackbox { lappend blackboxes [lindex $argv [incr i]] }
    -lib { lappend extra_liberty [lindex $argv [incr i]] }
    default {
      if {[string match -* $word]} { error "synth.tcl: unknown option $word" }
      lappend sources $word
    }
  }
}
if {$top eq "" || $output eq "" || ![llength $sources]} {
  error "synth.tcl: -top, -output and source files are required"
}

# kit settings, from the project's root
source flow/kit.tcl
set_thread_count 4

# libraries, a hardened block's after the kit's
foreach file [concat $kit_liberty $extra_liberty] {
  read_liberty $file
}
set_dont_use $kit_dont_use
read_lef $kit_tech_lef
foreach file $kit_cell_lef {
  read_lef $file
}

# registers as written, each storing its own polarity, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources
link_design $top
if {$sdc ne ""} {
  read_sdc -read_dir /opt/signoff $sdc
}

# build
# Port delays count from the registers' mean clock arrival, so the depth of the tree is kept off
# the ports.
set_layout_estimate -figures {latency 0}
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# results
report_results
report_cell_usage > [file rootname $output].cells.txt
write_netlist $output
