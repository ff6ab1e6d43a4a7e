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
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $build/final/$level.lef

# The top was routed around the a0 view, whose obstruction is the box of the
# a0 shapes. The b0 box, which the ECO keeps inside it, is a little smaller
# where wires were routed again (0.463 against 0.421 um, run r19), and the
# top's sign-off holds the view to the one its layout was made with, so the
# b0 view takes the a0 box.
proc obstruction_box {text} {
  if {![regexp {OBS\s+LAYER\s+\S+\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text - x0 y0 x1 y1]} {
    error "no obstruction in the view"
  }
  return [list $x0 $y0 $x1 $y1]
}
set file [open $::env(ECO_START_VIEW)]
set a0_box [obstruction_box [read $file]]
close $file
set file [open $build/final/$level.lef]
set view [read $file]
close $file
set b0_box [obstruction_box $view]
lassign $a0_box ax0 ay0 ax1 ay1
lassign $b0_box bx0 by0 bx1 by1
if {$bx0 < $ax0 || $by0 < $ay0 || $bx1 > $ax1 || $by1 > $ay1} {
  error "b0 shapes ($b0_box) lie outside the a0 view's obstruction ($a0_box)"
}
set file [open $build/final/$level.lef w]
puts -nonewline $file [string map [list "RECT  $b0_box ;" "RECT  $a0_box ;"] $view]
close $file
puts "abstract: obstruction $b0_box widened to the a0 view's $a0_box"
