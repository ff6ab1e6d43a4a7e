# Views of a partition for the top: its abstract LEF, and a Liberty timing
# model for the corner in CORNER. Each corner needs a session of its own,
# since with several loaded every view gets the slow clock-to-output.
source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
set view_dir $::env(VIEW_DIR)

# Early views time the placed partition with ideal clocks, and the global
# route's views its built tree on estimated wires.
if {$views eq "early"} {
  read_db $build/4_place.odb
  read_timing_libraries $corner
  read_flow_sdc abstract
  set_layer_parasitics
  estimate_parasitics -placement
} elseif {$views eq "grt"} {
  read_db $build/6_1_grt.odb
  read_timing_libraries $corner
  set ::clock_tree_built 1
  read_flow_sdc abstract
  set_propagated_clock [all_clocks]
  set_layer_parasitics
  estimate_parasitics -global_routing
} else {
  read_db $build/6_final.odb
  read_timing_libraries $corner
  set ::clock_tree_built 1
  read_flow_sdc abstract
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
