# The top's ECO stage: flow/eco.tcl, with three changes. Each applies at the
# first call of the command that it precedes there, once the database is
# loaded.
#
# The top's closures to the global router (flow/wqu/routes.tcl), as in its
# global route and route stages, and M2 to M6 closed in the south channel
# (see the slew repair below).
source [file dirname [info script]]/routes.tcl
proc close_routes {args} {
  if {[info exists ::eco_routes_closed]} {
    return
  }
  set ::eco_routes_closed 1
  close_top_routes
  foreach box $::repair_blockages {
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
  }
  puts "eco: M2 to M6 closed to the global router in [llength $::repair_blockages] channels"
}
trace add execution global_route enter close_routes

# The incremental route also runs without the layer adjustments of the route
# stage. With them, in a replay of run r28's stage, 131 of the 652 nets that
# it routed again had guides more than 20 um beyond their pins' box, some
# of them around the banks by the core's east edge (a fan-out net of the
# response arbiters, 42 um across the band, up the north channel to
# y = 348 um). The detailed router's end passes have the room that the
# adjustments keep.
proc drop_layer_adjustments {args} {
  if {[info exists ::adjustments_dropped]} {
    return
  }
  set ::adjustments_dropped 1
  set_global_routing_layer_adjustment $::min_layer-$::max_layer 0.0
  puts "eco: incremental route without layer adjustments"
}
trace add execution global_route enter drop_layer_adjustments

# Slew on the long fill nets, ahead of repair_design. On run r28's routed
# top 46 pins broke the slew limit: 30 on nets from the refill's outputs to
# the band, 15 from the band repeaters to the refill's inputs, and one from a
# fill bus inverter along the band to u_bank0's pins. The first two kinds
# climb the south channel on M3 and M5 (the route stage's guides). There
# repair_design put BUFx2 repeaters halfway, and their nets to the band then
# found no room at the channel's north mouth and were routed around u_bank1
# by the core's east edge (up to 4.6 ns of slew). A net driven by a
# partition is routed again instead, with the channel closed below M7 to
# the global router, so that it crosses the bank row on M7, and
# repair_design leaves it alone. A buffer or inverter of the top that drives
# such a net is sized up in place, and its nets are routed again the same
# way. The bound is the one that repair_design repairs to.
proc repair_long_net_slew {args} {
  if {[info exists ::long_nets_repaired]} {
    return
  }
  set ::long_nets_repaired 1
  set limit 320.0
  set report $::build/reports/eco_long_net_slew.txt
  set_max_transition [expr {$limit * (100 - $::routed_design_slew_margin) / 100.0}] [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition $limit [current_design]
  set nets {}
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line - name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set nets [lsort -unique $nets]
  set rerouted 0
  set resized 0
  set ::long_nets {}
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set wire [[sta::sta_to_db_net $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend ::long_nets $net
      incr rerouted
    } elseif {[regexp {^BUFx([0-9]+)f?_} $master - size] && $size < 12} {
      replace_cell [get_cells -of_objects $driver] [regsub {^BUFx[0-9]+f?_} $master BUFx12f_]
      incr resized
    } elseif {[regexp {^INVx([0-9]+)_} $master - size] && $size < 11} {
      replace_cell [get_cells -of_objects $driver] [regsub {^INVx[0-9]+_} $master INVx11_]
      incr resized
    }
  }
  if {[llength $::long_nets]} {
    set_dont_touch $::long_nets
  }
  puts "eco: [llength $nets] nets over the slew limit less the margin; $rerouted driven by a partition routed again, $resized drivers sized up"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
trace add execution repair_design enter repair_long_net_slew

# The rerouted nets are free again for hold repair and later stages.
proc release_long_nets {args} {
  if {[info exists ::long_nets] && [llength $::long_nets]} {
    unset_dont_touch $::long_nets
    set ::long_nets {}
  }
}
trace add execution repair_design leave release_long_nets

source [file dirname [info script]]/../eco.tcl
