r19: revision b0 made on the routed bank
========================================

Revision b0 (the partial grant, Aracari-WQU interface, Claim) was made by
script on run r14's signed-off bank, ``build/wqu_bank/6_final.odb``, from
commit ``fbaa9cc`` with ``eco/b0/rtl.patch`` as ``make b0-sources`` applies
it. ``make b0-bank b0-bank-abstract`` (``eco/b0_phys.mk``) runs
``flow/eco_b0_patch.py`` and the stages ``flow/eco_b0.tcl`` and
``flow/eco_b0_final.tcl`` at 4 threads, and ``signoff run
signoff/wqu_bank_b0.toml -j 4`` judged the result. The a0 database, its
netlist and its views were only read. Two layouts were made and signed off:
the second carries the fixes that the first one's sign-off called for.

How the patch is found
----------------------

The b0 RTL is synthesized with a0's settings. Registers are matched by name
between the two netlists, and ABC (``fraig`` with two rounds of ``dch``)
proves which nets of the b0 netlist equal nets of the routed a0 bank, over
the register outputs, ports and SRAM outputs that both share. Where a
register's next state, an SRAM input or an output port differs, the script
builds the b0 function from the layout's own nets. It takes the cheapest of
three forms, each proved on a miter of its own (``iprove``) before it is
used:

* the b0 gates, copied down to the first nets that the layout already has;
* the old input through one two-input gate, or behind a multiplexer, with a
  b0 condition;
* the layout's own cone of the old input, copied with the RTL signals that
  b0 changed put in (the grant becomes ``g2_slots_q``). This form took
  ``d1_published`` from 827 copied cells to 81.

Gates that nothing reads any more are removed. New cells are placed at the
mean of the pins that they meet and legalized with every a0 cell locked. The
four new registers (``g3_partial``) are scan flops on the nearest leaf of
the free clock, each stitched into the chain of the nearest scan flop on its
leaf, just ahead of it.

Synthesis merges registers that b0 makes equal: ``g3_count[5:0]`` went into
``g3_sums[5:0]``, so the a0 registers of that name are kept as copies of the
b0 ones. The first layout chose those by their loads alone and took
``g3_code[0]`` for all six, so every cone that reads the first claim's count
(the slot state, the descriptor addresses, ``r4_staged``) looked changed and
was copied. The second takes the register that the b0 net of the RTL name
``g3_count[k]`` carries.

================================================= ============== ==============
patch (``reports/eco_b0_patch.txt``)              first layout   second layout
================================================= ============== ==============
registers matched by name                         5,498          5,498
matched by a proof of equal next states           1              1
a0 registers kept as copies of a merged one       6, wrongly     6
registers with a new next state                   102            86
SRAM inputs rewired (descriptor addresses)        20             0
new registers                                     4              4
cells added                                       673            533
cells removed                                     569            415
cells moved, resized                              0, 0           0, 0
================================================= ============== ==============

Even the second patch is far above the 128 to 171 cells of the cursor loop
note's count (Aracari-WQU cursor loop, Gates and flops). Timing-driven ABC
maps ``wqu_bank_cursor`` anew, so for the step and flag registers no b0 net
below the change equals an a0 net, and the copied cones reach further down
than the change itself (30 to 45 cells for each bit of ``d1_a_step_q``).

First layout
------------

The first complete stage put the b0 copies of the slot flags on
``u_cursor/_08034_``, an ``INVx1`` behind two HB4 hold buffers, which then
drove 86 loads:

::

    2   6.8  105.7  127.4  426.1 v hold6512/Y (HB4xp67_ASAP7_75t_L)
    2   1.7   41.8  114.8  540.9 v hold2848/Y (HB4xp67_ASAP7_75t_L)
   86  77.1  971.1  390.0  930.9 ^ u_cursor/_08034_/Y (INVx1_ASAP7_75t_L)
                            -164.4   slack (VIOLATED)

So the script takes, of equal nets, one with no hold buffer behind it, gives
a routed net with more than 12 new loads buffers of its own, keeps the hold
buffers in front of every rewired input, and repairs slew, load and setup on
the patch's own cells with every a0 cell and net held (``dont_touch``). The
same attempt also stopped after routing on DPL-0033: ``filler_placement``
fills every gap anew and overlapped the a0 fillers that had been put back, so
the stage now fills anew and gives each filler that stands at an a0 filler's
place and master that filler's name (109,738 of 113,091).

Figures at SS and FF from sign-off (``build/signoff/wqu_bank_b0``), loop
slack from its func-mode SS paths at the D pins of ``d1_c*`` and ``d1_a*``:

=============================================== ============ ============
figure                                          a0, r14      first layout
=============================================== ============ ============
cursor loop setup slack, SS, func               +170.4 ps    +161.4 ps
setup slack, every mode and corner              +15.0 ps     +3.2 ps
hold slack, every mode and corner               +7.7 ps      -1.1 ps
router violations                               0            0
placed cells                                    38,510       38,614
cell area                                       5,322.8 um2  5,337.6 um2
utilization                                     66.24%       66.37%
power on the workload                           35.0 mW      35.0 mW
static IR drop                                  0.97%        0.97%
nets routed again (nets_rerouted)               \-           2,465
=============================================== ============ ============

The loop's worst path still ends at ``d1_a_plenty_q``, now from
``g2_a_q[3]``. The detailed router worked on the whole bank, not only on the
1,847 nets that the patch touched: its first pass left 3,404 violations and
it reached 0 after five passes, in 65.8 minutes of the stage's 68. Stage
times: patch 0.3 min, placement and repair 0.2 min, global route under 0.1
min, detailed route 65.8 min, fill, writing and extraction 1.8 min, with
synthesis (1.3 min) and the patch script (about 3 min) ahead.

``signoff run signoff/wqu_bank_b0.toml -j 4`` on it: SIGNOFF FAIL, 28 checks
passed, slack failed and record gave an error.

::

    FAIL  slack   hold/func/FF: -0.001121 ns (at least 0), u_cursor/g2_count_q[0]$_DFFE_PN_/QN to
                  u_cursor/d1_a_step_q[0]$_DFF_P_/D; 1 of 11467 endpoints miss
    ERROR record  runs/signoff.csv has no row for wqu_bank_b0: run once with --record, and commit it

Equivalence with the b0 netlist (equiv) and with the b0 RTL (rtl) passed,
and so did frozen (569 removed cells and 4 new clock sinks excepted, nothing
else moved), the bench, gate simulation, coverage, mutants (28 of 30, 20 of
20), drc, lvs, electrical and ir. Goals passed against the 770 cells (2% of
the a0 bank) that the configuration held then; it now also holds the
requirements' 150 gates and 4 flops (154), which 673 misses. The record row
was not written, since ``runs/signoff.csv`` is kept with signed-off levels.

Its abstract also moved: the b0 view's obstruction reaches x = 107.315 um,
where a0's ends at 106.92, because the router took two nets
(``u_cursor/g2_sums_q[47]`` and ``[90]``) out past the a0 box on M4 to M6.
The top was routed around the a0 view.

Second layout
-------------

Four fixes went into the scripts:

* The merged registers, as above.
* Hold. The stage's ``repair_timing -hold`` stopped at its second buffer
  (RSZ-3009), since the loads behind the driver were all held. The stage now
  pads each endpoint of a new path that is under the hold margin with a
  BUFx2 in front of its pin, a round at a time, where setup can pay for it.
  An HB4 there took setup from +35.6 to -108.7 ps and an HB1 to -47.5 ps
  (trials on the first layout's placement), so BUFx2 it is. On the second
  placement 13 endpoints took one each, and placement parasitics read
  +37.6 ps setup and +15.0 ps hold.
* Routing is blocked outside the a0 view's box (0.421, 0.421 to 106.92, 108
  um) on M1 to M6 until the detailed route ends.
* The view. Inside that box the b0 shapes now end at 0.463 and 0.481 um
  where a0's end at 0.421, and the top's check of its macros holds the view
  to the one that the top was made with (``lef/wqu_bank``: 10 differences,
  all obstructions). ``flow/eco_b0_abstract.tcl`` gives the b0 view the a0
  box, and stops if a b0 shape lies outside it. The b0 LEF is then the a0
  LEF byte for byte.

=============================================== ============ ============ ============
figure                                          a0, r14      first        second
=============================================== ============ ============ ============
cursor loop setup slack, SS, func               +170.4 ps    +161.4 ps    +161.1 ps
setup slack, every mode and corner              +15.0 ps     +3.2 ps      +15.5 ps
hold slack, every mode and corner               +7.7 ps      -1.1 ps      +7.9 ps
cells added, removed                            \-           673, 569     533, 415
nets touched by the patch                       \-           1,847        1,394
router violations                               0            0            0
detailed route                                  \-           65.8 min     62.1 min
=============================================== ============ ============ ============

The loop's worst path is a0's again, ``g2_bypass_q`` to ``d1_a_plenty_q``,
9.3 ps slower than in run r14. Fill put 110,796 of the 113,091 fillers back
at their a0 place and name.

``signoff run signoff/wqu_bank_b0.toml -j 3`` on the second layout (run
beside the top's check below, 4 workers in all): SIGNOFF FAIL, 28 checks passed, goals failed and record gave the error of
the first run.

::

    FAIL  goals   cells_added: 533 (at most 154)
    ERROR record  runs/signoff.csv has no row for wqu_bank_b0: run once with --record, and commit it

Equiv and rtl, frozen (415 removed cells and 4 new clock sinks excepted),
slack in every mode and corner, electrical, clocks, placement, routing, drc,
lvs, grid, ir, power, the bench, gate simulation, coverage and mutants
passed. The patch is the one miss of the layout itself: it must come down
from 533 cells to the requirements' 154.

``signoff run signoff/wqu_b0.toml --only lock,design,macros -j 1``: SIGNOFF
PARTIAL, with lock, design and macros passing on the b0 views (the first try,
on the view before the last fix, failed macros as above).

What was not run
----------------

The whole b0 top (``signoff/wqu_b0.toml``) was not signed off, since the a0
top does not pass yet, and its GDS with the b0 bank (``make b0-top-gds``)
was not streamed. The detailed router still works on the whole bank, so
nets_rerouted counts more than the patch's nets.
