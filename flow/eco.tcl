# Stage 6.3: ECO on the routed database
# Every input port that fans out to more than one cell gets a buffer of its
# own next to the pin, so that the block's boundary is a single known load.
# The placement stage left these few unbuffered.
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/6_2_route.odb
set_thread_count $::env(ROUTE_THREADS)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
global_routing_layers

# The placement stage buffers every input, so this normally finds nothing and
# keeps the routed database as it is. The router redoes the whole block even
# for a few new nets, which takes about as long as the first route.
# ECO_PORT_BUFFERS=0 skips the search.
if {[info exists ::env(ECO_PORT_BUFFERS)] && !$::env(ECO_PORT_BUFFERS)} {
  puts "eco: port buffers left out"
  save 6_3_eco
  exit
}

global_route -start_incremental

set buffered [buffer_fanout_inputs]
puts "eco: [llength $buffered] input ports buffered: $buffered"
if {![llength $buffered]} {
  global_route -end_incremental
  save 6_3_eco
  exit
}

# Only the new buffers move: the routed cells are locked while they are
# legalized, so no existing wire is left off its pins.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $buffered {
  set label [string map {[ _ ] _} $name]
  foreach net [list [$block findNet $name] [$block findNet ${label}_buffered]] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_routing_layers
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
global_connect
check_supplies
save 6_3_eco
