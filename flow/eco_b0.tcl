# Revision b0 on the routed a0 bank: the patch of flow/eco_b0_cones.py (or
# of flow/eco_b0_patch.py) is applied to a copy of the signed-off database,
# and only its cells and nets are placed and routed again. ECO_START is that
# database, ECO_PLAN the patch and ECO_BUILD the folder of the b0 bank;
# flow/eco_b0_final.tcl goes on from the routed result. With ECO_TRIAL set,
# the stage stops before routing and writes no database.
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
set build $::env(ECO_BUILD)
set route_threads $::env(ROUTE_THREADS)
set started [clock seconds]
set times {}

proc stage_done {name} {
  global started times
  set now [clock seconds]
  lappend times $name [expr {$now - $started}]
  set started $now
  puts "eco_b0: $name done"
}

load_database_corners $::env(ECO_START)
set_thread_count $route_threads
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
global_routing_layers
global_routing_adjustments
set block [ord::get_db_block]
set db [ord::get_db]

# Start counts
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Fillers out, their places kept for flow/eco_b0_final.tcl, which gives each
# new filler at an old one's place and master its old name.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set filler_file [open $build/eco/fillers.txt w]
puts $filler_file [join $fillers \n]
close $filler_file
remove_fillers
puts "eco_b0: [llength $fillers] fillers taken out"

# The top was routed around the a0 bank's abstract, whose obstruction is the
# box of the a0 wires. A full detailed route of the bank may take a wire
# beyond it (M4 to M6 out to x = 107.24 um, past the a0 box's 106.92, run
# r19), where a top wire may lie, so routing is blocked outside that box
# until the route ends.
set view [open $::env(ECO_START_VIEW)]
set lef [read $view]
close $view
if {![regexp {OBS\s+LAYER\s+\S+\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $lef - x0 y0 x1 y1]} {
  error "eco_b0: no obstruction in $::env(ECO_START_VIEW)"
}
set die [$block getDieArea]
set inner [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
lassign $inner ix0 iy0 ix1 iy1
set strips [list \
  [list [$die xMin] [$die yMin] $ix0 [$die yMax]] \
  [list $ix1 [$die yMin] [$die xMax] [$die yMax]] \
  [list $ix0 [$die yMin] $ix1 $iy0] \
  [list $ix0 $iy1 $ix1 [$die yMax]]]
set edge_blocks {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 > $sx0 && $sy1 > $sy0} {
      lappend edge_blocks [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
    }
  }
}
puts "eco_b0: routing blocked outside the a0 view's box ($x0 $y0 $x1 $y1 um), [llength $edge_blocks] blockages"

global_route -start_incremental

# Patch
set touched {}
set new_cells {}
set new_flops {}
set removed {}
set reclocked {}
set clock_of {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_b0: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_b0: no instance $name"
  }
  return $inst
}

proc new_inst {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_b0: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "eco_b0: instance $name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set plan [open $::env(ECO_PLAN)]
set commands [split [string trimright [read $plan]] \n]
close $plan
foreach command $commands {
  set fields [split $command \t]
  switch [lindex $fields 0] {
    net {
      if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
        error "eco_b0: net [lindex $fields 1] exists already"
      }
    }
    cell {
      lassign $fields - name master x y
      new_inst $name $master $x $y
      lappend new_cells $name
    }
    flop {
      lassign $fields - name master x y clock
      new_inst $name $master $x $y
      lappend new_cells $name
      lappend new_flops $name
      dict set clock_of $name $clock
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      set net [find_net $net_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched $net_name
    }
    reclock {
      lassign $fields - name clock
      lappend reclocked $name
      dict set clock_of $name $clock
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched [$net getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    default {
      error "eco_b0: unknown plan line: $command"
    }
  }
}
puts "eco_b0: [llength $new_cells] cells added ([llength $new_flops] registers), [llength $removed] removed"

# Nets that the patch left without pins go
set dropped 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco_b0: $dropped nets without pins removed"
global_connect
stage_done patch

# New cells near their loads, with every a0 cell locked
proc legalize_new {} {
  global start_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# A new register takes the nearest leaf of its clock: the free clock of the
# clk port, or the branch under the clock gate that its enable calls for.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gate:[$driver getName]
    }
    if {![string match BUF* $master]} {
      return cell:[$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks && $driver ne ""} {
    dict lappend leaves [clock_root $net] [list $net {*}[centre $driver]]
  }
}

proc nearest_leaf {leaves root inst} {
  if {![dict exists $leaves $root]} {
    error "eco_b0: no clock leaf under $root for [$inst getName]"
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach name [concat $new_flops $reclocked] {
  set inst [find_inst $name]
  set leaf [nearest_leaf $leaves [dict get $clock_of $name] $inst]
  set clk [$inst findITerm CLK]
  if {[$clk getNet] ne "NULL"} {
    lappend touched [[$clk getNet] getName]
    $clk disconnect
  }
  $clk connect $leaf
  lappend touched [$leaf getName]
  puts "eco_b0: $name clocked by [$leaf getName]"
}

# A new register joins the chain of the nearest scan flop on its own leaf
# (the nearest on any leaf where its leaf has none), just ahead of it, so
# that the shift path into the old flop is short and on one leaf.
set scan_flops {}
foreach inst [insts_of_master SDFH*] {
  if {[lsearch -exact $new_flops [$inst getName]] < 0} {
    lappend scan_flops $inst
  }
}
foreach name $new_flops {
  set inst [find_inst $name]
  set leaf [[$inst findITerm CLK] getNet]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach same_leaf {1 0} {
    foreach flop $scan_flops {
      if {$same_leaf && [[$flop findITerm CLK] getNet] != $leaf} continue
      lassign [centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend touched [$chain_net getName] [[[$inst findITerm QN] getNet] getName] [[[$best findITerm SE] getNet] getName]
  puts "eco_b0: $name stitched ahead of [$best getName]"
}
global_connect
stage_done place

# Timing of the new logic: the copied cells keep the sizes that synthesis
# gave them for other loads, and some routed nets now drive many new loads,
# so slew, load and setup are repaired with every a0 cell and net held
# (dont_touch), which leaves only the patch's own cells and nets to resize
# and buffer. Placement parasitics stand for the wires meanwhile.
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq "" || [dict exists $start_cells $driver]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
# Hold: repair_timing -hold stops at its first buffer when the loads behind
# a driver are all held (RSZ-3009), and sign-off then missed hold by 1.1 ps
# at FF on d1_a_step_q[0] (run r19). Each endpoint under the hold margin
# whose path crosses a new cell gets a hold buffer in front of its pin,
# a round at a time, once the a0 cells are free again (odb refuses to
# rewire a pin of a dont_touch cell).
proc hold_endpoints {margin} {
  global start_cells
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set new 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && ![dict exists $start_cells [get_full_name $cell]]} {
        set new 1
        break
      }
    }
    set end [get_property $path endpoint]
    if {$new && [llength [get_cells -quiet -of_objects $end]]} {
      lappend found [get_full_name $end]
    }
  }
  return [lsort -unique $found]
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# An endpoint with less setup slack than the guard keeps its hold: an HB4
# in front of each of the 19 endpoints took setup from +35.6 to -108.7 ps,
# and an HB1 to -47.5 ps (run r19 trials), so each round adds a BUFx2, which
# pads a few ps of hold, and only where setup can pay for it.
set hold_buffers 0
set hold_setup_guard 60
for {set round 1} {$round <= 4} {incr round} {
  set ends {}
  foreach end [hold_endpoints $hold_margin] {
    set setup [get_property [get_pins $end] slack_max]
    if {$setup ne "INF" && $setup < $hold_setup_guard} {
      puts "eco_b0: $end keeps its hold, with [format %.1f $setup] ps of setup slack"
      continue
    }
    lappend ends $end
  }
  puts "eco_b0: hold round $round, [llength $ends] endpoints of new paths under $hold_margin ps"
  if {![llength $ends]} break
  foreach end $ends {
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set net [$iterm getNet]
    incr hold_buffers
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_b0_hold$hold_buffers]
    set output [odb::dbNet_create $block eco_b0_hold_net$hold_buffers]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells [$buffer getName]
  }
  global_connect
  legalize_new
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
legalize_new
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
global_connect
stage_done repair

# Trial: timing of the placed patch, an hour ahead of the routed one
if {[info exists ::env(ECO_TRIAL)]} {
  set loop_path [find_timing_paths -to [get_pins $cursor_loop_pins] -path_delay max]
  puts "eco_b0: trial, [llength $new_cells] cells added, cursor loop slack [format %.1f [get_property $loop_path slack]] ps"
  report_checks -to [get_pins $cursor_loop_pins] -path_delay max -format full -fields {fanout cap slew} -digits 1
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -format full -fields {fanout cap slew} -digits 1
  exit
}

# Routing: the touched nets lose their wires and are routed again
proc destroy_wires {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set touched [lsort -unique $touched]
set rerouted [destroy_wires $touched]
puts "eco_b0: [llength $touched] nets touched, $rerouted of them with wires destroyed"
global_route -end_incremental -congestion_report_file $build/reports/eco_b0_congestion.rpt {*}[incremental_route_options]
stage_done global_route

# The router can stop on a pin that it finds no access to on a net that the
# patch did not touch (DRT-1231): that net's wires go too, and it runs again.
detailed_routing_layers
set attempts 0
# The error that reaches Tcl is the message's number alone, so the router's
# output is kept to read the pin or net that it names.
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_b0_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  incr attempts
  set output [join [lsearch -all -inline [split $output \n] {*DRT-1231*}] \n]
  set nets [regexp -all -inline {net\s+(\S+)} $output]
  if {$attempts > 3 || ![string match *DRT-1231* $message]} {
    error "eco_b0: detailed route failed: $message"
  }
  set names {}
  foreach {- name} $nets {
    lappend names $name
  }
  # The message may name the pin alone ("Pin INST/TERM does not have access
  # point"): its net goes. Run r26b's ECO routed again with no net named.
  foreach {- pin} [regexp -all -inline {Pin\s+(\S+)\s+does not have access point} $output] {
    set cut [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]] eq "NULL"
        || [$iterm getNet] eq "NULL"} {
      error "eco_b0: DRT-1231 names pin $pin, which has no net in the database"
    }
    lappend names [[$iterm getNet] getName]
  }
  if {![llength $names]} {
    error "eco_b0: DRT-1231 names no net or pin: $output"
  }
  puts "eco_b0: DRT-1231 on [llength $names] nets, routed again: $names"
  lappend touched {*}$names
  destroy_wires $names
}
set drc_count [regexp -all -line {^violation type} [exec cat $build/reports/eco_b0_drc.rpt]]
foreach blockage $edge_blocks {
  odb::dbObstruction_destroy $blockage
}
puts "eco_b0: $drc_count routing violations left"
stage_done detailed_route

# What changed against the start
set added 0
set moved 0
set resized 0
set gone 0
set changes [open $build/reports/eco_b0_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts $changes "added $name [[$inst getMaster] getName] [$inst getLocation]"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts $changes "moved $name from $location to [$inst getLocation]"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts $changes "resized $name from $master to [[$inst getMaster] getName]"
  }
}
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $cell 0]]} {
    incr gone
    puts $changes "removed $name [lindex $cell 0]"
  }
}
foreach name $touched {
  puts $changes "rerouted $name"
}
close $changes

# The names that the sign-off's [frozen] table excepts: the cells that the
# patch removed (placement) and the new registers (clock tree sinks)
set frozen [open $build/reports/eco_b0_frozen.toml w]
puts $frozen "# generated by flow/eco_b0.tcl"
puts $frozen "except = \[[join [lmap name [lsort [concat $removed $new_flops]] {string cat \" [string map {\\ \\\\} $name] \"}] {, }]\]"
close $frozen

# The chain record of the b0 bank, in the a0 record's format (flow/scan.tcl),
# for the scan shift check: each chain of the a0 record traced again from its
# scan_in port, through the buffers and inverters on the way, to its
# scan_out port. The new registers sit inside chains, so a chain's length
# may grow while its ends stay.
proc scan_successor {net out} {
  set frontier [list $net]
  set seen {}
  set found {}
  set ended 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out} {
        set ended 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return [list $found $ended]
}

set a0_record [open [file dirname $::env(ECO_START)]/scan_chains.txt]
set a0_chains [split [string trim [read $a0_record]] \n]
close $a0_record
set record {}
foreach line $a0_chains {
  if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain clock a0_length]} {
    error "eco_b0: unread line of the a0 chain record: $line"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_successor $net "scan_out\[$chain\]"] found ended
    if {[llength $found] == 1 && !$ended} {
      lappend flops [lindex $found 0]
      set net [[[lindex $found 0] findITerm QN] getNet]
    } elseif {![llength $found] && $ended && [llength $flops]} {
      break
    } else {
      error "eco_b0: chain $chain breaks after [llength $flops] flops ([llength $found] next flops, end [expr {$ended ? {reached} : {not reached}}])"
    }
    if {[llength $flops] > 5000} {
      error "eco_b0: chain $chain does not end"
    }
  }
  lappend record [format "chain %2d %-8s %4d flops  %s ... %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "eco_b0: chain $chain, [llength $flops] flops (a0 $a0_length)"
}
set chain_file [open $build/scan_chains.txt w]
puts $chain_file [join $record \n]
close $chain_file

save 6_2_eco
stage_done write

set summary [open $build/reports/eco_b0_route.txt w]
puts $summary "routing violations $drc_count"
puts $summary "cells added $added (registers [llength $new_flops]), moved $moved, resized $resized, removed $gone"
puts $summary "nets touched [llength $touched], wires destroyed $rerouted"
foreach {name seconds} $times {
  puts $summary "stage $name [format %.1f [expr {$seconds / 60.0}]] min"
}
close $summary
puts "eco_b0: cells added $added, moved $moved, resized $resized, removed $gone"
