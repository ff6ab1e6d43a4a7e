r27: the top's south channel, and the clean make signoff run
============================================================

Run r27 is ``make signoff RUN=r27 SIGNOFF_RECORD=--record`` in a fresh clone
of commit ac497c0 whose build folder started empty. The partitions were built
in that clone by ``make signoff``'s own first step (``make -j2 bank-abstract
refill-abstract bank-gds refill-gds``, 59.9 minutes) from commit 0a1e889,
while the top's trials below ran; their inputs are the same in both commits
(the commits between them change the top's settings, the b0 ECO's script,
``signoff/pending`` and the b0 bank's sign-off table), so ``make signoff``
found them current and went on from the top.

Trials: the south channel
-------------------------

Run r26's trial top ended its global route with 219 overflows at the edges
of the south channel, on the refill's fill nets. The trials start from run
r26's partitions, which the clone rebuilt bit for bit (the refill's LEF and
final timing are equal), and each runs the top's global route without the
stage's repair (``flow/grt.tcl`` up to ``global_route``).

Every net with a repeater in the channel stays in the channel from end to
end: over the banks, M2 to M6 are blocked, so a route on M7 over a bank has
no horizontal layer on which to reach a repeater in the channel. The guides
of the first trial show both ways of failing: ``refill_fill_wr_data[47]``
climbs over ``u_bank1`` on M7 and turns west on M6 at y = 128 um into the
channel, and the net of ``fill_req0_data[36]`` climbs the channel from the
refill and turns east on M6 at the same height to go on over the bank on M7;
both turns sit in gcells with no horizontal capacity.

===================================================== ========== ====================================
trial                                                 overflow   where
===================================================== ========== ====================================
run r26: a repeater on each of the 605 fill nets      219        channel edges, y = 100 to 160 um
repeaters on the refill's 273 outputs alone           109        channel edges, y = 108 to 176 um
the same, M3 0.15 and M5 0.10 (vertical layers)       103        channel edges
no repeaters, the whole channel closed to repair      63         ``u_bank1``'s corner at the channel's
                                                                 mouths (y = 174 to 177 um and 240 to
                                                                 241 um)
no repeaters, M4 0.05                                 100        the mouths
no repeaters, M2 0.1, M4 0.05, M6 0.02                0          (after 5 extra iterations)
===================================================== ========== ====================================

With repeaters on the outputs alone, 520 nets still crossed the line
y = 120 um inside the channel (224 on M3, 185 on M5, 123 on M7, counted from
the guides): the outputs' repeaters and the fill request nets whose refill
pins lie under the channel. Without repeaters, the overflow moved to the
mouths, where the nets from the channel turn east inside ``u_bank1``'s
corner because the band's horizontal layers are full beside them, the
cause that run r16 met with the band's adjustments. The band's cells fill
about 29% of it, and the last trial's adjustments give its horizontal
layers the room. Those settings went into commit ac497c0 (the top's
``settings.tcl``), and the top of this run is built with them.

Without the repeaters, the refill's outputs drive the bank row's 120 um of
M7 themselves. Their budget is 35 fF since run r24b, and the global route
stage's repair buffers the rest in the band or in the strip above the refill.
Before that repair, the trial read 369 ps of transition at
``u_refill/fill_wr_data[153]``: that figure is the one to watch in the run.

Steps and wall times
--------------------

The run was started at 01:36 as ``make signoff``. To fit the session, its
later steps were started by hand in the order that ``make signoff`` gives
them, each as soon as its inputs were written: the top-level make was
stopped at 04:00 while its children (the top's build and the b0 bank's ECO)
ran on, and a driver script then ran the Makefile's own commands. The top's
build was stopped in its routed ECO stage (below).

====================================== ========= ====================================
step                                   wall time note
====================================== ========= ====================================
partitions, synthesis to views and GDS 59.9 min  before the top's trials were settled
``wqu_refill`` sign-off                12.7 min  beside the top's build
``wqu_bank`` sign-off                  22.8 min  beside the top's build
b0 bank ECO and views                  164.2 min detailed route 156.7 min (below)
``wqu_bank_b0`` sign-off               27.4 min  started by hand at 04:21
top, synthesis to the routed ECO       284.5 min stopped at 06:21 in the ECO's second mend
====================================== ========= ====================================

Partitions
----------

Both partitions came out bit for bit as in run r26 (the same LEF, final
timing and figures), and both gave SIGNOFF PASS with every check, the
mutants included, since the tests that run r26 added after its layout now
count:

.. code-block:: text

   SIGNOFF PASS wqu_refill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ====================== ======================
figure                          ``wqu_bank``           ``wqu_refill``
=============================== ====================== ======================
setup, func SS                  +9.0 ps                +40.6 ps
hold, func FF                   +13.6 ps               +3.5 ps
cursor loop at SS, routed       +140.9 ps              \-
power on the workload           34.47 mW               28.05 mW
mutants, all / control          26 of 30 / 20 of 20    29 of 30 / 19 of 20
mutants by the main bench alone 26 of 30 / 20 of 20    23 of 30 / 14 of 20
=============================== ====================== ======================

The refill's draw passes with its extra bench (``tb/refill``). The sign-off
command notes that a release counts the design's own bench alone, where the
refill's draw is 76.7% against 85%, so ``signoff run --release`` on
``wqu_refill`` would fail ``mutants``.

Revision b0's bank
------------------

The ECO applied the hand-mapped cones of ``eco/b0/cones.v`` to this run's
routed bank: 119 cells added (4 registers), 37 removed, none moved or
resized, 309 nets touched and the wires of 147 destroyed. Its proof found
the 6,390 registers, SRAM pins and outputs equal to the b0 netlist. The
``[frozen]`` exceptions that the stage wrote equal those of
``signoff/wqu_bank_b0.toml``, which commit 7bdfca9 took from the same plan.

Its detailed route stopped three times on a pin without an access point
(DRT-1231), each time on a net that the patch had not touched, about 45
minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slots/slot_consumed_q\[1\]\[67\]$_SDFFCE_PN0P_/SE does not have access point
   eco_b0: DRT-1231 on 1 nets, routed again: net2942
   [ERROR DRT-1231] Pin u_rspbuf/store_q\[2\]\[86\]$_DFFE_PP_/D does not have access point
   eco_b0: DRT-1231 on 1 nets, routed again: {u_rspbuf/column_in\[431\]}

Run r26b's trial of the same ECO had met the first of them and gone round
again with no net named, since the error that reaches Tcl carries the
message's number alone; commit 7bdfca9 reads the pin from the router's own
output. Each new attempt started from more markers than the last (1,232,
1,858 and 2,459), and the third ran its 64 passes to the end with 1,212 left,
most of them M2 spacing and shorts between the patch's new nets and their
neighbours around ``u_cursor``. The sign-off run found none of them: its
``routing`` check reads 0 shorts and 0 rule violations on 40,236 nets, and
``drc`` (258 rules) and ``lvs`` pass. Why the router's own markers differ
from the layout that it wrote is not known. The ECO took 164 minutes, against
80 in run r24.

.. code-block:: text

   SIGNOFF PASS wqu_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +8.9 ps, hold +12.1 ps, the cursor loop +141.0 ps at SS (against
+140.9 ps in a0), 119 cells added against 150, mutants 27 of 30 and 20 of
20.

The top
-------

================ ========= ========= =============================================
stage            func      hold      note
================ ========= ========= =============================================
placement        +103.7    \-6.6     1,668 ports buffered, no channel repeaters
clock tree       +23.7     +10.0
global route     \-24.5    +9.8      0 overflow, 861,333 um; 620 repair buffers
                                     on 334 nets, 267 hold buffers
route top-up     +30.6     +10.0
detailed route   \-        \-        5 violations from pass 4 to pass 34
ECO, extracted   +16.9     +5.1      4 cells to SLVT, 212 ports buffered,
                                     9 hold buffers; 45 router markers left
================ ========= ========= =============================================

Slacks are in ps at SS (hold at both corners), func mode, from the flow's
reports. With no mode held, the global route's repair left -51.1 ps on 25
endpoints, all from ``test_mode`` into ``u_station_ring``, which both
sign-off modes hold constant. Its worst func path ran from ``gpc2_req_valid``
through a hold buffer that the hold repair had put at the port
(``HB4xp67``, 97 ps) into ``g_port[2].u_port/head_bank[1]``; the route
top-up's repair took it to +30.6 ps.

The detailed route's five markers were shorts of one net,
``u_fill_bus/g_req[3].u_slice/net11626``, against ``u_bank3``'s obstructions
at x = 122.04 to 122.4 um, y = 321 um. Its guide climbs over the bank on M7
and turns west into the north channel on M6 in the gcell that straddles the
bank's edge, which the global route counted with room once M6's adjustment
was lowered to 0.02. The ECO stage's own route left 45 markers, all shorts
of that net and of five nets of its new buffers (``net17898`` to
``net17947``) into ``u_bank1``'s pins and obstructions at x = 123.12 um,
y = 173.4 to 173.6 um, near the bank's north-west corner. The stage's mend
rounds routed the marked nets again, and the markers rose to 95 after the
first and stood between 114 and 148 in the second; the top's build was
stopped at 06:21 in that round (284.5 minutes after it started), so the top
has no final database, GDS or sign-off in this run.

The five nets are those of buffers that the ECO stage's ``repair_design``
put on the fill request nets (74 slew and 18 capacitance misses, 88 buffers
on 92 nets). Those nets run from the fill slices in the band, and for the
upper banks from the north channel, across the bank row to the refill's
inputs, and without repeaters the global route stage's repair left them
long. Read on the routed database with its own extraction at SS (func), 58
pins broke the 320 ps slew limit before the ECO stage, the worst at the
refill's inputs (``u_refill/fill_req3_data[17]`` 403.2 ps,
``fill_req2_data[47]`` 372.8 ps) and at the band's buffers on the same nets.
The refill's own outputs had repair buffers beside them and met the limit
(``fill_wr_data[153]`` 63 ps, against 369 ps before the global route stage's
repair). So the channel's fix moved the long fill request nets' slew from
the channel's repeaters to the routed ECO stage, whose buffers then turned
into the banks' corners. The next top run needs repeaters for those nets
that keep out of the channel (in the strip above the refill, at each pin),
and a global route that keeps out of the gcells along the banks' edges.


Not run
-------

* The top's final stage, GDS and sign-off, revision b0's top and its
  sign-off, the own checks on both revisions and the hand-off views.
* ``signoff run --release`` on any configuration.
