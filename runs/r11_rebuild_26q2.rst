r11: every level rebuilt on OpenROAD 26Q2; partitions signed off again; the top's clock tree evened out
========================================================================================================

The machine was replaced between runs r10 and r11, and its OpenROAD is now
26Q2. No result of run r10 was left, so every level was rebuilt from the
committed files: the partitions from commit ``73628fd`` (``make bank-gds
bank-abstract`` and ``make refill-gds refill-abstract``) and their sign-off
runs from the same files; the top from commit ``b415ff8``. Trials of the top's
clock tree ran on the partitions' globally routed views, in a copy of the
tree, one setting at a time; only the last is in the committed files.

Flow changes and why
--------------------

* ``detailed_route`` in OpenROAD 26Q2 stops on its own layer options
  (``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use
  set_routing_layers command instead.``). The route and ECO stages now set
  the level's layers with ``set_routing_layers`` just before it
  (``detailed_routing_layers`` in the flow's common script); the global
  route's ceiling layer at the top stays a global-route setting only.
* The detailed route's thread count is pinned per level in the flow's
  makefile (bank 10, refill 5, top 8), so that a rebuild repeats the run. The
  two partitions routed side by side on the machine's 15 cores.
* The refill's AXI read inputs keep 30 ps of their hold budget for the top's
  tree (``set_input_delay -min -30``, inside the specification's limit of 0
  ns at most). They run from the top's pins straight into the refill's
  registers. In run r10 they missed hold at the top by 11.9 ps at FF, their
  hold buffers found no row in the refill's halo, and the top's global route
  overflowed along the strip under the refill. Their hold buffers now go
  inside the refill. At the globally routed refill, the fast view's hold
  arc on ``axi_rdata[5]`` is 65.1 ps, against 94.4 ps in run r10's view.

Partitions
----------

=================== ========== ========== =========== ========== ============ ===========
level, routed       setup (ps) hold (ps)  hold bufs   route      utilization  latency
=================== ========== ========== =========== ========== ============ ===========
``wqu_bank``        +12.7      +12.4      4,003       38 min, 10 63.0%        230.8 ps
``wqu_refill``      +44.0      +12.0      1,990       36 min, 5  61.1%        255.4 ps
=================== ========== ========== =========== ========== ============ ===========

(The flow's extracted reports; hold buffers from the tree, global route and
ECO stages; route time and threads of the detailed route; utilization by
``make check-utilization``; latency the mean at SS.) Detailed routing ended
at zero violations for both (bank 10,826, 1,728, 1,240, 37, 0; refill 3,314,
471, 362, 17, 12, 12, 0).

``signoff run signoff/wqu_refill.toml -j 4 --record`` (about 12 minutes) and
the same for ``wqu_bank`` (about 16 minutes)::

    SIGNOFF PASS wqu_refill: 27 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults, record
      setup_slack_ns=0.050305 hold_slack_ns=0.010897 power_mw=28.275
    SIGNOFF PASS wqu_bank: 27 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults, record
      setup_slack_ns=0.012739 hold_slack_ns=0.01237 power_mw=35

The top's clock tree
--------------------

On the same placement, the tree builder of OpenROAD 26Q2 gives a tree that
run r10's did not. It splits the clock into a tree for the 68 clock gates
(``Clock net "clk" for macros has 68 sinks``) and one for the 379 free
registers, and balances the two by its own estimate (``Balancing latency for
clock clk``, 59 delay buffers). Timed afterwards, the top's flops came 391 to
548 ps after the clock port at SS, and repair after the tree inserted 3,555
hold buffers (3,491 endpoints). The cause, read from the paths:

* Where a gate's registers lie both in the band and beside the refill (56
  flops of the fill bus's request slices sit south of the bank row, next to
  the refill's fill pins), the builder kept that subtree's buffers off the
  partitions and put them at a partition's corner, up to 174 um from their
  loads: one leaf wire took 106 ps to its flop.
* Its delay chains between gates were set by its own estimate and were off
  by up to 150 ps once timed.

Tried, each on the same placement, with the flops' arrival at SS and the
hold repair that followed:

======================================== ================= ======================
tree setting                             top flops (ps)    hold endpoints / bufs
======================================== ================= ======================
as committed before (builder's balance)  391 to 548        3,491 / 3,555
``-no_insertion_delay``                  327 to 685        not repaired
``-delay_buffer_derate 0``               as the first      not repaired
``-balance_levels``                      as the first      not repaired
gates evened to 20 ps of the latest      371 to 549        3,945 / not counted
and buffers moved to their loads' centre 407 to 505        3,908 / 3,748
and legalized before the evening         486 to 571        see below
======================================== ================= ======================

The last is committed (``clock_buffer_reach`` 30 um, ``clock_group_tolerance``
and ``clock_leaf_tolerance`` 10 ps in the top's settings): 5,924 of the 5,944
flops lie within 486 to 525 ps, and 20 flops on three leaves of the fill bus
lie at 537 to 571 ps. Most of the hold repair that remains is on scan shift
paths (``SI`` pins, three quarters of the endpoints), from flop to flop
across gates, at -10 to +10 ps against the 10 ps margin.

The top on the routed partitions
--------------------------------

The top from commit ``b415ff8`` on the partitions' routed views of this run
(placement, tree and repair by ``make top-gds``; its earlier stages were not
repeated for the settings changed after them, which they do not read).

* Placed: setup +24.9 ps.
* Tree: 52 buffers moved to their loads' centre; 178 delay buffers at
  gates and 156 at leaves. The top's flops at 506.3 ps mean; every bank pin
  within 1.1 ps of its target (295.4 to 296.8 ps against 296.5 ps), the
  refill's 8.7 ps early (280.3 against 289.0 ps). After repair: setup
  +3.6 ps, hold +10.0 ps with 4,495 hold buffers. The flow's own
  ``test_mode`` paths no longer miss at this stage.
* Global route: after ten iterations 332 overflow (302 on M6), after 15
  iterations 351 (M6 337), in gcells at ``u_bank1``'s north-west corner by
  the channel, where the partition blocks M2 to M6. Each iteration took over a
  minute, so the stage now stops after 15 iterations with that overflow left
  to the detailed router (``global_route_iterations``,
  ``global_route_allow_overflow``). Its first attempt stopped in the
  legalizer (``DPL-0036`` on ``wire13089``, a ``repair_design`` buffer over
  the refill), and the top's legalizer now reaches 100 um.
* On the global route's parasitics, hold at FF fell to -169.8 ps (1,648
  endpoints, 879 in a diagnostic copy of the route) and repair made no
  progress in 20 minutes, so the stage was stopped. The worst path runs from
  ``u_bank1``'s fill request into ``u_fill_bus/g_req[1].u_slice``, whose
  capture clock has 67.7, 79.3 and 78.2 ps on three tree nets and 114.3 ps of
  wire on its last leaf at FF. That leaf serves flops both in the band and
  south of the bank row: 59 of the fill bus's flops and 140 of its other cells
  were placed beside the refill, next to its fill pins, in spite of the soft
  blockage there, and the tree builder put band and south flops on one leaf.
  The setup misses on the same route are of the same kind (scan enable and
  scan-in wires to those flops, -144 ps) and the flow's own ``test_mode``
  paths (-339 ps, a repeater with 447 ps of wire).

Trial: the south of the die blocked hard
-----------------------------------------

In a copy of the tree, the south blockage was made hard, with the tap cells
inside it removed, and the placement and tree stages legalized with the
top's 100 um reach. The AXI ports run straight into the refill, so the top
needs no cell there. Placement put no cell of the top's in the south (+11.6 ps
setup), and the tree came out at +10.6 ps setup and +10.0 ps hold with 4,219
hold buffers, the top's flops at 489.3 ps mean and its leaves at 446.2 to
507.7 ps. But the global route's overflow after 15 iterations rose from 351 to
4,555 (M6 2,078, M3 844, M5 633, M7 592): the cells that had stood beside the
refill crowd the channel between ``u_bank0`` and ``u_bank1`` and its mouth. Its
``repair_design`` buffers over the refill then found no site within 100 um
(``DPL-0036`` on ``wire13271`` and ``wire13279``). The trial is not taken into
the committed files.

Not done
--------

The top was not routed in this run: no detailed route, GDS or sign-off run,
and so no flat timing, clock tree, four-state, Vt share or top scan shift
check either. Blocking the south moves the problem into the channel, so the
next step is in the tree and the fill bus's own placement: keep each clock
leaf on one side of the bank row (split a leaf whose loads lie on both
sides), or fence the fill bus's request slices into the band next to the
channel, and judge it at global route.

Weakness found by reasoning: the bank pins at 296.8 ps plus the banks' own
clock paths (167.4 to 252.2 ps in their views) put the banks' flops at 464 to
549 ps, and the top's leaves reached 495.7 to 570.4 ps after the evening, so
the flat core-domain skew would read about 106 ps, over the 100 ps limit,
unless the late leaves of the fill bus come in. The flat check has not run.

Pictures in ``runs/pictures`` from this run: ``wqu_bank_final.png`` and
``wqu_refill_final.png`` (routed partitions), ``wqu_place.png`` and
``wqu_cts.png`` (the top after placement and after its tree; the picture
shows the floorplan, its cells are not drawn).
