r19: the b0 bank ECO, first attempt
===================================

The b0 physical stage (``make b0-bank``: ``flow/eco_b0_patch.py``,
``flow/eco_b0.tcl``, ``flow/eco_b0_final.tcl``) was run on the signed-off
routed bank of run r14, with ``eco/b0/rtl.patch``. It synthesizes the b0
bank with the project's synthesis, compares it with the routed a0 netlist
register by register, builds the patch of the changed registers' fan-in
cones, and applies it to a copy of the routed database: new cells placed
with every unchanged cell locked, new flops on existing clock leaves and
stitched into the nearest chain, then an incremental global route and a
detailed route of the touched nets.

.. code-block:: text

   eco_b0: 672 cells added (4 registers), 569 removed
   eco_b0: u_cursor/g3_partial\[0\]$_DFF_P_ clocked by clknet_leaf_86_clk_regs
   eco_b0: u_cursor/g3_partial\[0\]$_DFF_P_ stitched ahead of u_cursor/g3_count\[0\]$_DFF_P_
   eco_b0: hold repair stopped: RSZ-3009
   eco_b0: 1847 nets touched, 605 of them with wires destroyed

============================================ ======================== ===============
figure                                       limit                    this attempt
============================================ ======================== ===============
gates and flops added                        150 gates, a few flops   673 cells, 4 of them flops
instances added or moved, of 38,510          at most 2% (770)         673 added, 0 moved
detailed route of the touched nets           no violation             0 at pass 6
============================================ ======================== ===============

``signoff run signoff/wqu_bank_b0.toml`` on the result gave SIGNOFF FAIL:
every check passes (equivalence to the b0 RTL, the frozen table, drc, lvs,
routing, IR at 0.97%, electrical, the bench) except ``slack``, where hold
misses by 1.1 ps at FF on one endpoint (``u_cursor/g2_count_q[0]`` into
``u_cursor/d1_a_step_q[0]``), and ``record``, which has no row for the b0
bank yet. Setup is +3.2 ps at SS (a0: +15.0 ps). The ECO's own goal on the
cells added was first written against the 2% figure (770) and passes
there; it now holds the requirements' 150 gates and 4 flops (154), which
this attempt misses.

The patch is far larger than the change. The RTL change maps to about 128
cells and 4 flops by hand (Aracari-WQU cursor loop, and run r18), but two
syntheses of the bank differ by up to 253 cells in modules that the patch
does not touch, so a comparison of the routed a0 netlist with a fresh b0
synthesis copies much more than the changed logic. The cursor loop's slack
after the ECO was not read out, and the top's b0 sign-off (``wqu_b0``) was
not run. The next attempt limits the comparison to the changed modules'
registers (``u_cursor`` and ``u_result``), takes the hand-mapped cells of the
cursor loop note as the patch, and repairs the one hold miss.
