# Stage 6.2: detailed route
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/6_1_grt.odb
set_thread_count $::env(ROUTE_THREADS)
if {![grt::have_routes]} {
  error "no global route in 6_1_grt.odb"
}

detailed_routing_layers
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
save 6_2_route
