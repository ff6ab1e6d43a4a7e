# Stage 5.1: clock tree
source [file dirname [info script]]/common.tcl
source $root/flow/corners.tcl
load_database_corners $build/4_place.odb
read_flow_sdc
set_layer_parasitics
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before the flops. They join the register tree's leaves afterwards.
set macro_clock_pins {}
foreach macro [macro_insts] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $macro_clock_names} continue
    lappend macro_clock_pins $iterm $net
    $iterm disconnect
  }
}
puts "clock tree: [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr root_only -dont_use_dummy_load

# Each macro clock pin goes on the nearest leaf net of its own clock
proc leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driven 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      if {![string match clkbuf* [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set driven 1
        }
      }
    }
    if {!$driven} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach {iterm root} $macro_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set location [driver_location $leaf]
    if {$location eq ""} continue
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  puts "clock tree: [[$iterm getInst] getName] on [$best getName]"
}

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect
check_supplies
save 5_1_cts
