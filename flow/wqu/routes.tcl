# The top's closures to the global router, shared by its global route, route
# and ECO stages (flow/wqu/grt.tcl, route.tcl and eco.tcl source this file
# and then run the common stage script). Each closure is a region
# adjustment, which lives in the session alone: every session that routes
# globally sets them again, before its first global_route, so that the
# incremental routes of the route top-up and of the ECO stage see the
# capacities that the layout was routed with.

# The partitions' outlines in the top, in database units
proc partition_outlines {} {
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::partitions} {
      lappend outlines [$inst getBBox]
    }
  }
  return $outlines
}

proc dbu_box_microns {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
}

# M7 over the strips along the partitions' east and west edges that the
# floorplan closes to routing on M1 to M6 (flow/wqu/floorplan.tcl). The
# global router counts the M7 tracks over such a strip as capacity for a net
# that changes layer there, but no via below M7 can stand in the strip: in
# run r28's routed ECO stage two nets were routed globally up the north
# channel on M7 in the gcell column over u_bank3's west strip, with their
# turns to M6 and M5 in that column, and the detailed router's 34 passes kept
# 6 shorts into the obstruction there. The closure is the global router's
# alone: the detailed router still sees the tracks.
proc close_edge_strips_m7 {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set outlines [partition_outlines]
  set closed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6} continue
    if {[$box getDY] <= [$box getDX]} continue
    foreach outline $outlines {
      if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
          [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
        set_global_routing_region_adjustment \
          [dbu_box_microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -layer M7 -adjustment 1.0
        incr closed
        break
      }
    }
  }
  if {!$closed} {
    error "routes: no closed strip along a partition's east or west edge"
  }
  puts "routes: M7 closed to the global router over $closed strips along the partitions' edges"
  return $closed
}

# Every closure, once a session, before its first global_route
proc close_top_routes {args} {
  if {[info exists ::top_routes_closed]} {
    return
  }
  set ::top_routes_closed 1
  close_edge_strips_m7
}
