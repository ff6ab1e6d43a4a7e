# The top's ECO stage: flow/eco.tcl, with M7 closed to the global router over
# the strips along the partitions' east and west edges that the floorplan
# closes to routing on M1 to M6 (flow/wqu/floorplan.tcl).
#
# The global router counts the M7 tracks over such a strip as capacity for a
# net that changes layer there, but no via below M7 can stand in the strip.
# Run r28's ECO stage routed two of its nets globally up the north channel on
# M7 in the gcell column over u_bank3's west strip (x 122.55 to 123.12 um),
# with their turns to M6 and M5 in that column: a slew buffer's net from the
# south channel to the band, and a fan-out net of the response arbiters. The
# detailed router's only way down was through the strip, and its 34 passes
# kept 6 shorts into the obstruction there. In a replay of the stage up to
# its global route, 3 rerouted nets had guides below M7 inside a strip; with
# M7 closed over the strips, none had, and the two nets stayed south of the
# band's north edge (their guides up to y = 241 um, against 266 and 296).
# Nets already routed keep their M7 wires over the strips: the closure is the
# global router's alone, and the detailed router still sees the tracks.
#
# The closure applies at the stage's first global_route call, once the
# database is loaded, and holds for every later incremental route in the
# stage.
proc close_strip_m7 {args} {
  if {[info exists ::strips_closed]} {
    return
  }
  set ::strips_closed 0
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set dbu [$block getDbUnitsPerMicron]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      lappend outlines [$inst getBBox]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box getDY] <= [$box getDX]} continue
    foreach outline $outlines {
      if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
          [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
        set_global_routing_region_adjustment \
          [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
          -layer M7 -adjustment 1.0
        incr ::strips_closed
        break
      }
    }
  }
  if {!$::strips_closed} {
    error "eco: no closed strip along a partition's east or west edge"
  }
  puts "eco: M7 closed to the global router over $::strips_closed strips along the partitions' edges"
}
trace add execution global_route enter close_strip_m7
source [file dirname [info script]]/../eco.tcl
