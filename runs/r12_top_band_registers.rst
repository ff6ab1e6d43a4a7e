r12: the top's registers kept in the band; the top routed and signed off
=========================================================================

The top from commit ``f16d699`` on the partitions' routed views of run r11
(the partitions' layouts, views and sign-off runs are run r11's, from the same
RTL and GDS; their stages were not repeated, and the flow changes below leave
them as they were). Every stage of the top from global placement on was run
again.

Cause, from run r11
-------------------

In run r11 the top's global route ended with hold at FF at -169.8 ps on its
parasitics. The worst paths end at flops of the fill bus's request slices
whose last clock leaf served flops both in the band and south of the bank
row (114.3 ps of leaf wire at FF). The refill's fill pins lie on its north
edge, in the 10.8 um strip under the bank row, and the global placer pulled
the slices' output registers there: 59 of the fill bus's flops and 140 of its
other cells, in spite of the soft blockage over the strip.

Change
------

* The south of the die and both channels between the banks are closed to the
  global placer alone (``place_only_blockages`` in the top's settings): hard
  blockages that the global placement stage creates for its own run and
  removes after it, so that the repair, clock and hold buffers of the later
  stages may still go there.
* The placer stops at 10% overflow, and with those blockages alone it left
  132 registers and clock gates over the banks and south of them; the
  legalizer then put them in the strip under the bank row (first attempt of
  this run, read from its ``4_1_gpl.odb`` and ``4_place.odb``). So every
  register and clock gate outside the band (``register_area``) goes to the
  band's nearest edge before the chains are stitched: ``gpl: 132 registers and
  clock gates moved into the register area``.
* The partitions name no such area; their stages do not change.

Placement and tree
------------------

======================================== ============== ==============
figure                                   run r11        run r12
======================================== ============== ==============
top registers placed south of the banks  59             none
placed setup / hold (ps)                 +24.9 / \-     +24.9 / +20.6
top flops, mean arrival at SS (ps)       506.3          466.9
leaf means after the evening (ps)        495.7 to 570.4 388.9 to 412.8
bank pins / their target (ps)            295.4 to 296.8 258.1 to 259.4
                                         / 296.5        / 257.1
refill pin / its target (ps)             280.3 / 289.0  243.8 / 249.6
delay buffers at gates / leaves          178 / 156      147 / 70
hold buffers after the tree              4,495          3,565
after the tree, setup / hold (ps)        +3.6 / +10.0   +6.8 / +10.0
tree stage run time                      42 min         5.5 min
======================================== ============== ==============

In run r12 one register of the top lay in a channel after placement, and
none south of the bank row or over the banks. Run r12's leaf means are
before the three delay buffers at the top's root, which then moved the top's
flops to 466.9 ps mean; run r11's are as its record gives them.

Global route
------------

After 15 iterations 218 overflow (M6 214, M5 3, M4 1), against 351 in run
r11. The congestion report names eight gcells: three in the band at
``x`` 125 to 147 um (capacity 18, usage 19) and five at the edges of
``u_bank0`` and ``u_bank1`` by the channel (capacity 0, usage 1).
``repair_design`` inserted 314 buffers on 209 nets (266 slew misses from the
routed wires), and setup repair started from -418.6 ps on ``u_refill/scan_in[7]``.
On the global route's parasitics: setup +3.4 ps, hold +3.5 ps (7 hold
buffers), against hold at -169.8 ps in run r11. Stage time 33 minutes, 15 of
them in the global router.

Detailed route
--------------

On 8 threads in 1 h 43 min (peak 20.9 GB): 41,436 violations after the
first pass (12,342 of them end-of-line keep-out on M2, in the band), then
15,135, 13,135, 1,874, 569 and 298; the last three stayed from the 43rd of
57 iterations to the end. They lie where wires in the channel pass the edge
of ``u_bank1``'s obstruction: metal spacing on M4 (``net7669``, at 123.09,
118.96 um) and metal spacing and end-of-line spacing on M6 (``net12281``, at
123.12, 154.51 um). The ECO stage of this run found no input port to buffer.

First extraction and sign-off run
---------------------------------

Extracted (the flow's final report): setup -73.9 ps (TNS -1,411.6 ps),
hold -1.1 ps. The worst paths run from the response lanes' ``head_offer``
registers through a port arbiter to another lane's ``head_offer``, with
111.9 ps of wire on one net (slew 341 ps) and 75.9 and 74.7 ps on two more:
long band wires behind weak drivers (BUFx2, OR4x1), which the global route's
estimate had put within the margin (+3.4 ps). Replacing one BUFx2 on that
path by a BUFx6f alone took the worst slack to -43.7 ps (a trial in a
scratch session).

``signoff run signoff/wqu.toml -j 4 --out build/signoff/wqu-r12a`` on that
layout gave these misses (the rest passed: lock, design, size, structure,
equiv, bench, grid, placement, coverage, parasitics, corners, macros, power,
LVS, constrained, exceptions, SDC, gatesim, rtl):

=============== ==============================================================
check           miss
=============== ==============================================================
crossings       86 crossings between ``clk`` and ``ring_clk`` with no
                ``[[crossing]]`` entry: the ring station's handshake. The
                top's configuration listed only the resets.
electrical      slew over 0.32 ns on 477 pins at SS (worst 0.610 ns on
                ``u_station_core/_804_/Y``), capacitance on 2 to 3 pins
slack           setup -73.9 ps at SS (36 endpoints); hold -2.4 ps at SS
                (``scan_in[67]``) and -1.1 ps at FF
ir              static drop 5.63% on VDD and 7.85% on VSS (limit 2%), worst
                inside ``u_refill`` at (115.9, 34.2) um, with 173 mW in all
clocks          clock pin slew at TT 117.8 ps (limit 60) on 9 of 6,180 pins,
                at ``g_lane[0].u_arbiter/req0_valid``
routing         the router's three violations above
=============== ==============================================================

The run took 85 minutes on 4 jobs, most of it in drc (5,117 s) and mutants
(4,643 s) side by side. Its last line::

    SIGNOFF FAIL wqu (not signed off): 23 passed; failed: crossings, routing,
      ir, slack, clocks, electrical, record; not applicable: frozen, antenna,
      rebuilt, faults

``record`` failed only because ``runs/signoff.csv`` had no row for the top
yet. Passed among the rest: drc (0 violations beyond the 115,445 markers in
the 18 rules that stock blocks break too, on 168 of the die's 840 windows),
LVS, equiv, gatesim, rtl, mutants, levels (both partitions' runs say PASS on
the same GDS and RTL), power and goals. Figures: power 173.5 mW (168.3 mW of
it in the partitions), the top's own clock latency 426.5 ps and skew 63.0
ps, port skew 25.9 ps, 34,487 placed cells of the top and 158,978 over all
levels.

With the crossings listed, the pending rows written and ``--record``, the
run was made again on the same layout (``signoff run signoff/wqu.toml -j 12
--record --out build/signoff/wqu``, 36 minutes, drc 1,969 s)::

    SIGNOFF OPEN wqu (not signed off): 24 passed; open: routing, ir, slack,
      clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
      record

Its figures are in ``runs/signoff.csv`` (setup -73.9 ps, hold -2.4 ps,
173.5 mW, 790,363 um of wire).

AXI port budgets at the top (design review F12), timed on the same layout and
SPEF with the function SDC, one corner a session: the read inputs into the
refill have +191.4 ps setup and +51.8 ps hold at SS, +349.8 and +19.1 ps at
FF; the address outputs +336.5 and +112.4 ps at SS, +412.0 and +67.2 ps at
FF.

Routed ECO: written, not adopted
--------------------------------

The ECO stage (``flow/eco.tcl``) got a timing repair on the extracted
parasitics of the routed top (``routed_timing_eco``) and a step that moves a
register more than 40 um from its leaf's driver to the nearest leaf of the
same clock gate (``clock_sink_reach``). What OpenROAD 26Q2 did with it, in
order:

* With ``global_route -start_incremental`` open and the SPEF read, repair
  stopped at its first move: ``[ERROR RSZ-0074] Failed to build tree from
  global routes for pin 'g_rsp_port\[3\].u_arbiter/place6280/Y' ... found
  route to 1 pins, expected 29``. An ``estimate_parasitics -placement``
  ahead of the SPEF changed nothing.
* With no incremental route open, the first resize crashed in the global
  router's callback (``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``
  from ``odb::dbInst::swapMaster``).
* With ``estimate_parasitics -placement`` and the SPEF but no extraction in
  the session, repair stopped with ``[ERROR EST-0104] inconsistent parasitics
  state``.
* With the incremental route open and the SPEF read alone (no estimate),
  ``repair_design`` fixed 555 slew and 5 capacitance misses (240 resized, 163
  buffers), setup repair reached +10.3 ps and hold repair +10.0 ps (70 to 78
  hold buffers); the changed nets are timed by wire load models until routed
  (``EST-0027``). 33 far registers moved to nearer leaves. The first version
  of that step also took the partitions' clock branches for leaves (their
  timing views count as registers); it now leaves any net with a partition
  on it alone.
* The detailed route of the 2,373 changed nets then did not converge: its
  first pass stood at 1,068,297 violations at 40% after 10 minutes, and it
  was stopped. A second trial, in a scratch copy, was to route the changed
  nets globally by themselves before the detailed route; its
  ``global_route -end_incremental`` ran the router's overflow iterations over
  the whole top (33 of 50 in 13 minutes) and was stopped. Its log shows the
  cause to follow next: the ECO session's global router had ``Global
  adjustment: 0%`` and no iteration cap, since the layer adjustments and the
  iteration and overflow settings of the global route stage are set in that
  stage's script only, so the incremental route saw other capacities than
  the global route that the layout was built on.

So the top's settings leave the stage as it was (``routed_timing_eco 0``, no
``clock_sink_reach``), and the layout of this run is the one without the
ECO. Its misses are in the pending list.

Flat checks on the final netlists
---------------------------------

``make check-flat-timing`` (every level's final netlist and SPEF, about 100 s
a session):

============ ================================ =============================
mode, corner setup WNS / TNS (ps)             hold WNS / TNS (ps)
============ ================================ =============================
func, SS     -205.3 / -3,568.9                +0.1 / 0
func, FF     +19.6 / 0                        -1.5 / -3.7
shift, SS    +432.9 / 0                       +11.5 / 0
shift, FF    +673.2 / 0                       +5.4 / 0
============ ================================ =============================

The worst func paths at SS run from ``scan_in[48]`` to ``scan_in[50]``, at
the north edge, to the refill's first scan flops at the south (-205.3,
-116.9 and -85.7 ps), then ``u_reset/core_rst_n`` into the refill (-91.3 ps)
and the top's own setup misses (-73.9 ps). The top's port budget and the
refill's pin budget for these scan inputs each take 400 ps from the clock,
so the wire between them has no budget: the top's sign-off, which times the
refill by its view, does not see it. Hold at FF misses by 1.5 ps from
``u_bank1``'s response buffer into the lane buffer (hold inside the
partition reads a few picoseconds worse flat than alone, as the plan
expects).

``make check-clock-tree``: clk skew 100.7 ps over 30,192 flops and SRAM
clock pins (limit 100 ps), insertion delay at most 530.0 ps (limit 600).

=============== ====== ============ ============ ==========
group           sinks  min (ps)     max (ps)     spread
=============== ====== ============ ============ ==========
``u_bank0``     5,509  430.7        514.8        84.2
``u_bank1``     5,509  430.0        514.1        84.2
``u_bank2``     5,509  432.0        516.2        84.2
``u_bank3``     5,509  430.0        514.1        84.2
``u_refill``    2,212  429.4        530.0        100.7
``wqu``         5,944  429.7        500.7        71.0
=============== ====== ============ ============ ==========

The refill alone spans 100.7 ps, from its ``u_return`` buffer SRAM's clock
pin to its ``u_issue`` table SRAM's ``rclk``, so the miss can't be mended at
the top. ``ring_clk``: 236 sinks at 199.5 to 220.4 ps.

``make check-vt-share``: SLVT 13.1% of the block's 199,698 cells (banks
13.7%, refill 12.8%, the top's own 10.6%), limit 32%.
``make check-utilization``: bank 63.0%, refill 61.1%, limit 70%.
``make check-scan-shift``: all 89 chains (the partitions' own 20, each alone, and the top's
69) shift a pattern through on the final netlists.
``make check-four-state``: 22 control outputs known after reset.

Not done, and what is next
--------------------------

* The top's routed timing (setup -73.9 ps, hold -2.4 ps, slew on 477 pins,
  clock slew on 9 pins) waits for the ECO stage's incremental route: give it
  the global route stage's layer adjustments, iteration cap and overflow
  setting, and judge it on the changed nets' global route before the
  detailed route.
* The top's IR drop (5.63% and 7.85% against 2%). Read from the run's node
  voltages (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``): the five worst
  VDD nodes are the five partitions' own nodes, one each, near its centre
  (u_refill 5.63%, the banks 2.43 to 3.72%), which suggests that the analysis
  draws each partition's whole current (28 to 35 mW) at one node rather than
  over its M6 straps; that is to be confirmed in OpenROAD's grid analysis
  before it is called a fault of the tool. The top's own cells reach 1.88% on
  VDD, within the limit, but 4.32% on VSS at the band's west end (28.0, 237.6
  um), so the top's VSS grid misses on its own: VSS has 72 feed points against
  VDD's 105, in four columns whose outermost lie 46 um in from the die's west
  edge (VDD's, 28 um), and the worst node is near the west edge.
* Flat timing: the scan inputs that reach the refill's chains cross the die
  from the north edge, with no budget left between the top's port and the
  refill's pin; flat skew is over by the refill's own SRAM clock spread.
* RTL freeze is not declared.

Pictures in ``runs/pictures`` from this run: ``wqu_final.png`` (the routed
top); ``wqu_place.png`` and ``wqu_cts.png`` show its floorplan only, with no
cells drawn.
