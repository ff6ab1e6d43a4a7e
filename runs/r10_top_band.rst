r10: the top's band made taller and its logic kept in it; global route opened over the partitions
==================================================================================================

The top from commit ``623f56b`` and the tree change of commit ``984e2bc``,
through its clock tree and into global routing, on the second-pass
partitions of run r09. Their routed (``final``), globally routed
and early views were written in this run from the r09 databases, one corner
a session. The top's netlist was synthesized again against the new early
views. Diagnostic global routes were run at placement and after the tree with
congestion allowed and a congestion report every five iterations.

Floorplan
---------

The band between the bank rows was 36 um, set by the GPC pins. Run r09 showed
its horizontal gcells over capacity, so the outline is now 1.5:1 (233.28 x
349.92 um, plan, Floorplan) and the band 62.64 um. The GPC pins may use y 180
to 237. With the stock placement density of 0.70 the placer still packed the
band centre to 45 to 65% and left the columns beside it empty. At 0.40 the
band spread evenly but its logic spilled into the channels. At 0.45, with soft
placement blockages over the two channels between the banks and over the
south of the die, all but 30 of the top's 6,258 flops sit in the band.

================================ ========== ========== ============ ===========
top, placed                      setup (ps) hold (ps)  flops south  flops in
                                                       of the banks channels
================================ ========== ========== ============ ===========
r09, 36 um band, density 0.70    -0.7       not run    not counted  not counted
band 62.6 um, density 0.70       +41.8      -7.5       428          422
density 0.40                     +34.4      -5.2       1,072        600
density 0.45, channel blockages  -1.3       -3.0       991          24
and the south blocked as well    +7.9       +20.7      28           2
================================ ========== ========== ============ ===========

(The flow's placement reports; flops counted by location in ``4_place.odb``.)

Global route
------------

The diagnostic routes kept ending with wires over the banks on M3 and M5,
where the partitions block every layer up to M6, while M7 stayed at 9% use.
The router's resource table gave the cause: with the partitions placed, M7
had 699,070 units of capacity, and 1,978,103 with them removed. The router
takes the top routing layer over a macro whose obstructions reach the layer
below for an unreachable shelf and gives it none. With M8 in the range and
its capacity taken away (``route_ceiling_layer``), M7 got 1,242,088 and the
wires went onto it. Detailed routing keeps to M7.

=========================================== ================ ===========================
diagnostic route of the placed top          overflow         where
=========================================== ================ ===========================
r09, 36 um band, after the tree             354,963          band and over the banks
density 0.40, 5 iterations                  30,432           over the banks, M3 and M5
density 0.45 with channel blockages, 15     12,705           over bank0/1, M3 (23,142)
the same with M8 opened, 10 iterations      372              over the banks and south
=========================================== ================ ===========================

Clock tree
----------

With the fill bus south of the banks the tree clocked the top's flops 554 ps
late on average, past the point where the partitions' pins could follow.
With the band alone they came at 418 ps, but the refill's branch, 110 um from
the hub, could not reach its pin earlier than 244.6 ps against a target of
200.3 ps. The refill's inputs then missed hold, and repair buffered the AXI
read data at the refill's south edge. Those rows lie in the refill's halo,
so the legalizer moved the buffers beside the refill (in an earlier tree of
this run it found no site at all within its default reach, DPL-0036, and
the top's legalizer now reaches 60 um), and their wires ran along the 1 um
strip under the refill: 21,639 overflow there after five iterations.

The tree stage now delays the top's own tree at its root until the latest
branch is on target. One buffer there moved the top's flops to 467.8 ps, and
every partition pin came within 6 ps of its target:

============ ============ ============ =======================
pin          arrival (ps) target (ps)  buffers on its branch
============ ============ ============ =======================
u_bank0/clk  259.6        259.9        7
u_bank1/clk  258.4        259.9        7
u_bank2/clk  259.6        259.9        7
u_bank3/clk  258.3        259.9        7
u_refill/clk 244.4        250.1        4
============ ============ ============ =======================

After repair: setup -35.8 ps, hold +7.2 ps, with 61 hold buffers. The
setup misses are the flow's own paths from ``test_mode`` to the ring
station's registers. The flow leaves ``test_mode`` free, and both sign-off
modes hold it constant, so these paths are not timed at sign-off.

The AXI read data still miss hold into the refill at FF: 11.9 ps on
``axi_rdata[5]`` before repair. Their hold buffers still go beside the refill,
and a diagnostic route after this tree again had 21,664 overflow along the
strip under the refill after five iterations, and 15,992 in all after ten. Two trials of a per-partition
offset on the refill's target did not help and were taken out again: aimed
30 ps later, repair took 126 hold buffers; aimed 40 ps earlier (three root
buffers, top flops at 501.6 ps, bank pins at 291.8 to 293.1 ps), 131 hold
buffers still sat on AXI inputs beside the refill. The cause is open. The
next step is to read the refill view's hold arcs at FF against the refill's
own sign-off of the same inputs.

Not done
--------

The top's global route stage was started on this tree and stopped after
about 20 iterations (1.4 minutes each), since the overflow along
the strip under the refill stays until the AXI hold buffers are solved. The
top has no detailed route, GDS or sign-off run in this run, so the flat
timing, clock tree, four-state and Vt share checks and the top's scan chains
have not run either. The placements measured above were made from the same
netlist with the settings changed one after another; only the last is made
by the committed files.
