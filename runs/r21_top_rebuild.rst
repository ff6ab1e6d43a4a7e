r21: the top rebuilt with the grid, port and hold fixes
=======================================================

Run r21 is the top built again from run r17's synthesis netlist (the RTL and
synthesis settings are unchanged) with the fixes that run r17's sign-off
called for, all in one run because two of them change the floorplan and the
grid. The partitions are run r14's. Commits 85a7cb0 to cd28681 hold the
flow; the stages ran at 4 threads, with 8 for routing.

============================ ===================================================
class                        fix
============================ ===================================================
static IR drop               M8 and M9 2 um wide, a strap of each net every 6 um,
                             and four M7 straps about the refill's centre line
                             (r21d)
electrical, port buffers     the refill 3.24 um higher, eight rows under it, and a
                             BUFx4 at the pin of every port that switches (r21b)
flat hold                    10 ps more hold margin in the flow on every path from
                             a partition, where the views read hold about 10 ps
                             too well (r21b)
routing                      the ECO stage retries a route that stops on a pin
                             without access point, and reroutes the nets that its
                             own route left marked
============================ ===================================================

Stages
------

================= ========= ========= ========= ========= =========================
stage             func      hold      r17 func  r17 hold  note
================= ========= ========= ========= ========= =========================
placement         +52.2     \-5.8     +114.2    \-33.1    1,651 ports buffered
clock tree        +32.1     +10.0     +79.4     +10.0     4,141 hold buffers (3,706)
global route      +3.1      +9.7      +4.2      +9.9      0 overflow, 797,156 um;
                                                          1,080 hold buffers (502)
route top-up      +21.7     +10.0     +12.3     +10.0
ECO, extracted    +32.7     \-8.9     +12.2     \-4.6     0 Vt swaps, 5 hold and 20
                                                          repair buffers
================= ========= ========= ========= ========= =========================

Slacks are in ps at SS (hold at both corners), func mode; the ECO rows' hold
includes the flow's 10 ps on partition paths. The placed slack is lower than
run r17's on the reset path into ``u_bank1/rst_n`` (ideal clocks), which the
tree stage repairs. The detailed route went from 31,431 violations to 1 at
its pass 9 and stayed there to pass 34, on an M2 spacing marker at
``u_bank1``'s west edge, as in run r17.

The ECO stage's route stopped once on a pin without access point
(``DRT-1231`` on ``g_rsp_lanes[2].u_lanes/slot_data[1][156]`` SE, beside a
new cell) and, with that pin's net routed again, went through. It then left
one M2 spacing marker of its own on ``refill_fill_wr_data[248]``, 13 nm from
the closed strip at ``u_bank1``'s west edge (x = 122.04 um). Two rounds of
``flow/eco_mend.tcl``, which reroute the marked nets, moved the marker along
the edge (y = 89.4, then 87.8 and 90.8 um) and did not remove it: the net
climbs the channel on the last M3 track before the strip, and its M2 jog to
its load ends inside the spacing of the strip's edge each time.

Sign-off
--------

``signoff run signoff/wqu.toml -j 9`` on the final database, from the run's
own checkout, with ``--only`` reruns for two faults of that checkout (below):

.. code-block:: text

   SIGNOFF FAIL wqu (not signed off): 23 passed; failed: routing, clocks, levels, record; open: ir, electrical

========================== ====================== ======================
check                      run r17                run r21
========================== ====================== ======================
setup, SS (views)          +12.2 ps               +32.7 ps
hold, FF (views)           +4.6 ps                +5.4 ps
port buffers               408 ports without      pass (0)
slew over 0.32 ns          3 pins SS, 1 TT        3 pins SS
clock-pin slew at TT       pass                   4 pins over 60 ps
                                                  (75.3 ps)
router markers             0                      1 (M2 spacing)
DRC, LVS                   pass, pass             pass, pass
static IR drop             4.78% / 5.15%          see below
========================== ====================== ======================

What fails, and why:

* Slew. The worst two pins lie on one net of the fill bus:
  ``wire18675``, an ``HB1xp67`` delay cell that the global route stage's
  ``repair_design`` chose as a repeater, drives 80 um to the channel
  repeater of ``fill_req3_data[60]`` (0.363 ns at its output, 0.38 ns at the
  repeater's input). The HB cells are freed for hold repair, and
  ``repair_design`` then takes them as buffers too. The next run keeps them
  out of slew repair.
* Clock-pin slew. Four registers of ``g_lane[2].u_arbiter`` hang on
  ``clkleaf_clk_2`` (a BUFx12f at (126.1, 226.5) um), whose 17 sinks spread
  over 73 um of the band, from x = 80.7 to 153.8 um, and the far ones read
  75.3 ps at TT against 60. Run r17's tree had no such leaf.
* Routing: the marker above.
* levels and record are faults of the run's checkout, not of the design:
  the checkout had no sign-off runs of the partitions under
  ``build/signoff``, so ``levels`` found no run that had judged their GDS and
  the power check counted only the top's own cells (5.26 mW against
  173.46 mW in run r17); ``record`` then compared those figures with run
  r17's row.
* ir: the checkout also held the bump feed points of run r17's grid, so
  every source lay on no M9 strap of the new grid (``power.sources ['M9',
  19.28, 19.0] lies on no wire of VDD``).

Both faults of the checkout were put right (the partitions' sign-off runs
linked in, the feed points regenerated from run r21's grid, commit 85a7cb0)
and ``--only gatesim,power,ir,levels`` was run again on the same database:

.. code-block:: text

   PASS  power        4 of 4 items passed, 187 s
           note: each wqu_bank counts with the 34.98 mW of its own run
   pass drop/VDD: 1.196 % (at most 2), 8.37 mV at u_bank2 (55.596, 294.121)
   pass drop/VSS: 1.6524 % (at most 2), 11.6 mV at u_refill (115.757, 37.323)
   PASS  levels       2 of 2 items passed, 0 s

================ ======= ======= ======= ======= ===========================
rail             top     bank    refill  sum     top's own cells
                 (r21)   (r14)   (r14)   worst   (``make check-ir-top``)
================ ======= ======= ======= ======= ===========================
VDD              1.20%   0.85%   0.42%   2.05%   0.36%
VSS              1.65%   0.97%   0.40%   2.39%   1.01%
================ ======= ======= ======= ======= ===========================

The top column is the worst partition terminal (``u_bank2`` on VDD,
``u_refill`` on VSS); the sum adds each partition's own drop to the top's at
its terminals, the worst being ``u_bank2`` on VDD (1.20 + 0.85) and
``u_bank3`` on VSS (1.42 + 0.97), within the 3% per rail. The top's own
worst VSS cell is a port buffer in the rows under the refill (1.01%). Power
on the workload is 173.45 mW. The ``record`` check still compares with run
r17's row of ``runs/signoff.csv``; no complete run in a full checkout has
written run r21's row yet.

The b0 top, ``signoff run signoff/wqu_b0.toml -j 6`` on the same layout with
the b0 bank of run r22 (its GDS streamed again with the b0 bank), gives the
same figures (setup +32.7 ps, hold +5.4 ps, IR 1.196% and 1.652%, DRC and
LVS pass) and the same three failures. ``frozen`` stops with "frozen.start
is the final layout itself", since the b0 top is the a0 database, and
``record`` finds no ``wqu_b0`` row:

.. code-block:: text

   SIGNOFF FAIL wqu_b0 (not signed off): 26 passed; failed: frozen, routing, clocks, electrical, record

Own checks
----------

Run on run r21's final netlists and SPEF:

========================================= ===================== =====================
check                                     run r17               run r21
========================================= ===================== =====================
flat setup, func SS / shift SS            +12.2 / \-            +18.6 / +407.4 ps
flat hold, func FF / shift FF             \-7.2 / \-7.2 ps      +5.4 / +5.4 ps
scan shift                                89 of 89 chains       89 of 89 chains
four-state reset                          22 of 22              22 of 22
clock insertion delay / skew              493.7 / 70.5 ps       505.6 / 87.8 ps
SLVT share, whole block                   13.0%                 12.9%
partition utilization, bank / refill      62.9 / 62.1%          62.9 / 62.1%
top's own IR drop (check-ir-top)          1.58 / 1.67%          0.36 / 1.01%
========================================= ===================== =====================

Flat hold now agrees with sign-off to the path: both read +5.4 ps at FF on
``g_rsp_port[1].u_arbiter/result_data[28]`` into ``g_port[1].u_port``, a
path inside the top. Flat setup reads +18.6 ps against sign-off's +32.7 ps
because its worst path lies inside a bank (``u_cursor/g3_queue[1]`` to the
enable of a clock gate in ``u_slots``, the same in all four), which the top's
sign-off times only through the bank's view and the bank's own sign-off
judges (+15.0 ps, run r14). The top's own paths were not listed apart in
the flat run.

Next
----

The open items need the flow changed and another top run: the HB delay
cells kept out of ``repair_design``, a leaf no wider than the clock slew
allows after the ECO stage's cells land, and an M2 keep-out beside the
closed strips at the partitions' edges, so that no line end lands in the
strip's spacing. Run r21's stages took 1 min (floorplan and grid), 3.7 min
(global placement), 2.4 min (placement), 5.2 min (clock tree), 3.5 min
(tree repair), 13 min (global route), 54 min (route top-up and detailed
route), 35 min (ECO, with the retried route), 50 min (two
mend rounds), 4 min (final) and 1 min (GDS); sign-off took about 38 min at
9 threads.
