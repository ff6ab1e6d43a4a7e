# Stage 6.2: detailed route
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/6_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)
if {![grt::have_routes]} {
  error "no global route in 6_1_grt.odb"
}

# A level with route_timing_topup repairs setup and hold once more on the
# saved global route, in this fresh session, before the detailed route. The
# top's global route stage ended with hold at -30.1 ps on one endpoint that
# its own repair left, and a fresh session's repair mended it with 16 buffers
# (run r15).
if {[info exists route_timing_topup] && $route_timing_topup} {
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  set_layer_parasitics
  global_routing_layers
  global_routing_adjustments
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set_max_fanout 32 [current_design]
  repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 50
  repair_hold -hold_margin $hold_margin -max_buffer_percent 40
  global_route -start_incremental
  legalize_outside_repair_blockages
  global_route -end_incremental {*}[incremental_route_options]
  check_placement -verbose
  global_connect
  check_supplies
  estimate_parasitics -global_routing
  set stage route_topup
  source $root/flow/report.tcl
}

detailed_routing_layers
# Every fourth pass writes its markers (route_drc.rpt-N.rpt), so that a route
# stopped before its end still shows where its violations stand (run r15
# stalled at 179 and left none).
# A level may end the route after route_end_iter passes (64 otherwise).
set end_iter 64
if {[info exists route_end_iter]} {
  set end_iter $route_end_iter
}
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 4 -droute_end_iter $end_iter -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
save 6_2_route
