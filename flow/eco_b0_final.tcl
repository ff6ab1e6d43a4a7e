# The routed b0 bank of flow/eco_b0.tcl filled, checked, written and
# extracted, as flow/final.tcl does for a0
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
set build $::env(ECO_BUILD)
set started [clock seconds]
load_database_corners $build/6_2_eco.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill. filler_placement fills every gap anew and takes no account of
# fillers already placed (DPL-0033 on each one put back first), so each new
# filler that stands where an a0 filler of the same master stood takes that
# filler's name: outside the patch the fill is then the a0 fill.
filler_placement -prefix ECO_B0_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set old {}
set file [open $build/eco/fillers.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name master x y orient
  dict set old "$master $x $y" $name
}
close $file
set renamed 0
set fresh 0
foreach inst [insts_of_master FILLER*] {
  set key "[[$inst getMaster] getName] [$inst getLocation]"
  if {[dict exists $old $key] && [$block findInst [dict get $old $key]] eq "NULL"} {
    $inst rename [dict get $old $key]
    incr renamed
  } else {
    incr fresh
  }
}
puts "eco_b0: fill of [expr {$renamed + $fresh}] cells, $renamed of them at an a0 filler's place and name, $fresh new"
check_placement -verbose
global_connect
check_supplies

set drc_count [regexp -all -line {^violation type} [exec cat $build/reports/eco_b0_drc.rpt]]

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
set stage eco_b0
source $root/flow/report.tcl

set summary [open $reports/eco_b0_timing.txt a]
puts $summary "routing violations $drc_count"
puts $summary "fillers at their a0 place and name $renamed, new fillers $fresh"
set route [open $build/reports/eco_b0_route.txt]
puts -nonewline $summary [read $route]
close $route
puts $summary "stage fill, write and extract [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
close $summary
