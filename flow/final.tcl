# Stage 6.3: fill, extraction, final reports and the hand-off views
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/6_3_eco.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Fillers only: decap cells placed after routing can break spacing to the
# wires beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# Routing result
set drc_report $build/reports/eco_drc.rpt
if {![file exists $drc_report]} {
  error "no $drc_report from the ECO stage"
}
set drc_count [regexp -all -line {^violation type} [exec cat $drc_report]]
puts "final: $drc_count routing violations left"

# Extraction drops the router's patches, so the database and DEF are
# written first.
save 6_final
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

set stage final
source $root/flow/report.tcl
set summary [open $reports/final_timing.txt a]
puts $summary "routing violations $drc_count"
close $summary
