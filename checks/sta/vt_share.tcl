# SLVT share of the standard cells of every level and of the whole block
source [file dirname [info script]]/session.tcl
set limit $::env(SLVT_LIMIT_PCT)

foreach level $levels {
  input_file NETLIST_$level
}
read_libraries slow
read_design
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "damage: [input_file DAMAGE]"
  source $::env(DAMAGE)
}

# Cell counts by instance group and threshold voltage. Macros and physical
# cells are left out; a cell of any other threshold voltage stops the check.
set masters [macro_masters]
set counts {}
set unknown {}
foreach inst [sta::network_leaf_instances] {
  set cell [[$inst cell] name]
  if {$cell in $masters || [matches_any $cell $physical_cells]} continue
  if {[string match *_ASAP7_75t_SL $cell]} {
    set vt SLVT
  } elseif {[string match *_ASAP7_75t_L $cell]} {
    set vt LVT
  } else {
    lappend unknown "[get_full_name $inst] ($cell)"
    continue
  }
  dict incr counts "[owner $inst] $vt"
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells of neither LVT nor SLVT: [lrange $unknown 0 4]"
}

proc count {group vt} {
  global counts
  if {[dict exists $counts "$group $vt"]} {
    return [dict get $counts "$group $vt"]
  }
  return 0
}

set failures {}
proc share {label slvt total} {
  global limit failures
  if {!$total} {
    lappend failures "$label has no standard cells"
    puts [format "  %-22s %8s %8d %7s" $label - 0 -]
    return
  }
  set percent [expr {100.0 * $slvt / $total}]
  puts [format "  %-22s %8d %8d %6.1f%%" $label $slvt $total $percent]
  if {$percent > $limit} {
    lappend failures [format "%s %.1f%%" $label $percent]
  }
}

set instances [partition_instances]
puts "SLVT share by cell count (limit $limit%)"
puts [format "  %-22s %8s %8s %7s" netlist SLVT cells share]
foreach level {wqu_bank wqu_refill} {
  foreach {instance master} $instances {
    if {$master ne $level} continue
    set slvt [count $instance SLVT]
    share "$level ($instance)" $slvt [expr {$slvt + [count $instance LVT]}]
  }
}
share "wqu (own cells)" [count wqu SLVT] [expr {[count wqu SLVT] + [count wqu LVT]}]

set slvt 0
set total 0
dict for {key number} $counts {
  incr total $number
  if {[lindex $key 1] eq "SLVT"} {
    incr slvt $number
  }
}
share "whole block" $slvt $total

if {[llength $failures]} {
  puts "FAIL: SLVT share over $limit%: [join $failures {, }]"
  exit 1
}
puts "PASS: SLVT share"
