r28: band repeaters on the refill's fill inputs, and the clean make signoff run
===============================================================================

Run r28 is ``make signoff RUN=r28 SIGNOFF_RECORD=--record`` in a fresh clone
whose build folder started empty. The partitions' synthesis, floorplan, grid
and global placement ran from commit f794b66 (``make -j2 bank-gpl
refill-gpl``), and ``make signoff`` went on from commit d2404a4, whose
placement stage carries the band repeaters below; the stages before the
placement have the same inputs in both commits, so ``make signoff`` found
them current. The top's placement failed in that commit (below), and the
top's build was started again by hand as ``make signoff-top-build``, the
Makefile's own step, from commit 3f00261 and then, stopped in its clock tree
stage, from commit fdcd196; their changes reach only the top's placement
(``flow/band_repeaters.tcl``, stamped by the top alone). The later
steps of ``make signoff`` were started by hand in its order, since its top
step had failed once.

The refill's fill inputs
------------------------

Run r27's top left 58 slew misses on the nets from the band to the refill's
332 fill inputs, and the routed ECO stage's buffers on them shorted into
``u_bank1``'s corner. Each of those nets now gets a repeater (``BUFx4``) in
an exclusive strip at the band's south edge, above its pin, from which it
drops to the pin (``flow/band_repeaters.tcl``, sourced by the placement
stage when a level sets ``band_repeaters``).

First attempt (commit d2404a4): each repeater and the net that it drove were
dont_touch. ``repair_design`` then stopped on the first net into a repeater
that it wanted to buffer:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'band_repeater_fill_req3_data_3_11576/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net refill_fill_req_data\[3\]

Second attempt (commit 3f00261, nothing dont_touch): 269 nets got a
repeater and 63 did not, since their drivers, the fill slices' output
inverters, stood over the bank row after global placement; the legalizer
then moved them to either side of the row, and the placement estimate read
up to 356 ps at the refill's pins (``fill_req3_data[52]``, driven by an
``INVx1`` at the band's edge). Such a driver now moves into the band beside
its repeater first (commit fdcd196): all 332 inputs have a repeater, in a
strip from x = 92.4 to 128.8 um and y = 179.3 to 181.4 um, and the worst
placement estimate at those pins is 175 ps (``fill_wr_credit[1]``).

Read on the global route (the route's own estimate, SS), the repeaters'
nets end at 250 ps at most (``fill_req3_data[6]``): the refill's fill inputs
stand within 32 um of its north edge (x = 94.5 to 126.7 um), and the global
route takes many of those nets down the south channel on M3 rather than over
the bank on M7. That net leaves its repeater at 98 ps and reaches its pin
through 28.6 fF of wire.

Trials on this run's tree, the global route alone without the stage's
repair, each in a scratch session (``set_global_routing_region_adjustment``
over the channel between its mouths, x = 110.16 to 122.04 um, y = 72 to
174 um; ``global_route -resistance_aware``):

==================================================== ======== ============== ==================
trial                                                overflow worst fill pin fill pins over 200
==================================================== ======== ============== ==================
as the flow                                          0        335 ps         261
M3 and M5 at 0.9 in the channel                      127      1,197 ps       288
resistance-aware                                     0        335 ps         261
resistance-aware, M3 and M5 at 0.5 in the channel    119      695 ps         199
==================================================== ======== ============== ==================

Before repair the worst fill pins are ``fill_wr_credit[1]`` and ``[2]``,
whose drivers in ``u_fill_bus`` are far from the band's edge; the stage's
repair brought the worst to 250 ps. Closing the channel's vertical layers
sends the nets round over M6, which overflows; the resistance-aware route
gives the same figures as the flow's. The channel's vertical layers stay
open, and the flow's route is not resistance-aware.

Steps and wall times
--------------------

====================================== ========= ====================================
step                                   wall time note
====================================== ========= ====================================
partitions, synthesis to views and GDS 64.2 min  07:48 to 08:52
``wqu_refill`` sign-off                20.1 min  beside the top's build
``wqu_bank`` sign-off                  34.7 min  beside the top's build
b0 bank ECO, to its routed database    214 min   09:01 to 12:35, beside the top's build
``wqu_bank_b0`` sign-off               32.8 min  12:40 to 13:13
top, synthesis to global route         73 min    placement from 09:34 (third attempt)
top, route top-up and detailed route   116 min   10:36 to 12:32, ended by the kernel
the same, again, alone                 186 min   14:04 to 17:09, same day
top, routed ECO stage                  90 min    17:09 to 18:40, stopped
====================================== ========= ====================================

The outer ``make signoff`` was stopped at 11:40, before its step that
builds revision b0's top, since the top's build had been started again
beside it; its children ran on.

Partitions
----------

Both partitions came out as in run r27 (the same sign-off figures, and
``runs/signoff.csv`` unchanged by this run's records):

.. code-block:: text

   SIGNOFF PASS wqu_refill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bank +9.0 / +13.6 ps, refill +40.6 / +3.5 ps (setup at SS, hold at FF).

Revision b0's bank
------------------

The ECO came out as in run r27: 119 cells added (4 registers), 37 removed,
none moved or resized, 307 nets touched and the wires of 147 destroyed, the
same two pins without access point (DRT-1231, each net routed again), and
1,212 router markers at the end of its 64 passes. It took 214 minutes
beside the top's build, against 164 in run r27. Its sign-off run (32.8
minutes, started by hand in ``make signoff``'s order) gave the same
figures as in run r27: setup +8.9 ps, hold +12.1 ps, 119 cells added.

.. code-block:: text

   SIGNOFF PASS wqu_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top
-------

================ ========= ========= =============================================
stage            func      hold      note
================ ========= ========= =============================================
placement        +103.7    \-6.6     1,668 ports buffered, 332 band repeaters,
                                     205 placer buffers removed, 63 drivers
                                     moved into the band
clock tree       +24.9     +10.0
global route     \-16.5    +10.0     0 overflow after 6 extra iterations,
                                     868,078 um; 603 repair buffers on 339 nets,
                                     717 hold buffers
route top-up     +21.5     +10.0
detailed route   \-        \-        78 violations after pass 12; ended by the
                                     kernel in pass 13
detailed route,  \-        \-        7 violations after pass 34 (the end pass)
again alone
routed ECO       +0.3      +5.1      25 cells to SLVT, 62 repair and 23 hold
                                     buffers, 238 port buffers; 6 router
                                     markers; stopped in its first mend round
================ ========= ========= =============================================

Slacks are in ps at SS (hold at both corners), func mode, from the flow's
reports.

The detailed route's violations by pass: 36,427, 14,216, 13,090, 2,205,
718, 396, 216, 163, 145, 142, 90, 78, 78. The 78 markers that pass 12 wrote
lie in the band (49), in the south channel (23), in the north channel (4),
over the bank row and in the strip above the refill (one each); most of
them are end-of-line keep-outs, shorts and spacing on the repeaters' nets
(``fill_req0_data_21__repeated`` alone has 11) and on nets beside them at
the channel's north mouth (x = 121.2 to 121.5 um, y = 177.2 um). So the
repeaters' nets, which the global route sends down the channel, crowd its
mouth.

In pass 13 (the router's first stubborn-tiles pass) the kernel ended the
router for memory (35.0 GB resident), while the b0 bank's ECO route (about
13.5 GB) ran beside it; the router had held
18.7 to 23.0 GB in the passes before. The top therefore has no routed
database, and its ECO stage, GDS and sign-off, revision b0's top and the own
checks did not run.

The top's detailed route, alone
-------------------------------

The top's build was started again later that day as ``make
signoff-top-build RUN=r28`` in the same clone (commit fdcd196), from its
saved global route, with nothing large beside it (a testbench trial's
mutant runs at 4 threads and read-only database scripts): the route stage's
inputs were unchanged, so it began at its own start. The route top-up gave the
same figures (+21.5 ps func, +10.0 ps hold), and the router repeated the
first run's passes to the violation (the same 78 after pass 12). Pass 13,
its first stubborn-tiles pass, peaked at 36.7 GB and left 30; the route then
ran to the top's end pass (34) and ended at 7 markers, 2 h 57 min after
its start:

.. code-block:: text

   36,427 14,216 13,090 2,205 718 396 216 163 145 142 90 78
   78 30 30 30 24 24 14 13 13 8 8 8 8 8 8 7 7 7 7 7 7 7 7

All 7 stand at ``u_bank1``'s north-west corner (x = 121.8 to 122.4 um,
y = 177.0 to 177.4 um), the channel's north mouth: shorts on M2 to M5
between two repeaters' nets (``fill_req0_data_59__repeated``,
``fill_req0_data_19__repeated``) and the long-wire nets that the global
route stage's repair drew from the strip above the refill up the channel to
the band (``net16572``, driven from (128.0, 64.8) um into the band at
(122.5, 182.3) um, and ``u_station_core/net16826``), four of them into the
bank's obstruction.

Routed ECO stage
----------------

============================== ============================================
step                           result
============================== ============================================
Vt swap on the extracted route setup \-21.0 ps on 12 paths, 25 cells to SLVT,
                               then +0.1 ps; hold \-2.6 ps
port buffers                   238 outputs whose port buffer stood more than
                               10 um from its pin (run r27's stage: 212)
slew and load repair           67 slew and 23 load misses, 62 buffers on
                               90 nets
hold repair                    21 endpoints, 23 hold buffers; +0.3 ps setup
                               and +5.1 ps hold on the routed parasitics
legalization                   323 cells, at most 36.3 um
route of the changed nets      973 nets on changed cells, 329 routed again
                               with the route's 7 marked nets; 6 markers
                               after 34 passes
mend round 1                   the two marked nets routed again; stopped in
                               its pass 0
============================== ============================================

The route's 7 markers at the channel's mouth went with their nets. The
stage's own route left 6, all on two nets that the stage's repair made
(``net18038`` and ``net18062``), shorts on M2 to M6 into ``u_bank3``'s
obstruction at its west edge (x = 122.04 to 122.67 um, y = 267.1 and
295.1 um). The first mend round took the whole layout through its pass 0
again (16 minutes, back up to 112 markers), and the build was stopped
there, since the round, a second one, the GDS and both tops' sign-off (about
66 minutes) no longer fitted before the record was due. The stage's
database was not saved, so the top has a routed database
(``6_2_route.odb``) but no ECO, final database or GDS from this run.

A scratch replay of the stage up to its legalization, on the same route and
extracted parasitics, gave the same swaps, buffers and slacks, but its nets
``net18038`` and ``net18062`` are others (net numbers differ between the
two sessions), so the two nets are not yet known. In that replay
``u_bank3`` (x = 122.04 to 230.04 um) has no signal pin on its west edge
between y = 260 and 300 um, and no top cell stands within 1 um of that
edge in the north channel, so those wires ran into the bank's edge without a
pin there to reach.

Not run
-------

* The top's routed ECO stage to its end, its final database, GDS and
  sign-off; revision b0's top and its sign-off; the own checks on both
  revisions and the hand-off views.
* ``signoff run --release`` on any configuration.

Next
----

* The cause of the ECO stage's two nets into ``u_bank3``'s obstruction: the
  nets themselves, read from the stage's own session, and their global route
  guides at the bank's edge.
* The top's ECO stage again from the saved route (about 90 minutes), then
  the GDS, revision b0's top, both tops' sign-off, the own checks and the
  hand-off views.
* The mouth of the south channel: the router needed its stubborn-tiles
  passes and 36.7 GB there. To judge at global route: fewer nets entering
  the channel at ``u_bank1``'s corner (repeaters spread along the band's
  edge, or the repair's long-wire buffers kept out of the channel).
* The top's settings say that each repeater's net drops straight to its pin
  on M7, which the global route does not do; that comment is to be put right
  with the next change to the top's settings, since any change to that file
  reruns the top from its global placement.
