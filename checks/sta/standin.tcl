# Stand-in sign-off inputs from a placed database, for use before routing:
# netlist, placement-estimate SPEF for both corners, and the database itself.
source [file dirname [info script]]/../../flow/common.tcl
set out $::env(STANDIN_DIR)/$level
file mkdir $out

load_database $build/4_place.odb
read_flow_sdc
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The estimate leaves out ideal clock nets, so the clocks are propagated first.
set_propagated_clock [all_clocks]

# The placement estimate has one set of layer RC values, so the fast
# corner's SPEF is a copy of the slow one.
estimate_parasitics -placement -spef_file $out/6_final_slow.spef
file copy -force $out/6_final_slow.spef $out/6_final_fast.spef

write_verilog $out/6_final.v
write_db $out/6_final.odb
puts "stand-in inputs written to $out"
