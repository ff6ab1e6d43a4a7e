# Refill at the south, where the AXI pins are. Two rows of banks with the
# centre band between them, each bank's interface edge facing the band and
# its lanes toward the centre line. Copies are mirrored by orientation: the
# bank master has its interface on the north edge with the lanes to the east.
place_macro -macro_name u_refill -location {59.94 2.16} -orientation R0
place_macro -macro_name u_bank0 -location {2.16 69.12} -orientation R0
place_macro -macro_name u_bank1 -location {122.04 69.12} -orientation MY
place_macro -macro_name u_bank2 -location {2.16 239.76} -orientation MX
place_macro -macro_name u_bank3 -location {122.04 239.76} -orientation R180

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

# GPC ports 0 to 3 west and 4 to 7 east, inside the band's height (between
# the bank rows, 177.12 to 239.76 um), so that every GPC wire enters the band
# straight. Pins beside the banks had only the 2 um strip at the die edge and
# M7 over the banks to reach the band, and global routing did not converge
# there (run r08). The band was 36 um tall until run r09, where its
# horizontal gcells were over capacity; it now takes the height that a 1.5:1
# outline leaves. AXI south under the refill; the clock at the north centre
# over the channel between u_bank2 and u_bank3, with the ring, resets and
# scan beside it.
set_io_pin_constraint -region left:180-237 -pin_names [port_names {gpc0_* gpc1_* gpc2_* gpc3_*}]
set_io_pin_constraint -region right:180-237 -pin_names [port_names {gpc4_* gpc5_* gpc6_* gpc7_*}]
set_io_pin_constraint -region bottom:62-170 -pin_names [port_names {axi_*}]
set_io_pin_constraint -region top:114-118 -pin_names [port_names {clk}]
set_io_pin_constraint -region top:40-190 -pin_names [port_names {ring_* ring_clk rst_n ring_rst_n scan_* test_mode}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks
