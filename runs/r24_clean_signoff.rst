r24: the clean make signoff run
===============================

Run r24 is ``make signoff RUN=r24 SIGNOFF_RECORD=--record`` from a fresh
clone of commit b4bf108, with its build folder an empty folder of its own.
It rebuilt every level of both revisions to GDS, ran ``signoff run`` on the
five configurations, and ran the own checks and the hand-off views. The
clone's ``signoff/pending`` was empty: the two rows of run r23's port slew
item were taken out before the run, on the port-buffer fix that it carried.
Stages ran at 4 threads, detailed routing at 10 (bank), 5 (refill), 8 (top)
and 4 (b0 ECO); sign-off runs at 4 jobs (partitions) and 6 (tops).

Steps and wall times
--------------------

From ``build/signoff/times.txt`` (the run started at 05:42 and its steps ran
as ``make signoff`` orders them):

====================================== ========= ==========================================
step                                   wall time note
====================================== ========= ==========================================
partitions, synthesis to views and GDS 73.4 min  bank and refill side by side
``wqu_refill`` sign-off                13.7 min  beside the top's build
``wqu_bank`` sign-off                  27.0 min  beside the top's build
b0 bank ECO and views                  80.3 min  beside the top's build
``wqu_bank_b0`` sign-off               25.3 min  beside the top's build
top, synthesis to GDS                  189.9 min
b0 top (DEF read on the b0 views, GDS) 0.5 min
``wqu`` sign-off                       5.0 min   ended by the kernel for memory (below)
``wqu_b0`` sign-off                    63.3 min  beside the ``wqu`` run
own checks a0 / b0, hand-off views     11.4 min  side by side
whole run                              338.5 min ``time`` on ``make signoff``
``wqu`` sign-off, again                66.3 min  started by hand at 10:22
====================================== ========= ==========================================

The top's stages: floorplan and grid 2 min, global placement 7.1, placement
3.4, clock tree 7.6, tree repair 5.5, global route 28.2, route top-up and
detailed route 96.9, ECO 31.6, final 5.1, GDS 0.4 min. The detailed route
shared the machine with the b0 bank's ECO route and the partitions'
sign-off and release runs.

Verdicts
--------

``make signoff`` ended with an error, on these verdicts (``wqu``'s from the
run that was started again, which the final listing could not yet read):

.. code-block:: text

   SIGNOFF PASS wqu_refill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wqu_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wqu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL wqu_b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

``record`` reads N/A because each run wrote its figures to
``runs/signoff.csv`` (``--record``); the file is committed from the run's
clone. The partitions' rows did not change; ``wqu`` and ``wqu_b0`` have
rows of run r24 now.

The partitions
--------------

The three partition-level configurations gave run r23's figures to the
digit, and ``record`` passed on the committed rows:

================== ========== ========== ========== ===================
level              setup      hold       power      verdict
================== ========== ========== ========== ===================
``wqu_refill``     +49.7 ps   +11.6 ps   28.26 mW   SIGNOFF PASS
``wqu_bank``       +15.0 ps   +7.7 ps    34.98 mW   SIGNOFF PASS
``wqu_bank_b0``    +15.7 ps   +7.9 ps    35.00 mW   SIGNOFF PASS
================== ========== ========== ========== ===================

Once each had passed, ``signoff run signoff/NAME.toml --release -j 4`` ran
on it beside the top's build (the same command as ``make release``, by
hand, since the run's clone predates that target):

.. code-block:: text

   SIGNOFF PASS wqu_refill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (13.6 min)
   SIGNOFF PASS wqu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (25.4 min)
   SIGNOFF PASS wqu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults            (25.0 min)

The b0 ECO again added 135 cells (4 registers), moved none and removed 83.

The top
-------

================= ========= ========= ========= ========= ==============================
stage             func      hold      r23 func  r23 hold  note
================= ========= ========= ========= ========= ==============================
placement         +52.2     \-5.8     +52.2     \-5.8     1,656 ports buffered
clock tree        +31.0     +10.0     +31.0     +10.0
global route      +11.0     +10.0     +12.7     +10.0     0 overflow, 799,427 um
route top-up      +14.5     +10.0     +12.7     +10.0
detailed route    \-        \-        \-        \-        0 violations at pass 8
final             +25.2     +5.2      +13.2     +5.3      0 router violations
================= ========= ========= ========= ========= ==============================

Slacks are in ps at SS (hold at both corners), func mode, from the flow's
reports. Shift mode read +34.3 / +9.1 ps at the end. The ECO stage swapped
no cell to SLVT (setup met at +25.7 ps on the extracted route), buffered
8 ports (the ``gpc*_req_ready`` outputs, which the top also reads inside) and
repaired 24 slew and 1 capacitance misses with 25 buffers and hold with 3.

Run r23's port item did not come back: ``ring_out_data[6]`` is driven by its
port buffer (``port_buffer_ring_out_data_6``, BUFx4) 1.9 um from its pin,
and the ECO stage's ``port_buffer_reach`` search found no output whose
buffer lay further than 10 um (read with ``openroad`` on ``6_2_route.odb``).

A new slew item came in its place. The flow's final report lists two pins
over 320 ps at SS:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   channel_repeater_fill_wr_data_44_12617/A  320.00  328.05   -8.05 (VIOLATED)
   u_refill/fill_wr_data[44]             320.00  323.47   -3.47 (VIOLATED)

Cause. The net runs from the refill's output pin at (133.8, 61.5) um to its
channel repeater at (115.7, 134.7) um, 91.4 um of Manhattan distance, with
24.0 fF on it (the top's SPEF). Inside the refill the pin is driven by an
INVx1 (the scan flops have only QN), whose view gives 281 ps of transition
at 23 fF and 537 ps at 46 fF. The refill was built to a 3 fF output load,
so its repair never sized that inverter for the channel crossing, and at
the top the driver is inside a hardened block, which the top's repair
cannot resize; the wire down the channel lies under the repair blockage
and the repeaters' exclusive region, so it cannot be split either. Read
from the top's SPEF, the refill's outputs carry up to 24.0 fF
(``fill_wr_data``, median 16.1), 20.9 (``fill_wr_queue``), 15.8
(``fill_req*_ready``) and 32.1 fF (``init_done``) against their 3 fF
budget; the bank's outputs carry up to 15.8 fF (``scan_out``), 14.7
(``cfg_rsp_rdata``) and 14.0 (``rsp0_data``), which their drivers meet.
The 169 refill outputs with a channel repeater lie 41 to 93 um from it,
since the repeaters are spread over the region's height in pin order.

Fix (commit 42be374): the refill's outputs that cross the south channel
(``fill_wr_*``, ``fill_req*_ready``, ``init_done``) take a 35 fF load in
its constraints and port budgets, so that the refill's own repair sizes
their drivers for the top's wire. The bank's budgets stay at 3 fF; that
weakness is listed in the design plan (Budgets). The next clean run takes
the fix.

The fix was tried on the refill alone (run r24b): ``make refill-abstract
refill-gds`` in a scratch clone of commit 42be374, niced beside the top's
sign-off runs, then ``signoff run signoff/wqu_refill.toml --only
sdc,slack,electrical,constrained,exceptions,clocks,corners,parasitics``,
which passed all eight (setup +17.9 ps, hold +12.7 ps; the signoff command
takes the 35 fF entries as a tightening of the ``*`` budget). The refill's
repair sized ``fill_wr_data[44]``'s driver to an INVx2, whose slow view gives
148 ps of transition at 23 fF against the INVx1's 281; ``fill_wr_data[0]``
reads 149 ps. Utilization rose from 62.1% to 62.4% after the tree. The
refill's worst setup path is no longer its own run r24 path: it runs from
``axi_arready`` (600 ps outside) through a hold buffer into
``u_config/u_reads`` (+17.8 ps at the final report, against +52.2 ps in run
r24), a path that the new budget does not touch, so the margin moved with
the new placement and hold repair. That refill has not been built into a
top; the next clean run does that.

Sign-off of the top
-------------------

``signoff run signoff/wqu.toml -j 6 --record`` and the same on
``wqu_b0.toml``, on the final database and the b0 top's DEF read on the b0
bank's view. Both fail ``electrical`` alone, on the two pins above, in func
and shift mode at SS; every other check passes.

========================== ====================== ====================== ======================
check                      run r23                run r24, ``wqu``       run r24, ``wqu_b0``
========================== ====================== ====================== ======================
setup, SS (views)          +13.2 ps               +25.2 ps               +25.2 ps
hold, FF (views)           +5.3 ps                +7.2 ps                +7.2 ps
slew over 0.32 ns          1 pin SS (port)        2 pins SS (refill pin) 2 pins SS (refill pin)
capacitance                pass                   pass                   pass
clock slew, port skew      pass                   pass                   pass
router markers, routing    0, pass                0, pass                0, pass
DRC, LVS                   not ended (``wqu``)    pass, pass             pass, pass
static IR drop, VDD / VSS  1.20% / 1.65%          1.20% / 1.65%          1.20% / 1.65%
power on the workload      173.59 mW (b0)         173.54 mW              173.58 mW
frozen                     26 items (b0)          n/a                    26 of 26
mutants                    pass                   pass                   pass
========================== ====================== ====================== ======================

Setup gained 12 ps over run r23 on the same flow up to the ECO stage: the
global route read 1.7 ps less (+11.0 against +12.7), and the ECO stage's
extracted route 12.5 ps more (+25.7 against +13.2). The runs differ in the
port buffering of commit e4e43bc, which the placement stage runs too (an
output whose buffer lies over 10 um from its pin gets one at the pin); the
placement and the tree read the same slacks in both, and the figures part
from the global route on. How much of the gain that change explains was not
traced.

Own checks
----------

``make signoff``'s own checks on both revisions, on run r24's final
netlists, SPEF and the tops' sign-off runs; all pass:

========================================= ===================== ===================== =====================
check                                     run r23 (a0)          run r24, a0           run r24, b0
========================================= ===================== ===================== =====================
flat setup, func SS / shift SS            +10.2 / +398.8 ps     +18.6 / +384.1 ps     +19.3 / +380.6 ps
flat hold, func FF / shift FF             +5.3 / +5.3 ps        +7.2 / +7.2 ps        +7.2 / +7.2 ps
scan shift                                89 of 89 chains       89 of 89 chains       89 of 89 chains
four-state reset                          22 of 22              22 of 22              22 of 22
clock insertion delay / skew              501.7 / 78.8 ps       500.7 / 77.6 ps       500.7 / 77.6 ps
SLVT share, whole block                   12.9%                 12.9%                 12.8%
partition utilization, bank / refill      62.9 / 62.1%          62.9 / 62.1%          63.1 / 62.1%
top's own IR drop (check-ir-top)          0.38 / 1.01%          0.36 / 1.01%          0.36 / 1.01%
========================================= ===================== ===================== =====================

The own checks judge timing, not slew, so they do not see the refill pin's
item. ``make handoff RUN=r24`` (inside ``make signoff``) built the hand-off
views of all five levels in 9.8 minutes.

Memory
------

The ``wqu`` sign-off run was ended by the kernel for memory 297 s in, after
its ``crossings`` check (exit 137): beside the two top sign-off runs, the
diagnosis of the slew item above read the top's database twice in
``openroad`` and parsed its SPEF, and a scratch build of the refill with
the fix had started. The ``wqu`` run was started again alone from the same
build with the same command (``make signoff-run-wqu SIGNOFF_RECORD=--record``)
at 10:22; the scratch build was given the highest OOM score. ``make
signoff``'s final listing read no verdict for ``wqu``, since the second run
was still going; its verdict is given above. ``make signoff`` still runs the
two top sign-offs side by side at 6 jobs each: with nothing else beside
them they ended in run r24's ``wqu_b0`` run and the second ``wqu`` run, and
the next clean run is to be left alone while they run.

Next
----

* The next clean ``make signoff`` takes the refill's 35 fF budget. The
  refill, and from it the top and the b0 top, are built again; the bank and
  the b0 bank are not changed by it. If it passes at every level, ``make
  release`` follows (the partitions' release runs took 13.6 to 25.4 minutes
  here, and the tops' are expected near their sign-off runs' hour).
* The channel repeaters stand in pin order over the region's height, so
  the refill's outputs run 41 to 93 um to theirs; the fix above gives the
  drivers the load rather than shortening the wires, and ordering the
  repeaters by direction and distance (worked out on this run's database:
  the longest output wire would fall to about 78 um and the longest input
  wire rise to about 82) was left out.
