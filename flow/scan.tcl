# Scan insertion by odb. scan_replace crashes on asap7 and execute_dft_plan
# mixes clocks, so flops are swapped before placement and stitched by
# location after it.

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# DFFHQNxN becomes SDFHxN, which has the same QN function with SE low. odb
# swaps masters only between equal pin counts, so the flop is built anew
# under its own name. ASAP7 has no scan flop with an asynchronous reset, so
# those stay as they are.
proc swap_scan_flops {skip} {
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $name -> drive vt]} continue
    if {[string_matches [$inst getName] $skip]} {
      lappend kept [$inst getName]
      continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $flop]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] left off the chains"
}

# Synthesis ties the clock gates' test enable low.
proc tie_clock_gates {} {
  remove_idle_clock_gates
  set scan_en [port_net scan_en]
  set gates 0
  foreach inst [insts_of_master ICG*] {
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $scan_en
    incr gates
  }
  remove_idle_ties
  puts "scan: $gates clock gates enabled by scan_en"
}

# Synthesis leaves some gates whose enable is tied high. OpenSTA passes no
# clock edge through such a gate, so their flops go back on the free clock.
proc remove_idle_clock_gates {} {
  set removed 0
  foreach inst [insts_of_master ICG*] {
    set enable [[$inst findITerm ENA] getNet]
    set tied 0
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] == $inst} continue
      $iterm disconnect
      $iterm connect $clock
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    incr removed
  }
  remove_idle_ties
  puts "scan: $removed clock gates with a tied enable removed"
}

# Synthesis drives some constant inputs of the partitions from one tie cell
# through a buffer: at the top a BUFx2 in the south strip fed a tied-low bit
# to all five partitions over 82 fF, with 930 ps of slew at a bank's pin, and
# repair_design leaves constant nets alone (run r13). Such buffers go, and
# each of their loads gets a tie cell of its own beside it
# (repair_tie_fanout). Buffers that drive a port of the level stay.
proc split_tie_buffers {} {
  set removed 0
  foreach tie [insts_of_master TIE*] {
    set net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set buffer [$load getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set output [$buffer findITerm Y]
      set driven [$output getNet]
      if {$driven eq "NULL" || [llength [$driven getBTerms]]} continue
      foreach sink [$driven getITerms] {
        if {[$sink isOutputSignal]} continue
        $sink disconnect
        $sink connect $net
      }
      $load disconnect
      $output disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $driven
      incr removed
    }
  }
  set ties [llength [insts_of_master TIE*]]
  foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 $port
  }
  # It places the new ties beside their loads, which are not placed yet: the
  # global placer places them with the rest.
  foreach tie [insts_of_master TIE*] {
    $tie setPlacementStatus NONE
  }
  puts "ties: $removed buffers after tie cells removed, tie cells $ties before and [llength [insts_of_master TIE*]] after"
}

proc remove_idle_ties {} {
  foreach inst [insts_of_master TIE*] {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

# The port or pin that a clock pin is fed from, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_source [$inst findITerm CLK]]
    }
    if {[string match BUF* $master]} {
      return [clock_source [$inst findITerm A]]
    }
    return [$inst getName]/[[$driver getMTerm] getName]
  }
  error "clock net [$net getName] has no driver"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains follow vertical strips, down one half of the strip and back up the
# other, so that both ends lie near the scan pins' edge.
proc order_chain {flops downward} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set first [lsort -integer -index 2 -decreasing [lrange $flops 0 [expr {$half - 1}]]]
  set second [lsort -integer -index 2 [lrange $flops $half end]]
  if {!$downward} {
    set first [lreverse $first]
    set second [lreverse $second]
  }
  return [concat $first $second]
}

# Rows for chains whose pins are on the west and east edges: each side's
# chains take the flops of their half of the core by height, out along the
# lower half of the row and back along the upper, so that both ends lie near
# that edge.
proc order_row {flops west} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set out [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -index 1 -decreasing [lrange $flops $half end]]
  if {!$west} {
    set out [lreverse $out]
    set back [lreverse $back]
  }
  return [concat $out $back]
}

proc edge_of_port {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set die [$block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMax] >= [$die yMax]} { return top }
  return bottom
}

# Chains of one clock as {chain flops ...}, in strips across the core's width
# or, with every pin on the west and east edges, in rows.
proc plan_chains {chains flops limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges [lsort -unique [lmap chain $chains {edge_of_port scan_in\[$chain\]}]]
  set plan {}
  if {[llength $edges] && ![llength [lsearch -all -inline -not -regexp $edges {^(left|right)$}]]} {
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach side {left right} {
      set own {}
      foreach chain $chains {
        if {[edge_of_port scan_in\[$chain\]] eq $side} {
          lappend own [list $chain [lindex [location_of_port scan_in\[$chain\]] 1]]
        }
      }
      if {![llength $own]} continue
      set half {}
      foreach flop $flops {
        if {([lindex $flop 1] < $centre) == ($side eq "left")} {
          lappend half $flop
        }
      }
      set per_chain [expr {([llength $half] + [llength $own] - 1) / [llength $own]}]
      if {$per_chain > $limit} {
        error "scan: [llength $half] flops on the $side half need chains of $per_chain, over $limit"
      }
      set half [lsort -integer -index 2 $half]
      foreach entry [lsort -real -index 1 $own] {
        set members [lrange $half 0 [expr {$per_chain - 1}]]
        set half [lrange $half $per_chain end]
        if {[llength $members]} {
          lappend plan [lindex $entry 0] [order_row $members [expr {$side eq "left"}]]
        }
      }
    }
    return $plan
  }

  set count [llength $flops]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$per_chain > $limit} {
    error "scan: $count flops need chains of $per_chain, over $limit"
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set flops [lsort -integer -index 1 $flops]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    if {![llength $members]} continue
    set downward [expr {[lindex [location_of_port scan_in\[$chain\]] 1] > $middle}]
    lappend plan $chain [order_chain $members $downward]
  }
  return $plan
}

# domains: {clock {chain index ...} ...}; not_last: name patterns that may not
# end a chain (a synchronizer's first stage).
proc stitch_scan_chains {domains limit not_last} {
  set by_clock [dict create]
  foreach inst [insts_of_master SDFH*] {
    set clock [clock_source [$inst findITerm CLK]]
    dict lappend by_clock $clock [list $inst {*}[location $inst]]
  }
  set report {}
  dict for {clock flops} $by_clock {
    if {![dict exists $domains $clock]} {
      error "scan: [llength $flops] flops on $clock, which has no chains"
    }
    foreach {chain ordered} [plan_chains [dict get $domains $clock] $flops $limit] {
      set ordered [keep_off_end $ordered $not_last]
      set previous [port_net scan_in\[$chain\]]
      foreach entry $ordered {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      drive_scan_out $chain $previous [lindex $ordered end 0]
      lappend report [format "chain %2d %-8s %4d flops  %s ... %s" $chain $clock [llength $ordered] \
        [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
    }
  }
  remove_idle_ties
  return $report
}

proc location_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc keep_off_end {ordered patterns} {
  set last [lindex $ordered end]
  if {[string_matches [[lindex $last 0] getName] $patterns] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
  }
  return $ordered
}

# The RTL ties scan_out low through a buffer: that buffer now takes the chain.
proc drive_scan_out {chain net last} {
  set out [port_net scan_out\[$chain\]]
  set buffer ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  if {$buffer eq ""} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create [ord::get_db_block] $master scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $out
    lassign [location $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}
