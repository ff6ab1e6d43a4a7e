# Stage 4.1: scan flops, global placement and chain stitching
source [file dirname [info script]]/common.tcl
source $root/flow/scan.tcl
load_database $build/3_pdn.odb
read_flow_sdc
set_layer_parasitics

swap_scan_flops $scan_skip
tie_clock_gates
if {[info exists split_tie_buffers] && $split_tie_buffers} {
  split_tie_buffers
}
global_connect
check_supplies
report_area

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_max_fanout 32 [current_design]
if {[llength $sparse_cells]} {
  set_placement_padding -instances [get_cells $sparse_cells] -left $sparse_padding -right $sparse_padding
}
# Areas closed to the global placer alone (the level's settings): hard
# blockages for its run, removed before repair, so that repair and clock
# buffers may still go there.
set held {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach box $place_only_blockages {
  lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
  lappend held [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}

# The placer's blockages are soft at its end (it stops at 10% overflow), so a
# level may name the area where its clock sinks belong: registers and clock
# gates left outside it go to its nearest edge, before the chains are
# stitched and the placement stage legalizes them.
proc pull_registers_into {area} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $area {expr {round($v * $dbu)}}] ax0 ay0 ax1 ay1
  set sinks {}
  foreach cell [all_registers -cells] {
    lappend sinks [sta::sta_to_db_inst $cell]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    }
  }
  set moved 0
  foreach inst [lsort -unique $sinks] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max([$box xMin], $ax0), $ax1 - $w)}]
    set y [expr {min(max([$box yMin], $ay0), $ay1 - $h)}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "gpl: $moved registers and clock gates moved into the register area"
}
if {[llength $register_area]} {
  pull_registers_into $register_area
}

set chains [stitch_scan_chains $scan_domains $scan_chain_limit $scan_not_last]
set report [open $build/scan_chains.txt w]
puts $report [join $chains \n]
close $report
puts [join $chains \n]

# Timing-driven placement and the chains add cells
global_connect
check_supplies 0
check_constraints $unconstrained_waived
save 4_1_gpl
