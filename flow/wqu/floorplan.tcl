# Refill at the south, where the AXI pins are. Two rows of banks with the
# centre band between them, each bank's interface edge facing the band and
# its lanes toward the centre line. Copies are mirrored by orientation: the
# bank master has its interface on the north edge with the lanes to the east.
# Eight rows under the refill take the AXI ports' buffers: at 2.16 um its
# halo reached the core's edge, and those ports met its pins unbuffered
# (run r17).
place_macro -macro_name u_refill -location {59.94 5.4} -orientation R0
place_macro -macro_name u_bank0 -location {2.16 69.12} -orientation R0
place_macro -macro_name u_bank1 -location {122.04 69.12} -orientation MY
place_macro -macro_name u_bank2 -location {2.16 239.76} -orientation MX
place_macro -macro_name u_bank3 -location {122.04 239.76} -orientation R180

# The partitions' abstracts leave strips of their outline open on M1 to M6:
# about 1.08 um along the side away from their pins' origin and 0.42 um on
# two others. The router used the strip along u_bank1's channel side, and
# left an M2 spacing violation to the bank's obstruction at its edge (run
# r16). Each open strip is closed to the top's routing here.
set block [ord::get_db_block]
set closed 0
foreach inst [macro_insts] {
  set master [$inst getMaster]
  if {[$master getName] ni $partitions} continue
  set place [$inst getBBox]
  set orient [$inst getOrient]
  foreach level {1 2 3 4 5 6} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    set cover {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} continue
      if {![llength $cover]} {
        set cover [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $cover x0 y0 x1 y1
        set cover [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    if {![llength $cover]} continue
    lassign $cover x0 y0 x1 y1
    set width [$master getWidth]
    set height [$master getHeight]
    foreach strip [list [list 0 0 $x0 $height] [list $x1 0 $width $height] \
                        [list $x0 0 $x1 $y0] [list $x0 $y1 $x1 $height]] {
      lassign $strip sx0 sy0 sx1 sy1
      if {$sx1 <= $sx0 || $sy1 <= $sy0} continue
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $sx1}] [expr {$width - $sx0}]] sx0 sx1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1
      }
      odb::dbObstruction_create $block $layer [expr {[$place xMin] + $sx0}] [expr {[$place yMin] + $sy0}] \
        [expr {[$place xMin] + $sx1}] [expr {[$place yMin] + $sy1}]
      incr closed
    }
  }
}
puts "floorplan: $closed open strips of the partitions' outlines closed to routing"

# The top's vertical M3 tracks stop short of the partitions' east and west
# edges. A net from the refill climbed the south channel on the last M3 track
# before u_bank1's closed strip, and its M2 via pad landed 13 nm from the
# strip, an M2 spacing marker that two reroutes moved along the edge without
# removing (run r21). With the three M3 tracks beside each such edge closed,
# a via pad on the nearest open track lies about 0.08 um from the strip, past
# every M2 spacing of the kit's rules. The partitions' signal pins on those
# edges are M4, which the keep-out leaves open.
set keepout [ord::microns_to_dbu 0.108]
set m3 [[ord::get_db_tech] findLayer M3]
set kept 0
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  set box [$inst getBBox]
  foreach {x0 x1} [list [expr {[$box xMin] - $keepout}] [$box xMin] [$box xMax] [expr {[$box xMax] + $keepout}]] {
    odb::dbObstruction_create $block $m3 $x0 [$box yMin] $x1 [$box yMax]
    incr kept
  }
}
puts "floorplan: $kept M3 keep-outs beside the partitions' east and west edges"

# The top's logic belongs in the band. The channels between the banks carry
# the wires from the refill and to the north pins: the placer put the lane
# arbiters' muxes up to 65 um down them, and their wires back to the band
# spilled over the banks. South of the banks it put the fill bus and parts of
# the response lanes, and the tree then clocked the top's flops 554 ps late
# on average, against 418 ps with the band alone (run r10). The blockages
# are soft: the repair stages may still put buffers there.
create_blockage -region {110.16 69.12 122.04 177.12} -soft
create_blockage -region {110.16 239.76 122.04 347.76} -soft
create_blockage -region {1.08 1.08 232.2 69.12} -soft

proc scan_ports {first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  return $names
}

# GPC ports 0 to 3 west and 4 to 7 east, inside the band's height (between
# the bank rows, 177.12 to 239.76 um), so that every GPC wire enters the band
# straight. Pins beside the banks had only the 2 um strip at the die edge and
# M7 over the banks to reach the band, and global routing did not converge
# there (run r08). The band was 36 um tall until run r09, where its
# horizontal gcells were over capacity; it now takes the height that a 1.5:1
# outline leaves. AXI south under the refill; the clock at the north centre
# over the channel between u_bank2 and u_bank3, with the ring, resets, the
# ring side's scan chain, scan_en and test_mode beside it.
set_io_pin_constraint -region left:180-237 -pin_names [port_names {gpc0_* gpc1_* gpc2_* gpc3_*}]
set_io_pin_constraint -region right:180-237 -pin_names [port_names {gpc4_* gpc5_* gpc6_* gpc7_*}]
set_io_pin_constraint -region bottom:62-170 -pin_names [port_names {axi_*}]
set_io_pin_constraint -region top:114-118 -pin_names [port_names {clk}]
set_io_pin_constraint -region top:40-190 \
  -pin_names [concat [port_names {ring_* ring_clk rst_n ring_rst_n scan_en test_mode}] [scan_ports 68 68]]

# Scan pins where their chains start and end. A partition's scan pins lie on
# its edge at the band (a bank's at 57 to 64 um from its outer side), so each
# bank's chains get pins on the die edge at that corner of the band, and the
# refill's at the east end of the strip above it. From the north edge, the
# upper banks' scan inputs were 110 um away and their hold buffers drove
# those wires over the slew limit (run r16). The top's own chains are rows
# of the band that start and end at the west or east edge (scan.tcl).
set_io_pin_constraint -region left:166-179 -pin_names [concat [scan_ports 0 11] [scan_ports 56 58]]
set_io_pin_constraint -region left:238-252 -pin_names [concat [scan_ports 24 35] [scan_ports 59 61]]
set_io_pin_constraint -region right:166-179 -pin_names [concat [scan_ports 12 23] [scan_ports 62 64]]
set_io_pin_constraint -region right:238-252 -pin_names [concat [scan_ports 36 47] [scan_ports 65 67]]
set_io_pin_constraint -region right:59-68 -pin_names [scan_ports 48 55]

# Two tracks between pins on one layer. At one track, two GPC response pins
# on M6 at the west edge shorted where the router reached them (run r16).
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
