# Stage 6.1: global route and repair on its parasitics
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
global_routing_layers
global_routing_adjustments

# The repair and legalization after the tree can take registers away from
# their leaf's driver: the leaves are split again before the route where
# they have grown wider than clock_leaf_reach (common.tcl).
if {[info exists clock_leaf_reach] && [split_wide_clock_leaves $clock_leaf_reach]} {
  legalize_outside_repair_blockages
  check_placement -verbose
}

# The tree builder gives every gated subtree's root net, and every delay
# buffer's net on the way, a non-default rule (180 nets at the top). Where the
# router runs short it drops them a few at a time and starts again, and at the
# top that cycle did not end (run r09). With clock_ndr_trunk_only, only the
# trunk keeps its rule: the clock port's net, the nets of the buffers that
# repair put on it, and the root net of its tree.
if {$clock_ndr_trunk_only} {
  set block [ord::get_db_block]
  set trunk {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set pending [list [$block findNet $name]]
      lappend trunk "clknet_0_$name"
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        lappend trunk [$net getName]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [string match wire* [$inst getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
          }
        }
      }
    }
  }
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $trunk} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "grt: non-default rule kept on [llength $trunk] trunk nets ($trunk), taken off $dropped nets"
}

# The router's own timing-driven cost reads the layers' RC. With the top's
# fitted capacitance it chose other critical nets and its first route left
# 191 overflow on M6 at the channels' edges, against none with the
# platform's figures (run r17 first attempts), so it routes with those, and
# the estimates after it use the fitted ones.
set_layer_parasitics 0
pin_access
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose {*}[global_route_options]
set_layer_parasitics
estimate_parasitics -global_routing

set_max_fanout 32 [current_design]
# A level with global_route_design_rounds above 1 repairs slew and load again
# on the incremental route of the buffers that the round before it added.
set design_rounds 1
if {[info exists global_route_design_rounds]} {
  set design_rounds $global_route_design_rounds
}
set design_margins {}
if {[info exists global_route_slew_margin]} {
  set design_margins [list -slew_margin $global_route_slew_margin -cap_margin 10]
}

for {set round 1} {$round <= $design_rounds} {incr round} {
  if {$round > 1} {
    estimate_parasitics -global_routing
  }
  repair_design {*}$design_margins
  global_route -start_incremental
  legalize_outside_repair_blockages
  global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt {*}[incremental_route_options]
}

estimate_parasitics -global_routing
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
# A level with global_route_design_after_hold repairs the hold buffers' slew
# and load, and then hold once more.
if {[info exists global_route_design_after_hold] && $global_route_design_after_hold} {
  repair_design {*}$design_margins
  repair_hold -hold_margin $hold_margin -max_buffer_percent 40
}
global_route -start_incremental
legalize_outside_repair_blockages
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt {*}[incremental_route_options]
check_placement -verbose
global_connect
check_supplies

# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair; it runs to show that.
check_antennas -report_file $build/reports/grt_antennas.txt
estimate_parasitics -global_routing

set stage grt
source $root/flow/report.tcl
save 6_1_grt
