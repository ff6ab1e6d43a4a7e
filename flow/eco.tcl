# Stage 6.3: ECO on the routed database
# Every input port that fans out to more than one cell gets a buffer of its
# own next to the pin, so that the block's boundary is a single known load.
# The placement stage left these few unbuffered. A level with
# routed_timing_eco set then has setup and hold repaired on the extracted
# parasitics of its routed layout. Only new and changed cells are legalized,
# and the nets on their pins are routed again. A level with routed_vt_swap
# set has the cells on its failing setup paths swapped to their SLVT twins
# instead, on the same parasitics: a twin has the same outline and pins, so
# no wire changes.
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/6_2_route.odb
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
global_routing_layers
global_routing_adjustments

# Every cell's master, origin and the net on each of its pins
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [master_family [[$inst getMaster] getName]] [$inst getOrigin] $pins]
  }
  return $cells
}

# A master's name without its Vt flavour: a cell swapped to its twin of
# another Vt keeps its outline, pins and wires, and counts as unchanged.
proc master_family {name} {
  regsub {_ASAP7_75t_(L|SL|R)$} $name {} family
  return $family
}

# Names of the nets on the pins of every cell that is new, resized, moved or
# gone since the snapshot, before and after. A cell that kept its master and
# place but has a pin on another net (a load behind a new buffer) adds that
# pin's nets only: with all of its nets, the loads of 213 repaired nets
# brought their clock and scan-enable nets too, and 5,621 nets were to be
# routed again (run r16 trial on run r14's top).
proc eco_nets {before} {
  set after [cell_snapshot]
  set nets {}
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      lappend nets {*}[dict values [lindex $now 2]]
      continue
    }
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 0 1] ne [lrange $now 0 1]} {
      lappend nets {*}[dict values [lindex $now 2]] {*}[dict values [lindex $was 2]]
      continue
    }
    set pins_was [lindex $was 2]
    set pins_now [lindex $now 2]
    foreach pin [lsort -unique [concat [dict keys $pins_was] [dict keys $pins_now]]] {
      set net_was [expr {[dict exists $pins_was $pin] ? [dict get $pins_was $pin] : ""}]
      set net_now [expr {[dict exists $pins_now $pin] ? [dict get $pins_now $pin] : ""}]
      if {$net_was ne $net_now} {
        lappend nets {*}[concat $net_was $net_now]
      }
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      lappend nets {*}[dict values [lindex $was 2]]
    }
  }
  return [lsort -unique $nets]
}

# Only cells that are new or changed since the snapshot move: the others are
# locked while the legalizer runs, so that no routed wire is left off its pins.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [master_family [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells on the failing setup paths, LVT with an SLVT twin, are swapped to the
# twin, a round at a time, until setup passes or no such cell is left. The
# paths are those of each sign-off mode (scan_en and test_mode held at 0,
# then at 1), since the flow's SDC leaves both free and its worst paths are
# often from them. A cell whose pins have less than vt_swap_hold_guard ps of
# hold slack above the hold margin, with both left free again (every mode's
# hold paths at once), keeps its Vt; clock cells and partitions are never
# touched.
proc failing_path_cells {paths_per_round} {
  set cells {}
  set paths [find_timing_paths -path_delay max -group_path_count $paths_per_round \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {[llength $cell]} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [list [llength $paths] [dict values $cells]]
}

proc swap_to_slvt {cells} {
  global hold_margin vt_swap_hold_guard
  set db [ord::get_db]
  set swapped 0
  foreach cell $cells {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![string match *_ASAP7_75t_L $master]} continue
    set twin [$db findMaster [regsub {_L$} $master {_SL}]]
    if {$twin eq "NULL"} continue
    set keep 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK"} {
        set keep 1
        break
      }
      set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "INF" && $slack < $hold_margin + $vt_swap_hold_guard} {
        set keep 1
        break
      }
    }
    if {$keep} continue
    replace_cell $cell [$twin getName]
    incr swapped
  }
  return $swapped
}

proc swap_vt_on_setup_paths {rounds paths_per_round} {
  set modes {all {}}
  if {[llength [get_ports -quiet scan_en]] && [llength [get_ports -quiet test_mode]]} {
    set modes {func 0 shift 1}
  }
  set swapped 0
  foreach {mode value} $modes {
    for {set round 1} {$round <= $rounds} {incr round} {
      if {$value ne ""} {
        set_case_analysis $value [get_ports {scan_en test_mode}]
      }
      lassign [failing_path_cells $paths_per_round] failing cells
      set worst [sta::format_time [sta::worst_slack_cmd max] 1]
      if {$value ne ""} {
        unset_case_analysis [get_ports {scan_en test_mode}]
      }
      if {!$failing} {
        puts "eco: Vt swap, $mode mode, round $round: setup met ($worst ps)"
        break
      }
      set this_round [swap_to_slvt $cells]
      incr swapped $this_round
      puts "eco: Vt swap, $mode mode, round $round: worst setup $worst ps on $failing\
        failing paths, $this_round cells to SLVT"
      if {!$this_round} break
    }
  }
  return $swapped
}

set before [cell_snapshot]

set routed_vt_eco [expr {[info exists routed_vt_swap] && $routed_vt_swap}]
set extracted [expr {$routed_timing_eco || $routed_vt_eco
  || ([info exists routed_design_repair] && $routed_design_repair)}]
if {$extracted} {
  file delete -force $build/6_2_route.spef
  exec openroad -exit -no_init -threads $::env(ROUTE_THREADS) $root/flow/extract.tcl \
    > $build/6_2_route_extract.log 2>@1
  if {![file isfile $build/6_2_route.spef]} {
    error "eco: no parasitics from flow/extract.tcl (6_2_route_extract.log)"
  }
}
proc read_routed_spef {} {
  global build
  foreach corner {slow fast} {
    read_spef -corner $corner $build/6_2_route.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The Vt swaps come before the incremental route opens: with it open, its
# end routed the swapped cells' nets again globally and dropped their
# detailed wires (2,366 pins on nets left without wires, run r15 trial).
# Swapped with it closed, every wire stays.
if {$routed_vt_eco} {
  read_routed_spef
  set swapped [swap_vt_on_setup_paths 12 400]
  puts "eco: $swapped cells swapped to SLVT"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
global_route -start_incremental

# The placement stage buffers every input, so this normally finds nothing.
# ECO_PORT_BUFFERS=0 skips the search.
if {[info exists ::env(ECO_PORT_BUFFERS)] && !$::env(ECO_PORT_BUFFERS)} {
  puts "eco: port buffers left out"
} else {
  set buffered [buffer_ports]
  puts "eco: [llength $buffered] ports buffered: $buffered"
}

# Repair reads the extracted parasitics of the routed nets. The nets that it
# changes have none until they are routed again, and are timed by wire load
# models meanwhile (EST-0027), so the margins are taken on the unchanged
# wires only. An estimate_parasitics call before or after the SPEF stops the
# repair (EST-0104 or, with the global route's source, RSZ-0074 on a net
# whose guides no longer match its pins; run r12).
set routed_design_eco [expr {[info exists routed_design_repair] && $routed_design_repair}]
if {($routed_timing_eco || $routed_design_eco) && !$routed_vt_eco} {
  read_routed_spef
}
# The routed layout's own far sinks (eco_clock_sink_reach, in um); the
# repair after the tree already moves them by clock_sink_reach.
if {[info exists eco_clock_sink_reach]} {
  rehang_far_clock_sinks $eco_clock_sink_reach
}
# A level with routed_design_repair repairs slew and load alone on the
# routed parasitics: hold buffers and the buffers that repair put at the far
# ends of the nets across the bank rows drive long wires, and their loads'
# slew is then over the limit.
if {$routed_design_eco && !$routed_timing_eco} {
  repair_design -slew_margin $routed_design_slew_margin -cap_margin 10
  # A level with routed_hold_margin repairs hold after that, on the same
  # parasitics, so that each hold buffer sits on a wire that is already
  # repaired.
  if {[info exists routed_hold_margin]} {
    repair_hold -hold_margin $routed_hold_margin -max_buffer_percent 5
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
if {$routed_timing_eco} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
  repair_hold -hold_margin $hold_margin -max_buffer_percent 10
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

set nets [eco_nets $before]
set route_report $build/reports/route_drc.rpt
set eco_report $build/reports/eco_drc.rpt
if {![llength $nets]} {
  puts "eco: no cell changed"
  global_route -end_incremental {*}[incremental_route_options]
  file copy -force $route_report $eco_report
  save 6_3_eco
  exit
}
legalize_changed $before
set nets [eco_nets $before]

# Nets that the router left with a violation are routed again as well.
if {[file exists $route_report]} {
  foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $route_report]] {
    lappend nets $name
  }
  set nets [lsort -unique $nets]
}
set block [ord::get_db_block]
set rerouted 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $nets] nets on changed cells, $rerouted of them routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt {*}[incremental_route_options]
detailed_routing_layers
# The level's own end pass, as in the route stage
set end_iter 64
if {[info exists route_end_iter]} {
  set end_iter $route_end_iter
}
# The router can stop on a pin of an untouched net that has lost its access
# points beside a new cell (DRT-1231 on g_rsp_lanes[2].u_lanes/slot_data[1][156]
# SE, run r21). That net's wires go too, and the route runs again. The error
# carries only its code, so the pin is read from the route's own output.
proc eco_detailed_route {} {
  global eco_report end_iter
  detailed_route -output_drc $eco_report -droute_end_iter $end_iter -verbose 1
}
set route_output $build/reports/eco_route.txt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_output eco_detailed_route} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_output]]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 4} {
    error $message
  }
  set pin [lindex $pins end]
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  puts "eco: no access to $pin, [$net getName] routed again (attempt $attempt)"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $root/flow/eco_mend.tcl
check_placement -verbose
global_connect
check_supplies
save 6_3_eco
