# Router markers that the ECO stage's own route leaves: the marked nets lose
# their wires and the router runs again, a round at a time. eco.tcl sources
# this at its end. Run on its own, it resumes on the saved 6_3_eco.odb.
set standalone [expr {![info exists eco_report]}]
if {$standalone} {
  source [file dirname [info script]]/common.tcl
  load_database $build/6_3_eco.odb
  set_thread_count $::env(ROUTE_THREADS)
  global_routing_layers
  global_routing_adjustments
  set eco_report $build/reports/eco_drc.rpt
  set end_iter 64
  if {[info exists route_end_iter]} {
    set end_iter $route_end_iter
  }
}

# Run r21's ECO route left one M2 spacing marker at u_bank1's west edge, on a
# net that it had routed anew; the route stage had left another like it.
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $eco_report]] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {![llength $names]} break
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: mend round $round, [llength $names] marked nets routed again: $names"
  global_route -end_incremental {*}[incremental_route_options]
  detailed_routing_layers
  file copy -force $eco_report $eco_report-mend$round
  detailed_route -output_drc $eco_report -droute_end_iter $end_iter -verbose 1
}

if {$standalone} {
  check_placement -verbose
  global_connect
  check_supplies
  save 6_3_eco
}
