r22: revision b0 from hand-mapped cones
=======================================

Run r19 made revision b0 on the routed a0 bank from the difference between
two whole-module syntheses, and its patch of 533 cells was far over the
requirements' 150 gates and a few flops. This run makes the same change from
cones that we mapped by hand onto run r14's routed bank
(``build/wqu_bank/6_final.odb``), as the cursor loop note counts them
(Aracari-WQU cursor loop, Gates and flops). It was made from commit
``e3de7d5`` with the files of this record, by ``make b0-bank
b0-bank-abstract`` at 4 threads, and judged by ``signoff run
signoff/wqu_bank_b0.toml -j 4``. The a0 database, netlist and views were
only read. Two layouts were made: the sign-off of the first called for two
fixes.

How the patch is made
---------------------

``eco/b0/cones.v`` holds the new logic as ASAP7 LVT cells, one module for
each a0 instance that changes (``u_cursor`` and ``u_result``). Its ports
name a0 registers rather than nets, since the routed nets carry repair names
(the grant nets are ``net431`` and ``net417``). ``flow/eco_b0_cones.py``
ties each port to the routed database:

=================== ===========================================================
port                what it stands for in the routed bank
=================== ===========================================================
``REG_n``           the register's QN net
``REG``             a net with the register's true value, behind the fewest
                    hold buffers
``REG_d``, input    the net at the register's D pin
``REG_d``, output   the register's D pin, or a new register of that name
``REG_net``         the net at the register's D pin, driven by the cone in
                    place of its a0 driver
``REG_to_WORD``     the a0 pins that read the register through buffers and
                    inverters and reach only registers named with WORD
                    (``_n_to_`` for the pins that read it inverted)
=================== ===========================================================

So the step select takes the cut sums at the 32 pins where it read
``g2_sums_q`` (``g2_sums_q_to_step``), the grant nets get new drivers
(``g3_grant_net``), and B4's status and refusal terms read the grant with
the partial flag folded in (``g3_grant_to_status``,
``g3_grant_n_to_refusals``). Gates that nothing reads any more are removed.
The new registers take the b0 netlist's names, because sign-off pairs
registers by name.

Before the plan is written, the script proves the patched bank equal to the
synthesized b0 netlist: ABC (``fraig`` with ``dch``) over the registers that
both share, then ``iprove`` on a miter of its own for each pair that fraig
leaves apart. Every register, SRAM pin and output port is compared, 6,226
in all, and none differs. ``make b0-cones-check-bad`` runs the proof on
``tests/cases/eco_b0_cones_partial_wrong_fits.v``, where claim 2's partial
flag reads claim 1's fit, and the proof fails there on
``g3_partial[2]`` as it must. The proof takes 75 s, against 3 min for run
r19's patch search. ``B0_BANK_PATCH_FROM = synthesis`` still runs run r19's
``flow/eco_b0_patch.py``.

The rest of the stage is run r19's ``flow/eco_b0.tcl``: a0 cells locked
while the new ones are legalized near their loads, the new registers on the
nearest leaf of the free clock and in the chain of the nearest scan flop,
repair of the new cells only, a BUFx2 in front of each endpoint of a new path
under 15 ps of hold, routing kept inside the a0 view's box, and fill that
puts the a0 fillers back under their names. With ``ECO_TRIAL`` set the
stage now stops before routing and prints the placed timing, which gave the
first layout's figures in 3 minutes.

The patch
---------

========================================== ============== ============== ==============
figure (``reports/eco_b0_route.txt``)      r19, second    r22, first     r22, second
========================================== ============== ============== ==============
logic cells of the patch                   516            119            123
new registers (``g3_partial``)             4              4              4
hold buffers of the stage                  13             9              8
cells added (``cells_added``)              533            132            135
cells removed                              415            83             83
cells moved, resized                       0, 0           0, 0           0, 0
a0 pins rewired                            \-             100            100
nets touched, wires destroyed              1,394, 446     384, 165       391, 169
detailed route                             62.1 min       55.0 min       54.5 min
========================================== ============== ============== ==============

The 119 logic cells of the first layout are the cursor loop note's cones:
9 for the prefix fits, 48 for the cut sums, 51 for the granted counts and the
partial flags, 7 for B4 and 4 inverters that drive the grant nets from the
QN of ``g2_slots_q``. The removed cells are the grant chain (36), the
``avail_big`` gate, the inverters of the eleven compares that are no longer
read, and the 23 inverters and 11 hold buffers that took ``g2_count_q`` to
``g3_count``. The stage's hold buffers sit on scan paths out of
``g2_exceeds_q``, whose QN nets lost their inverters and so their load.

First layout
------------

Sign-off failed on a name. The script named each new net after its wire in
``cones.v`` and each new cell after its instance, so ``cut_0`` was both a
cell and a net, and Yosys refused the layout's netlist:

::

    ERROR equiv  yosys exited with 1: .../layout/final.v:77226: ERROR: Cannot add cell
                 `\u_cursor/eco_b0_cut_0' because a signal with the same name was already created
    FAIL  parasitics  SS: 23 of 39224 loaded nets have no or partial parasitics (unrouted or open?):
                 u_cursor/eco_b0_cut_0, u_cursor/eco_b0_cut_1, ...
    FAIL  slack  hold/func/FF: -0.00044 ns (at least 0), u_cursor/g2_count_q[8]$_DFFE_PN_/QN to
                 u_cursor/g3_partial[1]$_DFF_P_/D; 1 of 11467 endpoints miss

The same error stopped rtl, structure, crossings, frozen, power, ir and
gatesim, so those checks judged nothing, and goals had no ``cells_added``.
New nets are now named ``eco_b0_net_*``, and the script refuses a net that
is named like a cell.

Hold missed on the partial flags. ``g2_count_q`` and ``g2_slots_q`` are
clocked through a clock gate about 45 ps at FF ahead of the free leaf that
clocks ``g3_partial``, and only an AND3 and an AOI211 lie between them. The
placed timing read more than 15 ps there, so the stage padded nothing, and
the route lost it (FF, extracted, from the flow's report):

============================ ========================== ==========
endpoint                     worst start                hold slack
============================ ========================== ==========
``g3_partial[0]``            ``g2_count_q``             +19.6 ps
``g3_partial[1]``            ``g2_count_q[8]``          \-0.4 ps
``g3_partial[2]``            ``g2_count_q[17]``         +0.4 ps
``g3_partial[3]``            ``g2_count_q[21]``         +4.2 ps
============================ ========================== ==========

Setup at those flags was +720 ps or more, so each flag now passes an
HB4xp67 in ``cones.v`` (about 30 ps at FF), 4 more cells. The first layout
passed setup (+15.7 ps) and drc, lvs, routing and the other checks that
could run.

Second layout
-------------

The second layout carries both fixes: 123 logic cells (the 119 and the four
hold buffers of the partial flags), 4 registers, and 8 BUFx2 from the stage
on the same scan paths, 135 cells in all. It routed clean in 54.5 minutes.
The worst hold path is a0's own again, ``g2_base_q[8]`` to ``g3_base[8]`` at
+7.9 ps (run r14: +7.7 ps), and no partial flag is among the flow's 20 worst
hold endpoints, which end at +13.1 ps. Fill put 112,811 of the 113,645
fillers back at their a0 place and name. The abstract equals a0's LEF, as
``flow/eco_b0_abstract.tcl`` requires.

Timing
------

Figures at SS and FF from sign-off (``build/signoff/wqu_bank_b0``). The loop
slack is the worst func-mode SS setup slack at the D pins of ``d1_c*`` and
``d1_a*``.

=============================================== ============ ============ ============ ============
figure                                          a0, r14      r19, second  r22, first   r22, second
=============================================== ============ ============ ============ ============
cursor loop setup slack, SS, func               +170.4 ps    +161.1 ps    +146.9 ps    +148.3 ps
``d1_a_step_q``, ``d1_c_step_q``, SS            +206.9 ps    \-           +454.1 ps    +456.8 ps
setup slack, every mode and corner              +15.0 ps     +15.5 ps     +15.7 ps     +15.7 ps
hold slack, every mode and corner               +7.7 ps      +7.9 ps      \-0.4 ps     +7.9 ps
=============================================== ============ ============ ============ ============

The loop's worst path is a0's own, ``g2_bypass_q`` through its buffer tree
to ``d1_a_plenty_q``, and none of its cells changed. It reads 22.1 ps less
than in run r14 (run r19: 9.3 ps less), and ``d1_published_q``, fed from the
same tree, went from +136.9 to +117.3 ps. The clocks at both ends arrive as
in run r14 (246.1 and 249.0 ps at SS there, 247.1 and 249.2 ps in the first
layout), so the loss lies in the data path, and nearly all of it at its
start. The patch's AND4 reads the QN net of ``g2_bypass_q`` itself, where
a0's ``avail_big`` gate read the net two buffers down, and the cursor loop
note had asked for the kind term to stay on that gate. The QN net went from
3 loads and 1.9 fF to 4 loads and 4.2 fF, which costs 14.6 ps in the flop
and 4.3 ps in the first buffer (the same path in run r14's database, read
in the same way as the flow's report: 71.9 and 81.7 ps there, 86.5 and
86.0 ps here). The loop keeps 48.3 ps over its 100 ps. Taking the fit from
``u_cursor/net2376`` would give most of it back and was not tried. The step
registers gained from the grant chain's removal: their select is now
``g2_slots_q`` itself.

The flow's report of the loop path (second layout, SS, extracted):

::

    4    4.2   63.6   86.5  354.9 ^ u_cursor/g2_bypass_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   26   24.5  160.4   86.0  440.9 ^ u_cursor/place2378/Y (BUFx2_ASAP7_75t_L)
   20   19.4  124.0  109.2  550.1 ^ u_cursor/place2377/Y (BUFx2_ASAP7_75t_L)
   31   30.4  173.2  114.4  664.5 ^ u_cursor/_05149_/Y (OA31x2_ASAP7_75t_SL)
   29   30.3  162.1   96.5  761.0 v u_cursor/_05150_/Y (INVx2_ASAP7_75t_SL)
    1    4.7   76.9   40.3 1157.2 v u_cursor/_10041_/Y (AOI211x1_ASAP7_75t_SL)
                               148.3   slack (MET)

Sign-off
--------

``signoff run signoff/wqu_bank_b0.toml -j 4`` on the second layout: SIGNOFF
FAIL, 29 checks passed and record gave its error, as the configuration has no
row yet.

::

    PASS  frozen       7 of 7 items passed, 79 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 833 s
    PASS  rtl          6 of 6 items passed, 1017 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wqu_bank_b0: run once with --record, and commit it

Equiv (the layout against the b0 netlist) and rtl (against the b0 RTL)
passed, and so did frozen, with the 83 removed cells and the 4 new clock
sinks excepted (``[frozen]`` of ``signoff/wqu_bank_b0.toml``, copied from
the stage's ``reports/eco_b0_frozen.toml``). Slack passed in both modes at
every corner, and electrical, clocks, placement, routing, drc, lvs, grid,
ir, power, the bench, gate simulation, coverage and mutants passed too.

=============================== ========== ===================
figure                          value      bound
=============================== ========== ===================
``cells_added``                 135        at most 154
``cells_moved``                 0          at most 0
``eco_cells``                   135        at most 770
``cells_removed``               83         \-
``nets_rerouted``               937        \-
setup slack, func, SS           +15.7 ps   at least 0
hold slack, func and shift, FF  +7.9 ps    at least 0
static IR drop                  0.97%      at most 1%
power on the workload           35.0 mW    recorded
=============================== ========== ===================

``signoff run signoff/wqu_bank_b0.toml -j 4 --record`` then gave SIGNOFF PASS
(29 passed, record not applicable since it wrote 16 figures into
``runs/signoff.csv``):

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wqu_bank_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stage times
-----------

Second layout, from the make log and the stage's report:

===================================================== ==========
step                                                  time
===================================================== ==========
synthesis of b0                                       not rerun
connectivity of the routed a0 bank                    under 0.1 min
cones, proof and plan (``flow/eco_b0_cones.py``)      1.3 min
patch, placement and repair                           0.6 min
global route                                          under 0.1 min
detailed route                                        54.5 min
fill, write and extraction                            1.4 min
GDS and the three views                               1.8 min
``make b0-bank b0-bank-abstract``, in all             59 min
``signoff run -j 4``                                  25.5 min
===================================================== ==========

The first layout took the same, with 55.0 minutes of detailed route, and a
placed trial (``ECO_TRIAL``) took 3 minutes.

What failed or was not checked
------------------------------

* The row of ``runs/signoff.csv`` that the ``--record`` run wrote is not
  committed yet, so a plain run reads it only from the working tree.
* The b0 top (``signoff/wqu_b0.toml``) was not signed off and
  ``make b0-top-gds`` was not run, since the a0 top does not pass yet. Flat
  timing reads a block 4 to 6 ps worse at the top. The new paths keep at
  least +13.1 ps of hold at FF, but the bank's worst, a0's own
  ``g3_base[8]`` at +7.9 ps, is as close as in run r14.
* The stage judges hold on placement parasitics, which read the partial
  flags more than 15 ps better than the route. The fix is in ``cones.v``,
  not in the stage, so another patch can meet the same miss.
* The loop lost 22.1 ps and ``d1_published_q`` 19.6 ps against run r14,
  about 19 ps of it on the QN net of ``g2_bypass_q``, which the AND4 now
  loads. A port for "the net that the removed a0 gate read" would let
  ``cones.v`` take the buffered net, and was not written.
* The detailed router still works on the whole bank: sign-off counts 937
  nets rerouted, against the 391 that the patch touched.
* The cones use HB4xp67, which the flow keeps out of synthesis (``*xp*``),
  as a0's own hold repair does.
