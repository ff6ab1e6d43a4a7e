# Clock insertion delay and core skew of wqu, flat through every partition
source [file dirname [info script]]/session.tcl
set latency_limit $::env(LATENCY_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set reports $::env(REPORT_DIR)
file mkdir $reports

load_session slow [input_file SDC]

# Sinks: flop and latch clock pins, and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set masters [macro_masters]
set macros 0
foreach inst [sta::network_leaf_instances] {
  if {[[$inst cell] name] ni $masters} continue
  incr macros
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
puts "sinks: [dict size $sinks] clock pins ($macros SRAMs)"

# Late arrival of each clock's rising source edge at a pin, in ps, as the
# setup check sees it (derates included)
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

# Arrivals are read from the timer's last search, so each change is
# followed by a search.
sta::worst_slack_cmd max
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "damage: [input_file DAMAGE]"
  source $::env(DAMAGE)
  sta::worst_slack_cmd max
}

set unclocked {}
set ideal {}
set table {}
dict for {name pin} $sinks {
  set times [arrivals $pin]
  if {![dict size $times]} {
    lappend unclocked $name
    continue
  }
  set group [owner [$pin instance]]
  dict for {clock time} $times {
    dict lappend table $clock [list $time $name $group]
  }
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}

set failures {}
if {[llength $ideal]} {
  lappend failures "ideal clocks [join $ideal]"
}
if {[llength $unclocked]} {
  puts "sinks that no clock reaches: [llength $unclocked]"
  foreach name [lrange $unclocked 0 9] {
    puts "  $name"
  }
  lappend failures "[llength $unclocked] sinks unclocked"
}
foreach clock {clk ring_clk} {
  if {![dict exists $table $clock]} {
    lappend failures "$clock reaches no sink"
  }
}

set listing [open $reports/clock_sinks.txt w]
dict for {clock entries} $table {
  set entries [lsort -real -index 0 $entries]
  foreach entry $entries {
    puts $listing [format "%-9s %9.1f  %s" $clock {*}[lrange $entry 0 1]]
  }

  puts "$clock: [llength $entries] sinks, insertion delay (ps) by instance group"
  puts [format "  %-10s %6s %8s %8s %8s" group sinks min max spread]
  set groups {}
  foreach entry $entries {
    dict lappend groups [lindex $entry 2] [lindex $entry 0]
  }
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "  %-10s %6d %8.1f %8.1f %8.1f" $group [llength $times] $low $high [expr {$high - $low}]]
  }

  set earliest [lindex $entries 0]
  set latest [lindex $entries end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%s max insertion delay %.1f ps at %s (limit %s ps)" $clock $insertion [lindex $latest 1] $latency_limit]
  if {$insertion > $latency_limit} {
    lappend failures [format "%s insertion delay %.1f ps" $clock $insertion]
  }
  if {$clock eq "clk"} {
    puts [format "clk skew %.1f ps over every flop and SRAM (limit %s ps)" $skew $skew_limit]
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps" $skew]
    }
  }
  puts "latest $clock sinks:"
  foreach entry [lrange [lreverse $entries] 0 4] {
    puts [format "  %9.1f  %s" {*}[lrange $entry 0 1]]
  }
  puts "earliest $clock sinks:"
  foreach entry [lrange $entries 0 4] {
    puts [format "  %9.1f  %s" {*}[lrange $entry 0 1]]
  }
}
close $listing

if {[llength $failures]} {
  puts "FAIL: clock tree: [join $failures {, }]"
  exit 1
}
puts "PASS: clock tree"
