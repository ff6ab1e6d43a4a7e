# Stage 5.1: clock tree
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/4_place.odb
read_flow_sdc
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before the flops. They join the register tree's leaves afterwards.
set macro_clock_pins {}
foreach macro [macro_insts] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $macro_clock_names} continue
    lappend macro_clock_pins $iterm $net
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

# Partitions' clock pins off the tree as well (the top). The tree builder
# balanced them to the latest register of each partition's view and strung
# delay buffers ahead of the top's own flops, which then came out past the
# partitions' flops and past the insertion limit (run r08). They get a branch
# of their own below.
set partition_clock_pins {}
foreach macro [macro_insts] {
  if {[[$macro getMaster] getName] ni $partitions} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $partition_clock_names} continue
    lappend partition_clock_pins $iterm $net
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $partition_clock_pins] / 2}] partition clock pins held off the tree"

repair_clock_inverters
# clock_obstruction_aware asks the builder to keep its buffers off the
# macros. At the top it changed nothing: the clock buffers found far from
# their loads there serve flops that placement spilled out of the band.
set cts_extra {}
if {$clock_obstruction_aware} {
  lappend cts_extra -obstruction_aware
}
# clock_tree_options: further options of the tree builder, from the level's
# settings
if {[info exists clock_tree_options]} {
  lappend cts_extra {*}$clock_tree_options
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr root_only -dont_use_dummy_load {*}$cts_extra

# The tree builder keeps its buffers off the partitions, and where a clock
# gate's registers lay both in the band and beside the refill it put that
# subtree's buffers at the partitions' corners, up to 174 um from their
# registers: one leaf's wire took 106 ps (run r11). A buffer further than
# clock_buffer_reach um from the centre of its loads moves to that centre,
# leaves first, and the legalizer finds it a site.
proc relocate_clock_buffers {reach} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match clkbuf* $name] || [string match *delaybuf* $name])
        && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set moved 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    foreach inst $buffers {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      if {!$count} continue
      set cx [expr {round($sx / $count)}]
      set cy [expr {round($sy / $count)}]
      lassign [$inst getLocation] bx by
      if {abs($cx - $bx) + abs($cy - $by) > [ord::microns_to_dbu $reach]} {
        $inst setLocation $cx $cy
        incr moves
      }
    }
    incr moved $moves
    if {!$moves} break
  }
  puts "clock tree: $moved moves of clock buffers to the centre of their loads"
}

if {[info exists clock_buffer_reach]} {
  relocate_clock_buffers $clock_buffer_reach
  # legal sites before the tree is timed for the balancing below
  detailed_placement
}

# Each macro clock pin goes on a net of its own clock's ungated tree: every
# net reached from the root through buffers, whatever their names (the
# builder's balancing buffers are delaybuf_*).
proc ungated_clock_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The mean of each key's arrivals (a dict of lists, none empty), and the
# median of all
proc means_and_median {arrivals all} {
  set means [dict create]
  dict for {key list} $arrivals {
    set total 0.0
    foreach arrival $list {
      set total [expr {$total + $arrival}]
    }
    dict set means $key [expr {$total / [llength $list]}]
  }
  set all [lsort -real $all]
  return [list $means [lindex $all [expr {[llength $all] / 2}]]]
}

# The median register of the level (gated ones included) sets the time at
# which the macro clock pins should arrive. The nearest leaf alone put the
# refill's return buffer SRAM on a leaf above a clock gate's subtree, about
# 110 ps before the median (run r14 trial). Distances count from the clock
# pin itself: an SRAM's origin can lie tens of um from its pins.
proc net_register_means {nets} {
  set arrivals [dict create]
  foreach net $nets {
    dict set arrivals $net {}
  }
  set all {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    lappend all $arrival
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    set net [$db_pin getNet]
    if {$net eq "NULL" || ![dict exists $arrivals $net]} continue
    dict lappend arrivals $net $arrival
  }
  if {![llength $all]} {
    error "clock tree: no register clock arrival for the macro clock pins"
  }
  dict for {net list} $arrivals {
    if {![llength $list]} {
      dict unset arrivals $net
    }
  }
  return [means_and_median $arrivals $all]
}

if {[llength $macro_clock_pins]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
# Each macro clock pin then gets a clock buffer of its own beside it: an
# SRAM's clock pin is up to 25 fF, and on a leaf with the leaf's registers it
# broke the 60 ps clock slew limit at 19 of the refill's clock pins (sign-off
# of run r14, first partitions). The buffer taps the ungated tree where the
# clock arrives macro_clock_buffer_delay ps ahead of the median register, so
# that the SRAM lands on the median: taken from a leaf at the median, the
# SRAMs came 45 to 55 ps after it, and the bank's hold repair then put
# 270 ps of delay cells on an SRAM's write data, which missed setup by 28 ps
# (run r14 trial). Of the taps within macro_clock_window ps of that time,
# the nearest to the pin is taken: any input pin on an ungated clock net.
set macro_clock_window 15
set macro_clock_buffer_delay 25
set macro_clock_buffers 0
proc clock_taps {nets} {
  set taps {}
  foreach net $nets {
    if {[string match clkmacro_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || ![string is double $arrival]} continue
      set box [$iterm getBBox]
      lappend taps [list $net $arrival [$box xCenter] [$box yCenter]]
    }
  }
  return $taps
}
foreach {iterm root} $macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nets [ungated_clock_nets $root]
  lassign [net_register_means $nets] means median
  set goal [expr {$median - $macro_clock_buffer_delay}]
  set best ""
  foreach window [list $macro_clock_window 1e9] {
    foreach tap [clock_taps $nets] {
      lassign $tap net arrival tx ty
      if {abs($arrival - $goal) > $window} continue
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "clock tree: no tap on the ungated tree of [$root getName]"
  }
  set block [ord::get_db_block]
  set name clkmacro_$macro_clock_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  incr macro_clock_buffers
  puts [format "clock tree: %s %s behind %s on %s, %.1f um from a tap at %.1f ps, median register %.1f" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$best getName] \
    [ord::dbu_to_microns $best_distance] $best_arrival $median]
}

# Clock gates' subtrees. The tree builder of OpenROAD 26Q2 balances the gates
# against the free registers by its own estimate (CTS-0033), and at the top
# their registers came 391 to 548 ps after the clock port at SS, which asked
# for 3,555 hold buffers (run r11). Each gate whose registers come earlier
# than clock_group_tolerance before the latest gate's gets delay buffers at
# its clock input, one round at a time, until they are within the tolerance.
# A gate's group is every register whose clock path reaches it first through
# clock buffers; registers with no gate on the way form the free group.
proc clock_group_root {net} {
  global clock_group_cache
  set seen {}
  while 1 {
    if {[info exists clock_group_cache($net)]} {
      set group $clock_group_cache($net)
      break
    }
    lappend seen $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      set group free
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$driver getName]
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      set group free
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      set group free
      break
    }
  }
  foreach net $seen {
    set clock_group_cache($net) $group
  }
  return $group
}

proc clock_group_means {clock} {
  global partitions clock_group_cache
  array unset clock_group_cache
  set sums [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $partitions} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set group [clock_group_root $net]
    dict lappend sums $group $arrival
  }
  set means [dict create]
  dict for {group arrivals} $sums {
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    dict set means $group [list [expr {$total / [llength $arrivals]}] [llength $arrivals]]
  }
  return $means
}

proc balance_clock_groups {tolerance} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    estimate_parasitics -placement
    set means [clock_group_means $clock]
    if {[dict size $means] < 2} continue
    set latest 0.0
    set earliest 1e9
    dict for {group entry} $means {
      set mean [lindex $entry 0]
      if {$mean > $latest} { set latest $mean }
      if {$mean < $earliest} { set earliest $mean }
    }
    set goal [expr {$latest - $tolerance}]
    puts [format "clock tree: %s, %d groups, gate means %.1f to %.1f ps, goal %.1f" \
      $name [dict size $means] $earliest $latest $goal]
    set added 0
    for {set round 0} {$round < 16} {incr round} {
      set raised 0
      dict for {group entry} $means {
        if {$group eq "free" || [lindex $entry 0] >= $goal} continue
        set gate [$block findInst $group]
        set clk [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        set buffer clkgroup_${name}_${added}
        set out [add_clock_buffer $buffer [$clk getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $clk disconnect
        $clk connect $out
        incr added
        incr raised
      }
      if {!$raised} break
      estimate_parasitics -placement
      set means [clock_group_means $clock]
    }
    set earliest 1e9
    set late_groups {}
    dict for {group entry} $means {
      set mean [lindex $entry 0]
      if {$mean < $earliest} { set earliest $mean }
      if {$group eq "free" && $mean < $goal} {
        lappend late_groups "free registers at [format %.1f $mean] ps"
      }
    }
    puts [format "clock tree: %s, %d delay buffers at gates, gate means now %.1f to %.1f ps %s" \
      $name $added $earliest $latest [join $late_groups {, }]]
  }
}

# Partition branch: a hub buffer at the band centre on the clock port's net,
# next to the tree's root, and from it a chain of buffers at each partition's
# clock pin, one buffer at a time until the pin is clocked the partition's
# mean clock tree path (the middle of its view's min and max) ahead of the
# mean of the top's own flops. The partitions' flops then land on the top's
# on average, as the plan's clock section asks.
proc view_clock_tree_path {partition} {
  global root
  set lib [open $root/build/$partition/final/${partition}_slow.lib]
  set text [read $lib]
  close $lib
  set paths {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
      error "no ${kind}_clock_tree_path in the $partition slow view"
    }
    lappend paths $value
  }
  return $paths
}

# A clock buffer named name at x y, driven by net, driving a new net that it
# returns
proc add_clock_buffer {name net x y} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

# Mean clock arrival at the top's own registers of one clock
proc own_mean_arrival {clock} {
  global partitions
  set own_sum 0.0
  set own_count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $partitions} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set own_sum [expr {$own_sum + $arrival}]
    incr own_count
  }
  if {!$own_count} {
    error "no clocked register of the top's own"
  }
  return [list [expr {$own_sum / $own_count}] $own_count]
}

# Then the leaves: a leaf net whose registers come earlier than
# clock_leaf_tolerance before the median register of its clock gets a delay
# buffer between its driver and its registers, one round at a time. Free
# registers and the leaves inside a gate's subtree are evened out so (inside
# one gate's subtree the builder's leaves spread over 130 ps, run r11).
proc leaf_means {clock} {
  global partitions
  set sums [dict create]
  set all {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $partitions} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      error "clock tree: no database pin for [get_full_name $pin]"
    }
    set net [$db_pin getNet]
    if {$net eq "NULL"} {
      error "clock tree: [get_full_name $pin] has no net"
    }
    dict lappend sums $net $arrival
    lappend all $arrival
  }
  return [means_and_median $sums $all]
}

proc balance_clock_leaves {tolerance} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    estimate_parasitics -placement
    lassign [leaf_means $clock] means median
    set goal [expr {$median - $tolerance}]
    set added 0
    for {set round 0} {$round < 16} {incr round} {
      set raised 0
      dict for {net mean} $means {
        if {$mean >= $goal} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } elseif {![string match {[BI][UNC]*} [[[$iterm getInst] getMaster] getName]]} {
            # registers only: buffers and gates on the same net keep their time
            lappend sinks $iterm
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] x y
        set out [add_clock_buffer clkleaf_${name}_${added} $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        foreach sink $sinks {
          $sink disconnect
          $sink connect $out
        }
        incr added
        incr raised
      }
      if {!$raised} break
      estimate_parasitics -placement
      lassign [leaf_means $clock] means median
    }
    set earliest 1e9
    set latest 0.0
    dict for {net mean} $means {
      if {$mean < $earliest} { set earliest $mean }
      if {$mean > $latest} { set latest $mean }
    }
    puts [format "clock tree: %s, %d delay buffers at leaves, goal %.1f ps, leaf means now %.1f to %.1f ps" \
      $name $added $goal $earliest $latest]
  }
}

if {[info exists clock_group_tolerance]} {
  balance_clock_groups $clock_group_tolerance
}
if {[info exists clock_leaf_tolerance]} {
  if {[catch {balance_clock_leaves $clock_leaf_tolerance} message]} {
    puts $::errorInfo
    error $message
  }
}

if {[llength $partition_clock_pins]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port_net [lindex $partition_clock_pins 1]
  set clock [get_clocks [$port_net getName]]
  lassign [own_mean_arrival $clock] own_mean own_count
  puts [format "clock tree: top's own flops, mean arrival %.1f ps over %d" $own_mean $own_count]

  # Buffers are added through the database and timed on a fresh estimate
  # each time: insert_buffer after an estimate stopped with EST-0104.
  lassign $partition_clock_hub hub_x hub_y
  set hub_net [add_clock_buffer clkpart_hub $port_net $hub_x $hub_y]
  foreach {iterm net} $partition_clock_pins {
    $iterm connect $hub_net
  }
  estimate_parasitics -placement
  set branches {}
  foreach {iterm net} $partition_clock_pins {
    set inst [$iterm getInst]
    set label [string map {[ _ ] _ / _} [$inst getName]]
    # The branch runs from the hub along the hub's column, then along a row
    # next to the pin on the hub's side (the channel between u_bank0 and
    # u_bank1 for the refill), with a buffer every partition_clock_step um.
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [$box xCenter]]
    set pin_y [ord::dbu_to_microns [$box yCenter]]
    set end_y [expr {$pin_y + ($hub_y > $pin_y ? 3.0 : -3.0)}]
    set points [list [list $hub_x $hub_y]]
    set run_y [expr {abs($end_y - $hub_y)}]
    set run_x [expr {abs($pin_x - $hub_x)}]
    set length [expr {$run_y + $run_x}]
    for {set d $partition_clock_step} {$d < $length} {set d [expr {$d + $partition_clock_step}]} {
      if {$d <= $run_y} {
        lappend points [list $hub_x [expr {$hub_y + ($end_y > $hub_y ? $d : -$d)}]]
      } else {
        set along [expr {$d - $run_y}]
        lappend points [list [expr {$hub_x + ($pin_x > $hub_x ? $along : -$along)}] $end_y]
      }
    }
    set stage 0
    foreach point $points {
      set driver [$iterm getNet]
      $iterm disconnect
      $iterm connect [add_clock_buffer clkpart_${label}_$stage $driver {*}$point]
      incr stage
    }
    lappend branches [list $iterm $label $pin_x $end_y $stage]
  }
  estimate_parasitics -placement

  # A branch whose buffers alone already clock its pin past the target (the
  # refill, 110 um from the hub, came 44 ps late in run r10) sets the pace:
  # the top's own tree is delayed at its root until that branch is on target.
  set late 0.0
  foreach branch $branches {
    lassign $branch iterm
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [view_clock_tree_path [[$inst getMaster] getName]] min_path max_path
    set over [expr {[pin_arrival $pin] - ($own_mean - ($min_path + $max_path) / 2.0)}]
    if {$over > $late} {
      set late $over
    }
  }
  set root_buffers 0
  if {$late > 10.0} {
    set block [ord::get_db_block]
    set root_sinks {}
    foreach sink [$port_net getITerms] {
      if {[[$sink getInst] getName] ne "clkpart_hub"} {
        lappend root_sinks $sink
      }
    }
    lassign [[[lindex $root_sinks 0] getInst] getLocation] root_x root_y
    set goal [expr {$own_mean + $late}]
    while {$root_buffers < 12 && $own_mean < $goal - 5.0} {
      set driver [[lindex $root_sinks 0] getNet]
      set out [add_clock_buffer clkroot_delay_$root_buffers $driver \
        [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
      foreach sink $root_sinks {
        $sink disconnect
        $sink connect $out
      }
      incr root_buffers
      estimate_parasitics -placement
      lassign [own_mean_arrival $clock] own_mean own_count
    }
    puts [format "clock tree: %d delay buffers at the top's root, its own flops now at %.1f ps mean" \
      $root_buffers $own_mean]
  }

  # then delay buffers next to each pin, one at a time, up to its target
  foreach branch $branches {
    lassign $branch iterm label pin_x end_y stage
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [view_clock_tree_path [[$inst getMaster] getName]] min_path max_path
    set target [expr {$own_mean - ($min_path + $max_path) / 2.0}]
    set arrival [pin_arrival $pin]
    while {$stage < 24 && $arrival < $target - 10.0} {
      set driver [$iterm getNet]
      $iterm disconnect
      $iterm connect [add_clock_buffer clkpart_${label}_$stage $driver $pin_x $end_y]
      estimate_parasitics -placement
      incr stage
      set arrival [pin_arrival $pin]
    }
    puts [format "clock tree: %s at %.1f ps after %d buffers, target %.1f (view's path %.1f to %.1f ps)" \
      $pin $arrival $stage $target $min_path $max_path]
  }
}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
check_supplies
save 5_1_cts
