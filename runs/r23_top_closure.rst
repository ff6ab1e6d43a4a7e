r23: every level rebuilt, the top's slew, clock-slew and router items fixed
===========================================================================

Run r23 builds every level again, from commit a152535 (flow) with the
sign-off configurations of commit af904c1, on a machine whose build folder
started empty: the partitions, the top with the flow fixes that run r21's
open items called for, revision b0's bank ECO on the new bank, and the b0
top. It is not the clean ``make signoff`` run: the stages ran by hand,
side by side (below), and the top ran in a scratch clone on the partitions
of the working build. Stages ran at 4 threads, detailed routing at 10
(bank), 5 (refill), 8 (top) and 4 (b0 ECO).

Flow changes for the top
------------------------

========================== ======================================================
open item of run r21       fix (commit a152535)
========================== ======================================================
slew, 3 pins at SS         The HB delay cells serve hold repair alone
                           (``delay_cells_for_hold_only``, flow/corners.tcl): the
                           routed ECO stage's ``repair_design`` had taken an
                           ``HB1xp67`` (``wire18675``) as the repeater of an
                           80 um wire of the fill bus. The resizer fixes its
                           repeater list at its first use in a session, so the
                           cells are barred from the load on and freed only
                           around each ``repair_timing -hold``.
clock-pin slew at TT,      A leaf whose registers lie over 30 um from its driver
4 pins                     is split (``clock_leaf_reach``, flow/common.tcl):
                           its registers are halved across their wider spread
                           and the far half gets a twin of the driver on the
                           driver's input net, after the far-sink move of the
                           tree repair and again before global route.
router marker, M2 spacing  Three M3 tracks (0.108 um) are closed beside every
                           partition's east and west edge (flow/wqu/floorplan.tcl),
                           so that no M3 wire's M2 via pad lands within the
                           spacing of the partitions' closed strips.
========================== ======================================================

What each fix did, read on this run:

* Delay cells. The final top has no HB cell from ``repair_design``: every
  ``HB4xp67`` is a hold buffer (4,962) or a cell that hold repair resized
  (252); run r21 had 20 ``HB1xp67`` repeaters (``wire*``). Counted with
  ``openroad`` on ``6_final.odb`` by instance name and master.
* Clock leaves. The tree repair split 19 leaves; the widest was
  ``clkleaf_clk_2`` at 55.2 um from its driver, the leaf of run r21's four
  clock pins, so that leaf came from the tree and its balancing buffers, not
  from later legalization. Before global route no leaf was wider than
  30 um (0 twins). The widest register leaf of the final top reaches
  29.6 um from its driver.
* Keep-outs. The detailed route went from 32,396 violations to 0 at its
  eighth pass (run r21: 1 marker from pass 9 to 34, beside ``u_bank1``'s
  strip), and the ECO stage's route ended at 0.

Stages
------

================= ========= ========= ========= ========= ==============================
stage             func      hold      r21 func  r21 hold  note
================= ========= ========= ========= ========= ==============================
placement         +52.2     \-5.8     +52.2     \-5.8     the same placement
clock tree        +31.0     +10.0     +32.1     +10.0     22 sinks moved, 19 leaves split,
                                                          4,146 hold buffers
global route      +12.7     +10.0     +3.1      +9.7      0 overflow, 798,651 um;
                                                          1,058 hold buffers
route top-up      +12.7     +10.0     +21.7     +10.0
detailed route    \-        \-        \-        \-        0 violations at pass 8 (r21: 1)
ECO, extracted    +13.2     \-13.1    +32.7     \-8.9     0 Vt swaps, 8 ports buffered,
                                                          22 repair and 10 hold buffers
final             +13.2     +5.3      +32.7     +5.4      0 router violations
================= ========= ========= ========= ========= ==============================

Slacks are in ps at SS (hold at both corners), func mode, from the flow's
reports (``reports/*_timing.txt``); the ECO row's hold includes the flow's
10 ps on partition paths. Shift mode read +45.9 / +10.4 ps at the end. The
route top-up's report also gives -21.6 ps from ``test_mode``, which both
sign-off modes hold constant.

Stage wall times: floorplan and grid 2 min, global placement 6.1, placement
3.7, clock tree 7.4, tree repair 6.8, global route 28.4, route top-up and
detailed route 74, ECO 41.5, final 6, GDS 0.5 min (about 3 h). The global
route and the detailed route shared the machine with the bank's detailed
route, the partitions' sign-off runs and the b0 ECO's route, and took about
twice run r21's time.

The partitions and the b0 bank
------------------------------

Both partitions were built again from the same sources and gave run r14's
sign-off figures to the digit; ``record`` passes on run r14's rows:

.. code-block:: text

   SIGNOFF PASS wqu_refill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

================== ========== ========== ========== ======================
level              setup      hold       power      stages
================== ========== ========== ========== ======================
``wqu_refill``     +49.7 ps   +11.6 ps   28.26 mW   route 30 min (5 thr.)
``wqu_bank``       +15.0 ps   +7.7 ps    34.98 mW   route 37 min (10 thr.)
``wqu_bank_b0``    +15.7 ps   +7.9 ps    35.00 mW   ECO route 72.3 min (4 thr.)
================== ========== ========== ========== ======================

Both partitions, from synthesis to their views, took 55 minutes side by
side. The b0 ECO added 135 cells (4 registers), moved none and removed 83, as in
run r22. Its stage now writes the b0 bank's chain record
(``build/wqu_bank_b0/scan_chains.txt``), traced from each ``scan_in`` port
through the new database: chains 9 and 10 are two flops longer (461), the
new registers' places, with the same first and last flops; the other ten
chains trace to the a0 record's lengths.

A fault of the working build: the first attempt to run the top's early
views in the scratch clone through ``make`` rebuilt the partitions'
synthesis to placement into the same folder while the partitions' own
``make`` was past those stages (the stamps hash the files' paths, and the
clone's differ). The partitions' routed databases come from their own
chain; their synthesis netlists and placed databases were overwritten with
the same content except the source paths in the netlist attributes. The
sign-off figures above show no change. The top's later stages were run in
the clone with every partition file held by ``make -o`` with its absolute
path.

Sign-off of the top
-------------------

``signoff run signoff/wqu.toml -j 6`` and ``signoff run
signoff/wqu_b0.toml -j 7`` on the final database. A first ``wqu`` run at
7 jobs beside the ``wqu_b0`` run and the own checks' flat timing ran the
machine out of memory, and the kernel ended it after its ``equiv`` check; it
was run again alone at 6 jobs (``make signoff`` now runs both at 6, with the
own checks after them). Both runs read the pending list of run r21, whose
clock-slew and routing rows the runs then found stale:

.. code-block:: text

   SIGNOFF FAIL wqu_b0 (not signed off): 26 passed; failed: frozen, routing, clocks, record; open: electrical; not applicable: antenna, rebuilt, faults
           fail pending/slew/*: nothing fails under the pending row wqu_b0:clocks:slew/*: remove the row
           fail pending/rules/*: nothing fails under the pending row wqu_b0:routing:rules/*: remove the row

========================== ====================== ======================
check                      run r21                run r23
========================== ====================== ======================
setup, SS (views)          +32.7 ps               +13.2 ps
hold, FF (views)           +5.4 ps                +5.3 ps
slew over 0.32 ns          3 pins SS              1 pin SS (1.4 ps over)
clock-pin slew at TT       4 pins over 60 ps      pass
router markers             1 (M2 spacing)         0
DRC, LVS                   pass, pass             not ended [1]_
static IR drop             1.20% / 1.65%          1.20% / 1.65%
power on the workload      173.45 mW              not ended [1]_
========================== ====================== ======================

.. [1] The ``wqu`` run's last checks (``drc``, ``lvs``, ``mutants``,
   ``levels``, ``record``) had not ended when this record was written; the
   ``wqu_b0`` run on the same layout passed ``drc`` and ``lvs`` with the b0
   bank's GDS, and ``wqu``'s own lines are still to be read.

Every check of the ``wqu`` run that had ended passed, but for ``electrical``
(open on its row) and ``clocks`` and ``routing``, which failed only on the
stale rows: ``nothing fails under the pending row wqu:clocks:slew/*`` and
``wqu:routing:rules/*``.

The one open item is the output port ``ring_out_data[6]``: 0.3214 ns at SS
against 0.32, on the ring's north pins. Its driver is ``place8376``, a
BUFx2 that the placement stage's repair put 199 um from the pin, beside the
ring's output register in the band; the flow's port buffering took it as
the port's buffer. The resizer judges slew at cell pins, not at an output
port, so the routed ECO stage's ``repair_design`` left the wire, although
the flow's own extraction reads the same 321.4 ps (``reports/final_drv.txt``).
Four other ring outputs are driven from 57 to 196 um away (0.06 to 0.30 ns).
The fix, landed for the next top run (commit e4e43bc): with
``port_buffer_reach`` at 10 um, an output whose buffer lies further from its
pin gets a buffer at the pin, so that the long wire ends on a cell pin that
repair sees; on this database it finds exactly these five ports. The row in
``signoff/pending`` gives the figure and the cause.

With the pending list brought up to date, ``signoff run signoff/wqu_b0.toml
--only frozen,clocks,routing,electrical -j 4`` on the same layout, with the
b0 top's database now the a0 top's DEF read on the b0 bank's view
(flow/eco_b0_top.tcl; the copy of the a0 database was refused as the
frozen start itself):

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 270 s
   OPEN  electrical   11 of 13 items passed, 478 s
   PASS  routing      6 of 6 items passed, 762 s
   PASS  clocks       16 of 16 items passed, 978 s
   SIGNOFF PARTIAL wqu_b0 (not signed off): 3 passed; open: electrical; not run: lock, design, ...

The b0 top's figures equal the a0 top's except the bank's own power
(173.59 mW). No ``wqu_b0`` row exists in ``runs/signoff.csv``, so its
``record`` check errors; rows are written by a complete ``--record`` run.

Own checks
----------

Run on run r23's final netlists and SPEF (``make check-flat-timing
check-clock-tree check-vt-share check-utilization check-scan-shift
check-four-state``, and ``check-ir-top`` after the top's sign-off):

========================================= ===================== =====================
check                                     run r21               run r23
========================================= ===================== =====================
flat setup, func SS / shift SS            +18.6 / +407.4 ps     +10.2 / +398.8 ps
flat hold, func FF / shift FF             +5.4 / +5.4 ps        +5.3 / +5.3 ps
scan shift                                89 of 89 chains       89 of 89 chains
four-state reset                          22 of 22              22 of 22
clock insertion delay / skew              505.6 / 87.8 ps       501.7 / 78.8 ps
SLVT share, whole block                   12.9%                 12.9%
partition utilization, bank / refill      62.9 / 62.1%          62.9 / 62.1%
top's own IR drop (check-ir-top)          0.36 / 1.01%          0.38 / 1.01%
========================================= ===================== =====================

Flat setup's worst path runs from ``u_reset/core_rst_n`` into
``u_bank1/u_slots/slot_consumed_q[0][60]``, through the bank's own logic,
which the top's sign-off times only through the bank's view; flat hold's
is ``u_fill_bus/g_req[0].u_slice/spare_data[21]`` into ``out_data[21]``,
inside the top, the same path as sign-off's hold.

The same checks on revision b0 (the b0 bank's netlist, parasitics, database
and chain record, and the b0 top's IR run) all pass: flat setup +13.2 ps
(func SS) and +398.8 ps (shift SS), flat hold +5.3 ps (FF), 89 of 89 chains,
22 of 22 controls known after reset, insertion delay 501.7 ps and skew
78.8 ps, SLVT 12.8%, bank utilization 63.1%, and the top's own cells 0.38%
on VDD and 1.01% on VSS.

Next
----

* The next top run takes the port-buffer fix (``port_buffer_reach``) and
  is the clean ``make signoff RUN=rNN`` from an empty build folder. The
  partitions and the b0 bank are unchanged by it; the top's flow changes
  from the ECO stage's port buffering on.
* ``make signoff`` was changed in this session to run the top's build beside
  the partitions' sign-off runs and the b0 bank, both tops' sign-off runs
  side by side at 6 jobs, and the own checks and hand-off views after them;
  this schedule has not yet been run whole. Run r23's steps, side by side by
  hand, took 55 min (partitions), about 3 h (top), 45 to 60 min (each top's
  sign-off) and 10 min (own checks).
* ``make handoff RUN=r23`` built the views of all five levels (a0: bank,
  refill, top; b0: bank, top) in 15 minutes, from the final databases and
  the sign-off runs' parasitics; its own check timed each level's flat
  hand-off SDC against the constraints: of the 60 boundary figures it
  compares, 55 agree to 0.0000 ps and 5 differ by 0.0001 ps.
