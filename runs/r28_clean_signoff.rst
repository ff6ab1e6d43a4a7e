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
``wqu_refill`` sign-off, own bench     9.9 min   20:47 to 20:57; again 21:21 to 21:28
top, ECO (strips closed) to GDS        65.7 min  20:25 to 21:31
revision b0's top, GDS                 2.7 min   not signed off
top, ECO a third time                  112 min   22:12 to 00:04, stopped in mend round 2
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

The cause of the two nets' shorts
---------------------------------

A replay of the stage in a scratch folder, run as the stage runs (the same
script, thread counts and saved route) up to the end of its incremental
global route, gave the same swaps, buffers and slacks, and the same two net
names. An earlier replay, stopped at the legalization, had been read as
giving other nets, since neither net has a pin near the markers. The nets and
their global route, from that replay:

=============== ====================================== ======================
net             pins                                   global route
=============== ====================================== ======================
``net18062``    the slew repair's buffer ``wire18063`` up the north channel on
                in the south channel (x = 119.5,       M7 in the gcell column
                y = 91.5 um) to ``place9031`` in the   x = 122.55 to
                band (y = 180.4 um)                    123.12 um to
                                                       y = 296.4 um, down to
                                                       M6 and M5 there
``net18038``    the repair's buffer ``wire18039`` to   the same column on M7
                five response arbiters' AO32 inputs,   to y = 266.2 um, then
                all in the band (y = 217 to 220 um)    west on M6
=============== ====================================== ======================

The gcells are 0.57 um square. The column x = 122.55 to 123.12 um lies
inside ``u_bank3``'s west strip (x = 122.04 to 123.12 um), which the
floorplan closes to routing on M1 to M6. The global router counts the M7
tracks over the strip as capacity, but a turn from M7 to a lower layer in that
column needs a via that no route can place outside the strip: the detailed
router's way down ran through it, and its 34 passes kept the shorts. Both
are detours: ``net18062``'s guides reach 116 um north of its northern pin,
``net18038``'s 46 um. Why the incremental route took them was not traced; it
ends with congestion left (GRT-0115), as the route stage's global route
does.

A second replay, with M7 closed to the global router over the 10 strips along
the partitions' east and west edges (``set_global_routing_region_adjustment``
of 1.0 on M7), routed the same 329 nets. No rerouted net had a guide below
M7 inside a strip (3 nets had in the first replay: ``net18038``,
``net18060`` and ``net18062``), and the two nets' guides stayed south of
y = 241 um. The top's ECO stage now runs that closure first (the top's own
ECO script, which then runs the common one); the partitions' ECO stage is
unchanged. The closure is the global router's alone: nets already routed keep
their M7 wires over the strips, and the detailed router sees every track.

The routed ECO stage again, with M7 closed over the strips
----------------------------------------------------------

The stage ran again from the saved route at commit 01735dc, 20:25 to 21:25
the same day: the same swaps, buffers and slacks, 973 nets on changed cells
and 329 routed again. Its detailed route ended with no marker after 7 passes
(9,365, 771, 434, 30, 11, 11 and 0 violations, 44 minutes, 24.5 GB at
most), so no mend round ran. The final stage read the extracted layout:

=============================== =========================================
figure                          final stage (SS, func)
=============================== =========================================
setup                           \-1,677.1 ps (TNS \-8,892.5 ps)
hold                            +4.9 ps
router markers                  0
worst slew                      4,635.7 ps at ``wire18057/A`` (limit 320)
=============================== =========================================

The slew misses lie on the stage's own nets, and their guides are long
detours. ``bank_fill_wr_data[60]``, whose three pins lie within 20 um of
each other at the band's south-west edge, has guides from x = 1.1 to
231.4 um and down to y = 67 um. The replay without the closure has the same
guides, so the closure did not cause them: there, 131 of the 652 rerouted
nets have a guide box more than 20 um beyond their pins' box. The worst are
the nets from repair_design's BUFx2 repeaters, which the legalizer put in
the south channel (x = 119.5 um, y = 90 to 111 um) halfway along nets from
the refill to the band. Their nets to the band found no room at the
channel's north mouth and were routed down to y = 64 um and around
``u_bank1`` by the core's east edge. The build was stopped after the GDS
and revision b0's top, before their sign-off.

On the extracted route before the stage, 46 pins break the slew limit at SS
(322 to 381 ps). They lie on 46 nets: 30 from the refill's outputs to the
band, 15 from band repeaters to the refill's inputs, and one from a fill bus
inverter along the band to ``u_bank0``. The route stage's guides take the
first two kinds up the south channel on M3 and M5, not across the bank row
on M7.

Replays up to the global route, judged by the rerouted nets whose guide box
reaches more than 20 um beyond their pins' box:

=========================================================== ====== ========
replay                                                      nets   detours
=========================================================== ====== ========
as the stage ran                                            652    131
no layer adjustments                                        652    56
no layer adjustments, M7 closed over the strips             652    52
and a BUFx12f at the refill's pin on each long net          708    57
instead, the long nets routed again across the bank row,    670    24
with the south channel closed below M7; drivers sized up
=========================================================== ====== ========

With a BUFx12f at the refill's pin, the new nets to the band were routed
around ``u_bank1`` instead (up to 158 um beyond their pins' box). The last
replay is what the stage now does (commit b05d0ee, the top's own ECO script):
the incremental route runs without layer adjustments, with M7 closed over
the strips and M2 to M6 closed in the south channel; ahead of repair_design,
each net over the slew limit less repair_design's margin (67 nets) that a
partition drives is routed again, and held from repair_design, and a top
buffer or inverter that drives one is sized up to BUFx12f or INVx11 (38 nets
routed again and 29 drivers sized up). repair_design then found 8 slew and
23 load misses, and inserted 23 buffers. The global route's own estimate of
that replay reads 10 pins over the slew limit, up to 604 ps on a fill slice
flop's net with a hold buffer (``u_fill_bus/g_req[3].u_slice/_143_``) and
555 ps at ``u_bank0/fill_wr_data[60]``; the estimate is not the extracted
route's figure, which the stage's run gives below.

The routed ECO stage a third time
---------------------------------

The stage ran again at commit b05d0ee, from 22:12 the same day. Its repair steps:

============================== ============================================
step                           result
============================== ============================================
Vt swap                        as before: 25 cells to SLVT, +0.1 ps
port buffers                   238, as before
long fill nets                 67 over 304 ps (the limit less 5%): 38
                               driven by the refill routed again, 29
                               drivers sized up
slew and load repair           3 slew and 23 load misses, 23 buffers on 26
                               nets
hold repair                    21 endpoints, 23 hold buffers; +0.3 ps setup
                               and +5.1 ps hold on the routed parasitics
legalization                   285 cells, at most 36.3 um
route of the changed nets      914 nets on changed cells, 348 routed again
============================== ============================================

Its detailed route took 61 minutes (25.6 GB at most): 6,254 violations in
pass 0, 38 after pass 5, 11 after pass 11, and 6 from pass 17 to its end
pass (34). All 6 lie at ``u_bank1``'s north-west corner (x = 121.93 to
122.05 um, y = 177.01 to 177.17 um), the south channel's north mouth, where
the route stage's 7 had been: shorts and spacing on M3 to M6 against the
bank's closed strip and the M3 keep-out beside it, on
``fill_req0_data_59__repeated11391`` (a band repeater's net, also marked by
the route stage), ``net16528`` and ``net16539`` (nets of the global route
stage's BUFx10 and BUFx12f long-wire repeaters at the channel's south end,
y = 67 um, to the band) and ``refill_fill_wr_data[65]`` (one of the
long fill nets routed again). The stage's first mend round routed those 4
nets again from 23:18 and ended at 00:02 with 11 markers, all at the same
corner (x = 121.75 to 122.05 um, y = 176.88 to 177.43 um), on 9 nets: the
same four, two more band repeaters' nets, two more long-wire repeaters'
nets and ``refill_fill_wr_data[163]``. The second mend round, on those 9,
was stopped in its first passes, since the round, the final stage and both
tops' sign-off (about 90 minutes in all) no longer fitted before this record
was due. No ECO database of this stage was saved.

So each of the stage's routes ends with its last markers at that corner,
where the route stage's did too, and the mend rounds make them no fewer.
The corner takes the band repeaters' nets down the channel, the long-wire
repeaters' nets up it from the refill's end, and now the long fill nets
that the stage routes again across the bank row, which enter the band
beside the bank's edge. That needs fewer nets through the mouth from the
route stage's global route on, not a further change to the ECO stage.

The refill's sign-off on its own testbench
-------------------------------------------

A release counts the main bench alone, and the refill's main bench was the
top-level testbench around the partition, which catches 23 of its 30
mutants (14 of 20 in control; run r27). The refill's testbench at its own
ports (``tb/refill``, four seeds), which had run beside it, is now the main
bench, and the top-level testbench no longer runs in the refill's sign-off
(an extra bench can't name an instance inside its top); it still runs in
the top's. On its own it caught 28 of 30 (commit ef554fb). One survivor,
the room bound ``issue_count <= 3'd2`` in ``wqu_refill`` with its constant
lowered to 0, halves the intake's rate. Each run now ends with a burst in
which every bank always offers a line that is not dropped and AR is always
ready: after 8 cycles, the intake must take exactly one request a cycle for
32 cycles, the banks in round-robin order (the design plan, Refill engine).
The burst takes 48 requests, under the 64 IDs. All four seeds fail on that
mutant at the burst's cycle 9, and an intake with fixed priority in place of
the round robin failed the order check on two seeds (a scratch copy of the
RTL). ``make signoff-run-wqu_refill SIGNOFF_RECORD=--record RUN=r28`` on
run r28's refill layout, in the release clone at commit 93a865b:

============================== ============================================
check                          result
============================== ============================================
verdict                        SIGNOFF PASS, 28 checks
mutants                        29 of 30 caught, 19 of 20 in control
                               (survivors: ``u_send.last_bank_q[0]`` stuck
                               at 0, and ``u_send.last_drop_q``'s reset
                               value)
coverage                       99.2% of lines (240 of 242), 99.1% of
                               branches (108 of 109); the two lines and the
                               branch are in ``wqu_refill_counter``
gatesim                        8 of 8 items
power on the workload          29.10 mW on the run ``seed=1`` (28.05 mW on
                               the top-level testbench's workload before)
setup / hold                   +40.6 / +3.5 ps, as before
============================== ============================================

The two survivors change only the order in which the fill bus sender serves
the banks, and lines against dropped completions. Neither the design plan
nor the interface states that order, so no test is written for them. The
record now holds no bench figures for the refill: its testbench prints none
of the top's throughput and latency figures, which the top's record keeps.

Not run
-------

* The top's final database, GDS and sign-off on a route without markers;
  revision b0's top and its sign-off; the own checks on both tops and the
  hand-off views. The GDS and revision b0's top were built once, from the
  second ECO run, whose slew and setup were broken, and were not signed off.
* ``signoff run --release`` on any configuration.

Next
----

* Fewer nets through the south channel's north mouth at ``u_bank1``'s
  north-west corner, judged at global route: the long fill nets across the
  bank row on M7 from the route stage on (the route stage's global route
  takes them up the channel on M3 and M5, and 46 of them miss the slew limit
  once extracted), and M7 closed over the partitions' closed edge strips in
  every global route, as the top's ECO stage now does. The ECO changes then
  belong in ``flow/eco.tcl`` and the route stage's scripts, with a rebuild
  of every level.
* Then the top's ECO, final stage and GDS, revision b0's top, both tops'
  sign-off, the own checks and the hand-off views.
* The top's settings say that each repeater's net drops straight to its pin
  on M7, which the global route does not do; that comment is to be put right
  with the next change to the top's settings, since any change to that file
  reruns the top from its global placement.
