r14: SRAM clock pins on the register tree, one tie per constant load
=====================================================================

Both partitions rebuilt from their placement of run r11 (clock tree on), and
the top from its floorplan, on commits ``99e7901``, ``f89492d`` and the
clock buffer change of this record (``flow/cts.tcl``). Stages were run
directly, one level at a time, at the pinned thread counts.

Causes read from runs r12 and r13
---------------------------------

* Flat clock skew (100.7 ps, run r12). The whole of it lay in the refill:
  its return buffer SRAM at 429.4 ps and its issue table's ``rclk`` at
  530.0 ps. The register files clock on ``rclk`` and ``wclk``, and the
  partitions' settings held only pins named ``clk`` off the tree builder's
  macro tree, so both register files (the refill's issue table and each
  bank's cursor SRAM) were on a macro tree of their own, which a chain of
  six delay buffers clocked 100 ps after the refill's other SRAMs. The
  plan puts every SRAM clock pin on the register tree.
* The nearest leaf to an SRAM was measured from the SRAM's origin, not from
  its clock pin, and could be a leaf above a clock gate's subtree: the
  return buffer SRAM's leaf drove 95.5 fF over a wire of 82.7 ps, with
  211.8 ps of slew at the pin (refill alone, routed, SS).
* Top global route of run r13 (second attempt: setup -81.2 ps, hold
  -9.9 ps, 51 pins over the slew limit). The worst pin, 1,118 ps at
  ``u_bank1/cfg_req_addr[9]``, is a tied-low bit that synthesis drove from
  one TIELO through a BUFx2 to all five partitions (82 fF). repair_design
  leaves constant nets alone, so no stage ever buffered it. The worst setup
  paths all started at ``test_mode`` or ``scan_en``, which sign-off holds
  constant in both modes; the flow's reports gave no slack without them.

Changes
-------

* ``flow/wqu_bank/settings.tcl``, ``flow/wqu_refill/settings.tcl``:
  ``macro_clock_names`` is ``clk rclk wclk``.
* ``flow/cts.tcl``: each SRAM clock pin gets a BUFx12f of its own beside the
  pin, whose input taps the ungated tree (any net reached from the root
  through buffers) where the clock arrives 25 ps before the median register,
  the nearest such tap within 15 ps of that time. Distances count from the
  clock pin.
* ``flow/scan.tcl`` and ``flow/gpl.tcl`` (``split_tie_buffers``, the top
  only): a buffer after a tie cell goes, and each constant load gets a tie
  cell of its own (``repair_tie_fanout``).
* ``flow/report.tcl``: each stage's summary adds the worst setup and hold
  slack with ``scan_en`` and ``test_mode`` held as each sign-off mode holds
  them.

Trials on the way
-----------------

Two partition builds came before the one recorded below. Their databases
were not kept; their logs and reports were read.

* SRAM clock pins straight on the nearest leaf within 20 ps of the median
  register (no buffer of their own). Spreads fell (refill 75.5 ps, bank
  60.6 ps, routed, SS), but the SRAM pins (up to 25 fF) slowed their leaves'
  slews: sign-off failed clocks on both partitions (refill: 111.64 ps at TT
  against 60, 19 of 2,208 pins; bank: 63.79 ps, 6 of 5,505 pins). The top
  of this record was placed, and its tree balanced, on these partitions'
  views (see below).
* A buffer per SRAM pin, fed from a leaf at the median: the SRAMs came 45
  to 55 ps after the median register, the hold repair put 270 ps of delay
  cells on a bank SRAM's write data, and the bank's global route missed
  setup by 28.4 ps. Stopped at global route.

Partitions
----------

The clock pins' taps (``5_1_cts.log``): the refill's five SRAM pins tap
``clknet_1_0__leaf_clk_regs`` at 226 ps, 1 to 30 um away, against a median
register of 265.0 ps; a bank's five tap level-4 nets at 241 to 246 ps, 0.1 to
12.7 um away, against 275.1 ps (placement parasitics).

=========================================== ================ ================
figure                                      run r11          run r14
=========================================== ================ ================
refill hold buffers after the tree          1,919            1,049
bank hold buffers after the tree            3,973            3,842
refill routed setup / hold (ps, flow)       +44.0 / +12.0    +52.2 / +11.6
bank routed setup / hold (ps, flow)         +12.7 / +12.4    +15.0 / +7.7
refill clock spread from its pin (ps)       207.8 to 308.5   224.4 to 280.3
bank clock spread from its pin (ps)         206.4 to 290.5   232.3 to 279.3
refill SRAM clock pins (ps)                 207.8 to 308.5   262.8 to 271.1
bank SRAM clock pins (ps)                   206.4 to 260.4   264.1 to 272.4
views' clock tree path, refill (ps)         167.4 to 267.2   173.1 to 236.5
views' clock tree path, bank (ps)           167.4 to 252.2   182.3 to 238.6
refill sign-off, setup / hold (ps)          PASS, +50.3 /    PASS, +49.7 /
                                            +10.9            +11.6
bank sign-off, setup / hold (ps)            PASS, +12.7 /    PASS, +15.0 /
                                            +12.4            +7.7
=========================================== ================ ================

The spreads are the latest rising clock arrival at SS over every register and
SRAM clock pin, counted from the partition's clock pin, read in OpenROAD's
timer on the routed partition with its extracted SPEF, by a short script
that is not in the repository (the flat figures below come from
``make check-clock-tree``). Both sign-off
runs pass every check (``signoff run ... --record``, figures in
``runs/signoff.csv``); power is 28.3 mW for the refill and 35.0 mW for a
bank.

Top
---

The top was rebuilt from its floorplan on the partitions' views of the first
partition trial (SRAM pins on leaves, no buffers), which were the only
routed views when it started: its placement, tree and global route are
balanced and repaired against them. Its eco, fill, extraction, GDS and
sign-off read the final partitions of this record. Their views' clock tree
paths sit 7.6 ps (bank) and 10.5 ps (refill) earlier at their middle than
the trial's, which the top's tree was balanced to, and their abstracts'
obstructions differ by up to 0.18 um at the edges.

The stage summaries now give the slack with ``scan_en`` and ``test_mode``
held as sign-off holds them (func mode below).

======================================== ============== ================ ==============
figure                                   run r12        run r13, second  run r14
======================================== ============== ================ ==============
tie cells before / after placement       6 / 6          6 / 6            6 / 44
placed setup, func mode (ps)             \-             \-               +95.7
after the tree, setup / hold (ps)        +6.8 / +10.0   +17.0 / +10.0    -2.1 / +10.0
after the tree, func mode setup (ps)     \-             \-               +67.2
hold buffers after the tree              3,565          3,920            4,435
far clock sinks moved after the tree     \-             5                21
first global route overflow (M6)         218 (214)      951 (876)        531 (516)
repair_design at global route, buffers   314            428, then 47     357, then 14
global route, setup / hold (ps)          +3.4 / +3.5    -81.2 / -9.9     +0.1 / +1.0
pins over the slew limit at its end      85             51               19
routed, setup / hold (ps, flow)          -73.9 / -1.1   not routed       -83.9 / -4.7
routed, TNS (ps)                         -1,412         not routed       -5,266.6
router markers left                      3              not routed       23
======================================== ============== ================ ==============

Global route was as near met as the flow has reached (+0.1 ps setup and
+1.0 ps hold with no paths from the test controls left among the worst),
so the top was routed. Routed and extracted, it lost 84 ps, as run r12 lost
77: the worst paths run from the response lanes' ``head_offer`` registers
through a port arbiter into ``result_data`` or another lane, behind an
INVx1 driving 20.1 fF (255 ps of slew), a BUFx2 driving 35.7 fF to 30 loads
and an OR4x2 driving 31.5 fF. These are the band's east half, where the
first global route's overflow lay (gcells at x = 125 to 140 um, y = 190 to
235 um): the detailed router's detours there add load that the global
route's estimate did not have. The router's 23 markers are 20 M6 shorts and
3 spacing markers where top wires reach ``u_bank1``'s and ``u_bank3``'s
channel-side pins at x = 123.1 um, against the partitions' M6 straps and
obstructions.

Sign-off and own checks
-----------------------

``signoff run signoff/wqu.toml -j 11 --record`` on the routed top with the
final partitions: SIGNOFF FAIL, 21 checks pass; macros, routing, drc and lvs
fail; ir, slack, clocks and electrical are open.

* macros: the top's layout was made with the first trial's abstracts, and
  both final abstracts differ from them (obstructions on the implant layers,
  M1 and five more).
* routing, lvs and drc: the router's M6 shorts at ``u_bank1``'s and
  ``u_bank3``'s channel-side pins give 9 shorts to VDD or VSS, one VDD to
  VSS short through ``net10897`` and ``net10958`` in lvs, and 8 markers of
  M6.AUX.3 ('M6 may not bend') at x = 123.12 um.
* slack: setup -83.9 ps at SS in both modes (187 endpoints, 5.27 ns in all);
  hold -13.5 ps at SS and -4.8 ps at FF on two scan inputs.
* electrical: 348 pins over the slew limit at SS (worst 0.646 ns), 4 to 6
  over the capacitance limit. clocks: 7 of 6,180 clock pins over 60 ps at
  TT (140.9 ps on the ring clock).
* ir: 5.77% on VDD and 6.12% on VSS at the refill's own terminals. The
  top's own cells (``make check-ir-top``) read 1.88% on VDD and 2.09% on
  VSS, worst in the south strip beside the channel at (120.2, 61.0) um:
  the grid change of run r13 took VSS from 4.32% to 2.09%.

Flat checks on the final netlists and SPEF of every level:

* ``make check-clock-tree``: PASS. ``clk`` skew 71.4 ps over every flop and
  SRAM (run r12: 100.7 ps), insertion delay at most 505.4 ps. Banks 452.1
  to 505.4 ps (46.4 ps each), the refill 448.2 to 503.3 ps (55.1 ps), the
  top's own flops 434.0 to 503.6 ps.
* ``make check-flat-timing``: FAIL. func mode: setup -83.9 ps at SS (the
  top's own routed miss), hold -0.0 ps at FF (a response lane's slot data
  into the fill bus's scan input); shift mode passes at both corners.

The scan shift, four-state, Vt share and utilization checks were not run on
this run's netlists.

What is left
------------

* Redo the top from its floorplan on the final partitions' views, so that
  its abstracts match (macros) and its tree is balanced to the final views.
* The channel-side pins of ``u_bank1`` and ``u_bank3`` at x = 122 to 124 um:
  the router's M6 shorts there against the partitions' straps.
* The band's routed setup loss (77 to 84 ps in runs r12 and r14) against
  the global route: either the global route's congestion in the band's east
  half, or repair on the extracted parasitics of the routed top.
