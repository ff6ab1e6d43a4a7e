# Session setup shared by the stage scripts: libraries, the level's settings,
# and a strict read of the flow SDC.
set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set build $root/build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
suppress_message STA 1212

source $root/flow/$level/settings.tcl

proc load_libraries {} {
  global platform root macro_masters partitions

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef $root/build/$partition/final/$partition.lef
  }
  read_timing_libraries
}

# One corner a session; the flow stages time at the slow one. The SRAMs have
# a typical view only.
proc read_timing_libraries {{corner slow}} {
  global platform root macro_masters partitions
  set kit [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_*.lib] 0]
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  foreach partition $partitions {
    read_liberty $root/build/$partition/final/${partition}_$corner.lib
  }
}

proc load_database {odb} {
  read_db $odb
  read_timing_libraries
}

# An SDC name that matches nothing, or an endpoint that nothing constrains,
# stops the flow.
proc read_flow_sdc {{mode flow}} {
  global root level
  set sdc $root/constraints/$level/$mode.sdc
  if {[file isfile $mode]} {
    set sdc $mode
  }
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} {
      ::sta::sta_error $id $msg
    }
    ::sta::sta_warn_lenient $id $msg
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error "[file tail $sdc]: $message"
  }
}

# Setup repair. A level with cursor_loop_pins and loop_margin (ps) repairs the
# paths into the loop's registers to that slack, because the design plan keeps
# 100 ps on the loop at sign-off and repair_timing stops at the setup margin.
# The bound is a max delay for the repair alone, lifted again after it.
proc repair_setup {args} {
  global cursor_loop_pins loop_margin
  set bounded [expr {[info exists cursor_loop_pins] && [info exists loop_margin]}]
  if {$bounded} {
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $loop_margin}] -to [get_pins $cursor_loop_pins]
  }
  set failed [catch {repair_timing -setup {*}$args} message options]
  if {$bounded} {
    unset_path_exceptions -setup -to [get_pins $cursor_loop_pins]
  }
  return -options $options $message
}

# waived: names that may stay unconstrained, each with its reason in the
# level's settings
proc check_constraints {{waived {}}} {
  set findings 0
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach object [lrange $finding 1 end] {
      if {![string_matches $object $waived]} {
        lappend objects $object
      }
    }
    if {[llength $objects] || [llength $finding] == 1} {
      puts "check_setup: [lindex $finding 0]"
      foreach object $objects {
        puts "  $object"
      }
      incr findings
    }
  }
  if {$findings} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc string_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The platform's clock wire estimate is far more resistive than the M5 that
# the tree will use.
proc set_layer_parasitics {{fitted 1}} {
  global platform layer_capacitance
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  # A level may give its own capacitance per layer (fF/um), fitted to its
  # extracted route, in place of the platform's correlation
  if {$fitted && [info exists layer_capacitance]} {
    set stock [exec cat $platform/setRC.tcl]
    foreach {layer capacitance} $layer_capacitance {
      if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $stock -> resistance]} {
        error "no resistance for $layer in the platform's setRC.tcl"
      }
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
  }
}

proc save {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# Every macro placed and fixed, on the manufacturing grid, inside the core and
# clear of every other macro and its halo.
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set grid [expr {round([$block getDbUnitsPerMicron] * [[ord::get_db_tech] getManufacturingGrid] / 1000.0)}]
  set grid [expr {max($grid, 1)}]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $macro_halo]
  set errors {}
  set macros [macro_insts]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend errors "$name is not fixed"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        lappend errors "$name is off the manufacturing grid"
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    foreach other $macros {
      if {$other == $macro} continue
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $halo && [$near xMin] < [$box xMax] + $halo &&
          [$box yMin] < [$near yMax] + $halo && [$near yMin] < [$box yMax] + $halo} {
        lappend errors "$name overlaps [$other getName] or its halo"
      }
    }
  }
  if {[llength $errors]} {
    error "illegal macros:\n  [join [lsort -unique $errors] "\n  "]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Utilization counts standard cells against the core that is left for them,
# which is the core less the macros and their halos.
proc report_area {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set halo [ord::microns_to_dbu $macro_halo]
  set cells 0.0
  set macros 0.0
  set kept_out 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $area}]
      continue
    }
    set macros [expr {$macros + $area}]
    set box [$inst getBBox]
    set dx [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
    set dy [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
    set kept_out [expr {$kept_out + [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
  }
  set free [expr {$core_area - $kept_out}]
  puts [format "area: core %.0f um2, macros %.0f um2 (%.0f with halos), cells %.0f um2" \
    $core_area $macros $kept_out $cells]
  puts [format "utilization: %.1f%% of the core outside macros and halos, %.1f%% overall" \
    [expr {100 * $cells / $free}] [expr {100 * ($cells + $macros) / $core_area}]]
  return [expr {$cells / $free}]
}

# Every supply pin on its net; a floating one stops the flow. The grid's own
# check also wants every placed cell on a rail, so it waits for legal placement.
proc check_supplies {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || $message == 0} {
      error "power grid $net: $message"
    }
  }
}

# The router takes the top routing layer over a macro whose obstructions reach
# the layer below for an unreachable shelf and gives it no capacity, so at the
# top M7 over the partitions was closed and the wires across them were put on
# the blocked M3 and M5 (run r10). With route_ceiling_layer the range goes one
# layer higher and that layer's capacity is taken away, so M7 stays open and
# no wire is put above it. Detailed routing keeps to max_layer.
proc global_routing_layers {} {
  global min_layer max_layer clock_min_layer route_ceiling_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  if {[info exists route_ceiling_layer]} {
    set_routing_layers -signal $min_layer-$route_ceiling_layer -clock $clock_min_layer-$route_ceiling_layer
    set_global_routing_layer_adjustment $route_ceiling_layer 1.0
  }
}

# The global route stage's layer adjustments (routing_adjustment: one figure
# for every layer, or layer and figure pairs), which any later session that
# routes globally again needs too: the routed ECO's incremental route ran
# without them in run r12 and saw other capacities than the layout had.
proc global_routing_adjustments {} {
  global routing_adjustment min_layer max_layer
  if {[llength $routing_adjustment] == 1} {
    set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
  } else {
    foreach {layer adjustment} $routing_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# The global route's options from the level's settings: a level may end its
# global route after global_route_iterations with the overflow left
# (global_route_allow_overflow) where its reason is recorded in its settings;
# detailed routing then has to clear it. Each global_route call sets the
# iteration count again (50 unless given).
proc global_route_options {} {
  global global_route_iterations global_route_allow_overflow
  set iterations 100
  if {[info exists global_route_iterations]} {
    set iterations $global_route_iterations
  }
  return [list -congestion_iterations $iterations {*}[incremental_route_options]]
}

# The options of the incremental routes after repair, in the global route
# stage and in the routed ECO alike: the overflow flag alone, so that they
# run the router's default 50 iterations.
proc incremental_route_options {} {
  global global_route_allow_overflow
  if {[info exists global_route_allow_overflow] && $global_route_allow_overflow} {
    return -allow_congestion
  }
  return {}
}

# Detailed routing keeps to the level's own layers: the global route's
# ceiling layer is for its capacity only. detailed_route takes its layers from
# set_routing_layers (its own layer options are gone in OpenROAD 26Q2,
# DRT-0509).
proc detailed_routing_layers {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
}

# Legalization after repair. A level may widen the legalizer's reach
# (max_displacement, x and y in um) where new cells can land far from any
# free row.
proc legalize {} {
  global max_displacement
  if {[info exists max_displacement]} {
    detailed_placement -max_displacement $max_displacement
  } else {
    detailed_placement
  }
}

# Areas closed to the legalizer from placement to global route (the level's
# settings): hard blockages that live only while a stage legalizes, so that
# repair buffers find sites beside them rather than inside. Clock cells
# already inside, such as the partition clock branches that cts.tcl places,
# are held FIRM meanwhile and stay where the tree put them. Returns what
# release_repair_blockages needs.
proc hold_repair_blockages {} {
  global repair_blockages
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  set firm {}
  foreach box $repair_blockages {
    lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      set b [$inst getBBox]
      if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          $inst setPlacementStatus FIRM
          lappend firm $inst
          break
        }
      }
    }
  }
  puts "repair blockages: [llength $blockages] held, [llength $firm] clock cells inside kept in place"
  return [list $blockages $firm]
}

proc release_repair_blockages {held} {
  lassign $held blockages firm
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $firm {
    $inst setPlacementStatus PLACED
  }
}

# legalize with the repair blockages held; they go again before the caller's
# check_placement, which would flag the rows' fixed end caps inside them.
proc legalize_outside_repair_blockages {} {
  set held [hold_repair_blockages]
  legalize
  release_repair_blockages $held
}

# Every input port that fans out to more than one pin gets a buffer at the
# centre of its loads, so that the boundary is a single known load (beside a
# macro a pin may lie further from any free row than the legalizer moves a
# cell: DPL-0036 on scan_en). With buffer_all_ports set, every other port
# that switches gets one at its pin too, as sign-off's electrical check asks:
# in run r17, 318 AXI ports met the refill's pins and 87 scan ports the
# partitions' pins with nothing between. They are not dont_touch: hold repair
# then stopped on a port whose only load was held (RSZ-3009 on scan_in[57],
# run r21 first attempt). A port buffer that repair takes out comes back in
# the routed ECO stage, which runs this again. Clock ports are left to the
# tree builder. Returns the ports that got a buffer.
proc is_buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [get_property $inst ref_name]]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# With port_buffer_reach (um), an output whose buffer lies further than that
# from its pin counts as unbuffered. The resizer does not judge the slew at
# an output port itself, only at cell pins: ring_out_data[6], driven by a
# repair buffer (BUFx2) 199 um from its pin, read 321.4 ps at the port at SS
# against 320, in the flow's own extraction and at sign-off alike (run r23).
# A buffer at the pin ends that wire on a cell pin, where repair sees it.
proc far_from_port {pin port} {
  if {![info exists ::port_buffer_reach]} {
    return 0
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  lassign [port_location $port] px py
  set distance [expr {abs([ord::dbu_to_microns $x] - $px) + abs([ord::dbu_to_microns $y] - $py)}]
  return [expr {$distance > $::port_buffer_reach}]
}

proc buffer_ports {} {
  set all_ports [expr {[info exists ::buffer_all_ports] && $::buffer_all_ports}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[get_property $port direction] eq "input"} {
      if {![llength $loads]} continue
      if {[llength $loads] == 1 && (!$all_ports || [is_buffer_cell [[lindex $loads 0] instance]])} continue
      if {[llength $loads] > 1} {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $loads]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      } else {
        set location [port_location $name]
      }
    } else {
      if {!$all_ports || [llength $drivers] != 1} continue
      set driver [lindex $drivers 0]
      if {![llength $loads] && [is_buffer_cell [$driver instance]]
          && ![far_from_port $driver $name]} continue
      set location [port_location $name]
    }
    set label [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location $location \
      -buffer_name port_buffer_$label -net_name ${label}_buffered
    lappend buffered $name
  }
  return $buffered
}

# A register on a leaf whose driver lies more than reach um away
# moves to the nearest leaf driver within that reach that hangs from the same
# clock gate (or the same port). The leaves are evened out to the median
# register's arrival (cts.tcl), so any near leaf clocks it within their
# tolerance.
# The clock gate or port that a clock net hangs from, through buffers
proc clock_source {net} {
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return [get_full_name $net]
    }
    set inst [$driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} {
      return [get_full_name $inst]
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
  }
}

proc rehang_far_clock_sinks {reach} {
  set reach_dbu [expr {round($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set drivers {}
  foreach net [lsort -unique [get_nets -of_objects [all_registers -clock_pins]]] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    # The partitions' timing views count as registers: their branches are
    # no leaves.
    set macro 0
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {$macro} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
    dict set drivers [get_full_name $net] [list $x $y [sta::sta_to_db_net $net] [clock_source $net]]
  }
  set moved 0
  foreach sink [all_registers -clock_pins] {
    set net [get_nets -of_objects $sink]
    set name [get_full_name $net]
    if {![dict exists $drivers $name]} continue
    set iterm [sta::sta_to_db_pin $sink]
    lassign [$iterm getAvgXY] - sx sy
    lassign [dict get $drivers $name] dx dy - source
    if {abs($sx - $dx) + abs($sy - $dy) <= $reach_dbu} continue
    set best {}
    set best_distance $reach_dbu
    dict for {other at} $drivers {
      lassign $at ox oy - other_source
      set distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$other ne $name && $other_source eq $source && $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex [dict get $drivers $best] 2]
    puts "clock sinks: [get_full_name $sink] from $name to $best"
    incr moved
  }
  puts "clock sinks: $moved far clock sinks moved to a nearer leaf"
}

# A leaf whose registers lie further than reach um from its driver is split:
# its registers are halved across their wider spread, and the half that
# holds the farthest register gets a twin of the driver, on the driver's own
# input net, at that half's centre; the other half's driver moves to the
# centre of its own. Each half is split again until every register lies
# within reach of its driver. The twins branch where the leaf's driver
# branched, so the leaf keeps its place in the tree; a shorter leaf clocks
# its registers a little earlier, which the hold repair that follows sees.
# One leaf at the top had its 17 registers over 73 um of the band, from
# x = 80.7 to 153.8 um, and its far clock pins read 75.3 ps at TT against
# the limit's 60 (run r21). Returns the number of twins added.
proc leaf_sink_points {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    set master [$inst getMaster]
    # internal tree nets (buffers, gates' and partitions' branches) are no leaves
    if {[$master isBlock] || [string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      return {}
    }
    lassign [$iterm getAvgXY] - x y
    lappend sinks [list $iterm $x $y]
  }
  if {$driver eq "" || ![llength $sinks]
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $sinks]
}

proc split_wide_clock_leaves {reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  set added 0
  set serial 0
  set widest 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set points [leaf_sink_points $net]
    if {![llength $points]} continue
    lassign $points driver sinks
    lassign [$driver getAvgXY] - dx dy
    set far 0
    foreach sink $sinks {
      lassign $sink - x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $reach_dbu || [llength $sinks] < 2} continue
    set widest [expr {max($widest, $far)}]
    # halve across the wider spread
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    # the twin takes the half with the farthest register
    set twin_group 0
    set far_at 0
    foreach group $groups index {0 1} {
      foreach sink $group {
        lassign $sink - x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_at} {
          set far_at $distance
          set twin_group $index
        }
      }
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    # an earlier stage's twins keep their names (run r26: a second split at
    # global route met clksplit_0 from the clock tree stage)
    while {[$block findInst clksplit_$serial] ne "NULL" || [$block findNet clksplit_${serial}_net] ne "NULL"} {
      incr serial
    }
    set name clksplit_$serial
    incr serial
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $out
    foreach group $groups index {0 1} {
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink iterm x y
        incr sx $x
        incr sy $y
        if {$index == $twin_group} {
          $iterm disconnect
          $iterm connect $out
        }
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set target [expr {$index == $twin_group ? $twin : $inst}]
      $target setLocation $cx $cy
      $target setPlacementStatus PLACED
    }
    puts [format "clock leaves: %s split, farthest register %.1f um from its driver, %d of %d registers to %s" \
      [$net getName] [ord::dbu_to_microns $far] [llength [lindex $groups $twin_group]] [llength $sinks] $name]
    incr added
    lappend pending $net $out
  }
  puts [format "clock leaves: %d twins added for leaves wider than %.1f um (widest %.1f um)" \
    $added $reach [ord::dbu_to_microns $widest]]
  return $added
}
