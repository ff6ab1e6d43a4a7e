# Holds a placed database, and the flow settings it was made with, to the
# plan's floorplan and scan targets. Usage:
#   LEVEL=wqu_bank openroad -exit flow/check_floorplan.tcl
# FLOORPLAN_DB names another database than the level's 4_place.odb, and
# FLOORPLAN_DAMAGE a Tcl file that is run on the loaded copy first.
source [file dirname [info script]]/common.tcl
source $root/flow/scan.tcl

# Targets from the design plan
set targets {
  wqu_bank {
    utilization {0.46 0.60}
    max_layer M6 supply_layer M6
    pins {{*} top}
    orient {fakeram_256x64 MY fakeram7_128x64 MY fakeregfile_128x64 MY}
    chains 12
  }
  wqu_refill {
    utilization {0.46 0.60}
    max_layer M6 supply_layer M6
    pins {{axi_*} bottom {fill_* cfg_*} top}
    orient {fakeram7_64x256 MY fakeram7_256x34 R0 fakeregfile_64x64 R0}
    chains 8
  }
  wqu {
    max_layer M7 supply_layer M9
    pins {{gpc0_* gpc1_* gpc2_* gpc3_*} left {gpc4_* gpc5_* gpc6_* gpc7_*} right
          {axi_*} bottom {ring_* clk rst_n ring_rst_n scan_en test_mode} top}
    orient {u_bank0 R0 u_bank1 MY u_bank2 MX u_bank3 R180 u_refill R0}
    chains 13
  }
}
set target [dict get $targets $level]
set failures 0

proc result {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

if {[info exists ::env(FLOORPLAN_DB)]} {
  read_db $::env(FLOORPLAN_DB)
} else {
  read_db $build/4_place.odb
}
if {[info exists ::env(FLOORPLAN_DAMAGE)]} {
  source $::env(FLOORPLAN_DAMAGE)
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# Utilization of the free core
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  set used [report_area]
  result [expr {$used >= $low && $used <= $high}] \
    [format "utilization %.1f%% within %.0f to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
  result [expr {abs($target_utilization - 0.52) < 0.005}] "flow targets 52% utilization"
}

# Macro orientation and keep-outs
set halo [ord::microns_to_dbu $macro_halo]
foreach macro [macro_insts] {
  foreach key [list [$macro getName] [[$macro getMaster] getName]] {
    if {[dict exists $target orient $key]} {
      set want [dict get $target orient $key]
      result [expr {[$macro getOrient] eq $want}] "[$macro getName] is $want"
      break
    }
  }
}
set intruders {}
set macros [macro_insts]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {![llength $intruders]}] "no cell inside a macro halo of $macro_halo um ([llength $intruders] found)"

# Pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
foreach {patterns side} [dict get $target pins] {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string_matches [$bterm getName] $patterns]} continue
    incr count
    if {[side_of $bterm] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {$count > 0 && ![llength $wrong]}] "$count pins $patterns on the $side edge ([llength $wrong] elsewhere)"
}

# Pin spacing: two tracks or more between neighbours on one layer of one
# edge, so that the router can reach each pin from the layer above or below
proc pin_offset {box side} {
  if {$side in {left right}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set rows [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [side_of $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict lappend rows [list $side [$layer getName]] [list [pin_offset $box $side] [$bterm getName]]
    }
  }
}
set close {}
dict for {key pins} $rows {
  set pitch [[[ord::get_db_tech] findLayer [lindex $key 1]] getPitch]
  set pins [lsort -integer -index 0 $pins]
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lassign [lindex $pins [expr {$i - 1}]] was was_name
    lassign [lindex $pins $i] now now_name
    if {$now - $was < 2 * $pitch} {
      lappend close "$was_name/$now_name ([lindex $key 1], [format %.3f [ord::dbu_to_microns [expr {$now - $was}]]] um)"
    }
  }
}
result [expr {![llength $close]}] "pins on one layer two tracks apart or more ([llength $close] pairs closer: [lrange $close 0 4])"

# Layers
set tech [ord::get_db_tech]
set max_number [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set supply_number [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
result [expr {$max_layer eq [dict get $target max_layer]}] "flow routes signals up to $max_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_number} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high]}] "signal pins no higher than [dict get $target max_layer]"
set high 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_number} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "supply grid no higher than [dict get $target supply_layer]"

# Scan chains, traced from the scan_in pins through the buffers and inverters
# that repair adds
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [$bterm getName]
    }
  }
  return $sinks
}
set chains 0
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net]
    set flop [lsearch -inline -not -glob $sinks scan_out*]
    if {$flop eq ""} {
      set end [lsearch -inline -glob $sinks scan_out*]
      break
    }
    incr length
    dict set clocks [clock_source [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    if {$length > 100000} break
  }
  if {!$length} continue
  incr chains
  incr stitched $length
  set name [$bterm getName]
  result [expr {$length <= $scan_chain_limit}] "chain $name has $length flops, at most $scan_chain_limit"
  result [expr {[dict size $clocks] == 1}] "chain $name runs on one clock ([dict keys $clocks])"
  result [expr {$end ne ""}] "chain $name ends at a scan_out pin ($end)"
}
result [expr {$chains == [dict get $target chains]}] "$chains chains, [dict get $target chains] planned"
set scan_flops [llength [insts_of_master SDFH*]]
result [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on chains"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
