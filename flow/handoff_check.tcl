# Read-back of a hand-off SDC in OpenSTA on the final netlist, against the original's timing
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc $::env(SDC)
suppress_msg 1212

source $root/flow/handoff_timing.tcl
read_slow_libraries $platform $::env(LIBS) [file dirname $::env(FIGURES)]
read_verilog $::env(NETLIST)
link_design $::env(TOP)

read_spef $::env(SPEF)

# Every warning while the SDC is read fails the check, an unmatched name first
# of all. A damage case is read as more lines of the same SDC.
set warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::sta_warn_plain $id $message
}
read_sdc $sdc
if {[info exists ::env(SDC_DAMAGE)] && $::env(SDC_DAMAGE) ne ""} {
  read_sdc $::env(SDC_DAMAGE)
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

set failures {}
foreach warning $warnings {
  lappend failures "warning while reading: $warning"
}

set original {}
set stream [open $::env(FIGURES)]
foreach line [split [string trim [read $stream]] \n] {
  dict set original {*}$line
}
close $stream

# Worst slack over the whole level and over its port paths, each within 1 ps
set flat [worst_slacks]
foreach key {setup hold input_setup input_hold output_setup output_hold} {
  if {![dict exists $original $key]} {
    lappend failures "no original figure $key in $::env(FIGURES)"
    continue
  }
  set before [dict get $original $key]
  set after [dict get $flat $key]
  if {$before eq "none" || $after eq "none"} {
    puts [format "%-13s original %10s  hand-off %10s" $key $before $after]
    if {$before ne $after} {
      lappend failures "$key: original $before, hand-off $after"
    }
    continue
  }
  set difference [expr {$after - $before}]
  puts [format "%-13s original %10.4f  hand-off %10.4f  difference %8.4f ps" $key $before $after $difference]
  if {abs($difference) > 1.0} {
    lappend failures "$key slack differs by [format %.4f $difference] ps"
  }
}

if {[llength $failures]} {
  puts "handoff check: [llength $failures] failed"
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "handoff check: passed, $sdc"
