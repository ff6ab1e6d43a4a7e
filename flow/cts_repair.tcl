# Stage 5.2: timing repair on the built tree
# The port budgets now follow the tree's mean arrival, so the SDC is read
# again in a fresh session with the tree marked as built.
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/5_1_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
estimate_parasitics -placement

# A level with clock_sink_reach (um) moves registers that lie further than
# that from their leaf's driver to a nearer leaf of the same clock gate.
if {[info exists clock_sink_reach]} {
  rehang_far_clock_sinks $clock_sink_reach
  estimate_parasitics -placement
}
# A level with clock_leaf_reach (um) then splits each leaf whose registers
# lie further than that from its driver (common.tcl).
if {[info exists clock_leaf_reach]} {
  if {[split_wide_clock_leaves $clock_leaf_reach]} {
    legalize_outside_repair_blockages
    estimate_parasitics -placement
  }
}

set_max_fanout 32 [current_design]
repair_design
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
legalize_outside_repair_blockages
check_placement -verbose

estimate_parasitics -placement
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_passes 30
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
legalize_outside_repair_blockages
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

set stage cts
source $root/flow/report.tcl
save 5_cts
