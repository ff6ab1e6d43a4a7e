# Standard-cell utilization of a partition against the figure in the design plan
set root [file normalize [file dirname [info script]]/../..]
set level $::env(LEVEL)

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no input given in $name"
  }
  set path $::env($name)
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# The level's row of a table in the Floorplan or Sizes section that has a
# utilization limit column; the first percentage in that cell is the figure.
proc planned_utilization {plan level} {
  set file [open $plan]
  set lines [split [read $file] \n]
  close $file
  set section ""
  set columns {}
  set header {}
  set borders 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {[regexp {^[-=~]{3,}$} $next] && [string trim $line] ne "" && ![regexp {^=+[ =]*$} $line]} {
      set section [string trim $line]
      set borders 0
      continue
    }
    if {$section ni {Floorplan Sizes}} continue

    # A simple table: a border, the header, a border, rows, a border
    if {[regexp {^=+( +=+)+ *$} $line]} {
      incr borders
      if {$borders == 1} {
        set columns {}
        foreach span [regexp -all -indices -inline {=+} $line] {
          lappend columns $span
        }
        set header [cells $next $columns]
      }
      if {$borders == 3} {
        set borders 0
      }
      continue
    }
    if {$borders != 2} continue
    set row [cells $line $columns]
    set column [lsearch -regexp $header {(?i)utili[sz]ation limit}]
    if {$column < 0 || [string trim [lindex $row 0] "` "] ne $level} continue
    if {[regexp {(\d+(?:\.\d+)?)\s*%} [lindex $row $column] -> percent]} {
      return [list $percent "$section, [lindex $header $column]"]
    }
  }
  return {}
}

proc cells {line columns} {
  set values {}
  set count [llength $columns]
  for {set column 0} {$column < $count} {incr column} {
    set start [lindex $columns $column 0]
    if {$column == $count - 1} {
      set end end
    } else {
      set end [expr {[lindex $columns [expr {$column + 1}] 0] - 1}]
    }
    lappend values [string trim [string range $line $start $end]]
  }
  return $values
}

# Cells over the core less the macros and their halos, as the flow's placement
# report counts them. Filler and decap cells (LEF class CORE SPACER) are left
# out, because they take whatever room the other cells leave.
proc utilization {halo_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set halo [ord::microns_to_dbu $halo_um]
  set cells 0.0
  set count 0
  set kept_out 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $area}]
      incr count
      continue
    }
    incr macros
    set box [$inst getBBox]
    set dx [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
    set dy [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
    set kept_out [expr {$kept_out + [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
  }
  set free [expr {$core_area - $kept_out}]
  if {$count == 0 || $free <= 0} {
    fail "no standard cells or no free core area in the database"
  }
  puts [format "%s: core %.0f um2, %d macros with halos %.0f um2, %d cells %.0f um2" \
    [$block getName] $core_area $macros $kept_out $count $cells]
  return [expr {100.0 * $cells / $free}]
}

set reader [interp create]
$reader eval [list source $root/flow/$level/settings.tcl]
set macro_halo [$reader eval {set macro_halo}]
interp delete $reader

read_db [input_file ODB]
if {[[ord::get_db_block] getName] ne $level} {
  fail "[input_file ODB] holds [[ord::get_db_block] getName], not $level"
}
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "damage: [input_file DAMAGE]"
  source $::env(DAMAGE)
}
set figure [utilization $macro_halo]
puts [format "%s utilization %.1f%% of the core outside macros and halos" $level $figure]

set planned [planned_utilization [input_file PLAN] $level]
if {![llength $planned]} {
  fail [format "%s utilization %.1f%%: no limit stated in the design plan" $level $figure]
}
lassign $planned limit source
puts "limit $limit% (design plan, $source)"
if {$figure > $limit} {
  fail [format "%s utilization %.1f%% over the %s%% limit" $level $figure $limit]
}
puts [format "PASS: %s utilization %.1f%% within %s%%" $level $figure $limit]
