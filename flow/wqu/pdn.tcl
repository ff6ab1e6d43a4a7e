# Top grid: rails on M1 and M2, M5 and M6 straps over the top's own logic,
# M7 straps across everything, which reach the partitions' M6 straps, and the
# M8 and M9 mesh with the supply pins on M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_pitch 10.8
set m7_offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
# M8 and M9 carry each partition's whole current from the bumps to the line
# of its M6 pins' midpoints, where the solver draws it. At 1.6 um on a 21.6
# and 10.8 um pitch they held 60% of the drop over the partitions, 4.78% and
# 5.15% in all (run r17). At the deck's widest, 2 um, with 1 um between the
# nets, the same layout reads 1.08% and 1.85% (grid experiments on run r17's
# database). Each bump is a 16 um pad over two or three straps of its net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The same for V8, which otherwise fails the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps.
# The core straps stop at this halo around each partition. At the placement
# halo (2.16 um) they ended on the rail of the rows beside a partition and
# dropped its vias, so that rail was fed only from the channels: the band's
# top row read 30 mV on VSS (run r12). At half of it they cross that rail.
define_pdn_grid -name banks -macro -cells wqu_bank -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# The static IR solver draws a partition's current at the midpoint of each of
# its supply pin shapes. The refill's M6 pins span its width, and their
# midpoints lay 4.5 to 5.5 um from the nearest M7 strap, so each pin carried
# its share along the M6 strap: the worst drop of the die, at the refill's
# own terminals (run r16). Its grid adds a pair of M7 straps centred on its
# centre line, which puts a via of each net beside every midpoint. A macro
# grid with M7 straps of its own takes the core's M7 out of its area, so it
# draws the core's pitch again there, from the refill's origin. The banks'
# midpoints already lie within about 1 um of a strap of each net.
set refill [[ord::get_db_block] findInst u_refill]
set refill_x [ord::dbu_to_microns [lindex [$refill getLocation] 0]]
set refill_width [ord::dbu_to_microns [[$refill getMaster] getWidth]]
set refill_core_offset [expr {[lindex $core 0] + $m7_offset - $refill_x}]
set refill_core_offset [expr {$refill_core_offset - $m7_pitch * floor($refill_core_offset / $m7_pitch)}]
define_pdn_grid -name refill -macro -cells wqu_refill -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid refill -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $refill_core_offset
add_pdn_stripe -grid refill -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {2 * $refill_width}] \
  -offset [expr {$refill_width / 2 - 0.544}]
# That pair puts the VSS via 0.8 um from each midpoint, along an M6 pin of
# 1.3 ohm/um. A VSS strap on the other side, and a VDD strap to balance it,
# give each midpoint a via of each net on both sides.
add_pdn_stripe -grid refill -layer M7 -width 0.544 -nets {VSS} -pitch [expr {2 * $refill_width}] \
  -offset [expr {$refill_width / 2 - 1.632}]
add_pdn_stripe -grid refill -layer M7 -width 0.544 -nets {VDD} -pitch [expr {2 * $refill_width}] \
  -offset [expr {$refill_width / 2 + 1.632}]
add_pdn_connect -grid refill -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid refill -layers {M7 M8}

pdngen
