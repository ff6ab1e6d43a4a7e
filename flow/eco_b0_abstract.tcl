# Views of the b0 bank for the top, as flow/abstract.tcl writes the a0 ones:
# the abstract LEF and the Liberty model of the corner in CORNER, one corner
# a session.
source [file dirname [info script]]/common.tcl
set build $::env(ECO_BUILD)
set corner $::env(CORNER)

read_db $build/6_final.odb
read_timing_libraries $corner
set ::clock_tree_built 1
read_flow_sdc abstract
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/final/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/final/$level.lef
}
