# Session setup for the flat checks in sta
set root [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

set levels {wqu_bank wqu_refill wqu}
set partitions {wqu_bank wqu_refill}

# Cells with no timing view, which the fill and tap steps place
set physical_cells {TAPCELL_* FILLER* DECAP*}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no input given in $name"
  }
  set path $::env($name)
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

proc flow_setting {level name} {
  global root
  set reader [interp create]
  $reader eval [list source $root/flow/$level/settings.tcl]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

proc macro_masters {} {
  global partitions
  set masters {}
  foreach level $partitions {
    lappend masters {*}[flow_setting $level macro_masters]
  }
  return [lsort -unique $masters]
}

proc kit_library {pattern} {
  global platform
  set found [glob -nocomplain $platform/lib/NLDM/$pattern]
  if {[llength $found] != 1} {
    fail "expected one library for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# LVT and SLVT at the corner, as the flow reads them. The SRAMs have a typical
# view only, which the partitions' constraints derate. The clock gates are
# read without their arcs' conditions, since with scan_en at 1 the timer
# passes no rising edge through them and shift mode would leave every gated
# register untimed (clock_gates_unconditional).
source $root/flow/handoff_timing.tcl
proc read_libraries {corner} {
  global platform
  set kit [dict get {slow SS typical TT fast FF} $corner]
  set work /tmp/sta_libraries_[pid]
  file mkdir $work
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [kit_library asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib.gz]
    }
    set sequential [kit_library asap7sc7p5t_SEQ_${vt}_${kit}_nldm_*.lib]
    set copy $work/[file tail $sequential]
    clock_gates_unconditional $sequential $copy
    read_liberty $copy
  }
  file delete -force $work
  foreach master [macro_masters] {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# The partitions link as modules of the top, so the design is flat through
# every partition instance. A cell that stays a black box must be a physical
# one, or the netlists and libraries don't match.
proc read_design {} {
  global levels physical_cells
  foreach level $levels {
    read_verilog [input_file NETLIST_$level]
  }
  if {![link_design wqu]} {
    fail "wqu did not link"
  }
  set unlinked {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} continue
    set cell [[$inst cell] name]
    if {![matches_any $cell $physical_cells]} {
      lappend unlinked "[get_full_name $inst] ($cell)"
    }
  }
  if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 4]"
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {instance level} for each partition instance at the top
proc partition_instances {} {
  global partitions
  set found {}
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    set cell [[$child cell] name]
    if {$cell in $partitions} {
      lappend found [get_full_name $child] $cell
    }
  }
  $children finish
  if {![llength $found]} {
    fail "the top holds no partition instance"
  }
  return [lsort -stride 2 -index 0 $found]
}

# The partition instance that holds a leaf, or the top
proc owner {inst} {
  set top [sta::top_instance]
  set parent [$inst parent]
  if {$parent eq $top} {
    return wqu
  }
  while {[$parent parent] ne $top} {
    set parent [$parent parent]
  }
  return [get_full_name $parent]
}

proc read_parasitics {corner} {
  read_spef [input_file SPEF_wqu_$corner]
  foreach {instance level} [partition_instances] {
    read_spef -path $instance [input_file SPEF_${level}_$corner]
  }
}

# Every driver of a loaded net must have parasitics.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "parasitic annotation report not understood"
  }
  set open {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        set pin [sta::get_port_pin $port]
      }
    }
    if {$pin eq ""} {
      fail "unannotated driver $name not found in the design"
    }
    if {[has_loads $pin]} {
      lappend open $name
    }
  }
  puts "parasitics: $count drivers unannotated, [llength $open] of them with loads"
  if {[llength $open]} {
    fail "[llength $open] loaded nets have no parasitics: [lrange $open 0 4]"
  }
}

# The mode's SDC, sourced from the root as the sign-off run does, after the
# tree is built so that port budgets count from the mean clock arrival. A
# name that matches nothing stops the check.
proc read_constraints {sdc} {
  global root partitions
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set ::clock_tree_built 1
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      ::sta::sta_error $id $message
    }
    ::sta::sta_warn_lenient $id $message
  }
  set here [pwd]
  cd $root

  # The SRAM derates are the partitions' own, since the top has no SRAMs.
  # They go first so that the mean clock arrival is measured only once.
  foreach level $partitions {
    source constraints/$level/derate.sdc
  }

  set failed [catch {uplevel #0 [list source $sdc]} message]
  cd $here
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    fail "[file tail $sdc]: $message"
  }

  # The SDC is written for ideal clocks.
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}

proc has_loads {driver} {
  set net [$driver net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

proc ps {seconds} {
  return [sta::format_time $seconds 1]
}

proc load_session {corner sdc} {
  global levels
  set start [clock seconds]
  foreach level $levels {
    input_file NETLIST_$level
    input_file SPEF_${level}_$corner
  }
  read_libraries $corner
  read_design
  read_parasitics $corner
  read_constraints $sdc
  check_annotation
  puts "session loaded in [expr {[clock seconds] - $start}] s"
}
