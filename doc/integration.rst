Aracari-WQU integration notes
=============================

The work queue unit is delivered as one hard block, ``wqu``, which places the
cursor bank partition ``wqu_bank`` four times (``u_bank0`` to ``u_bank3``) and
the refill partition ``wqu_refill`` once (``u_refill``). It is timed at 900 MHz
(1.111 ns) at SS, 0.63 V, 100 C in ASAP7. These notes cover what chip
integration sees at the block's boundary. Signals and registers are specified
in the interface document (Aracari-WQU interface), and the implementation in
the design plan (Aracari-WQU design plan).

No layout of the current RTL has been handed off. The last clean sign-off
(run r24) was made on the RTL before the port repairs: there both partitions
and the b0 bank gave SIGNOFF PASS, and both tops failed on the slew of one
refill output (README, Status). The figures in these notes come from the
runs that each table names. Those of run r27 are from the current RTL: the
partitions, which passed their sign-off in that run and came out the same in
run r28, and the top's pins and scan chains, whose layout was stopped before
its sign-off. The others were made on that
earlier RTL, and they are brought to the layout that is handed off when it is
signed off.

Hand-off views
--------------

``make handoff`` gathers every level of both revisions into
``build/handoff/REVISION/LEVEL/``, each file named after the cell that it
describes. It rebuilds nothing. A view that is missing, or older than its
level's database, stops it with the file's name and the stage that makes it.
``make handoff-a0`` and ``make handoff-b0`` do one revision each. Each view's
header names the run that made it: ``RUN=rNN`` for a run that the records
name, else the checkout's commit.
The logs of the SDC generation and read-back are in ``build/handoff/logs/``.

==================================================== ==================================================
file                                                 content
==================================================== ==================================================
``CELL.gds``                                         layout (a top's GDS holds its partitions' layouts)
``CELL.v``                                           final netlist, without fill, decap and tap cells
``CELL.def``                                         final placement and routing
``CELL_SS.spef``, ``CELL_TT.spef``, ``CELL_FF.spef`` parasitics of the level's sign-off run
``CELL_func.sdc``, ``CELL_shift.sdc``                one flat SDC for each mode
``CELL.lef``                                         abstract, partitions only
``CELL_SS.lib``, ``CELL_TT.lib``, ``CELL_FF.lib``    timing views, partitions only
``SHA256SUMS``                                       checksums of the files above
==================================================== ==================================================

======== =============== ============== ======== ========================== ===================
revision level           cell           database partition views            parasitics
======== =============== ============== ======== ========================== ===================
a0       ``wqu_bank``    ``wqu_bank``   run r14  run r14                    sign-off of run r14
a0       ``wqu_refill``  ``wqu_refill`` run r14  run r14                    sign-off of run r14
a0       ``wqu``         ``wqu``        run r17  run r14                    sign-off of run r17
b0       ``wqu_bank_b0`` ``wqu_bank``   b0 ECO   b0 ECO                     b0 sign-off
b0       ``wqu_b0``      ``wqu``        run r17  b0 bank, refill of run r14 b0 sign-off
======== =============== ============== ======== ========================== ===================

The b0 bank keeps the cell name ``wqu_bank``, since the frozen top's database
places that master. The b0 top is the a0 top's netlist, DEF and constraints,
and its GDS is streamed again from the same DEF with the b0 bank's GDS, by the
commands of the top's own GDS stage. Streamed that way with the a0 partitions,
the a0 top's GDS compares equal, object by object, to that stage's
(``strmcmp``, run r17).

The SPEF files are the sign-off run's own extraction. ASAP7 has one set of
extraction rules, so the three corners' files hold the same extraction (their
checksums agree for every a0 level).

Constraints
~~~~~~~~~~~

The project's SDC counts every port budget from the mean clock arrival at the
level's registers. It does so through a reference register
(``-reference_pin``) that the sign-off command's own SDC procedures pick, and
an integrator has neither those procedures nor the project's other SDC files.
The hand-off SDC is therefore written by ``flow/handoff_sdc.tcl`` from the
constraints as OpenSTA holds them once the mode's SDC is read on the routed
database with the sign-off parasitics at SS. Each reference is replaced by its
clock arrival there. OpenSTA times a ``-max`` delay against the reference's
late arrival and a ``-min`` delay against its early one, so an input delay
becomes the budget plus that arrival and an output delay the budget less it.
For example, the top's GPC inputs have a 500 ps budget, and their ``-max``
delay in func mode becomes 500 + 460.7 = 960.7 ps (run r17).

The numbers hold at SS only. The trees are faster at TT and FF (see Clocks),
so hold at FF must be timed with the project's SDC, or with references
resolved at FF.

The kit's clock gates (``ICGx1``) need care in shift mode. Their Liberty times
CLK to GCLK by an unconditional arc and by two falling arcs with conditions on
ENA and SE. With ``scan_en`` held at 1, OpenSTA takes the condition of one
falling arc as met and drops the unconditional arc, so no rising clock edge
passes a clock gate and every register behind one is left unclocked. The
hand-off reads the clock gates without those conditions, and shift mode then
refers to the same registers as func mode, as the sign-off runs' constraints
do. Read as the kit gives them, the gates moved the refill's shift-mode
reference 15 ps later (run r14) and the top's 22.5 ps earlier (run r17). Shift
mode timed with the kit's Liberty as it is leaves the registers behind clock
gates unclocked.

============== ============== ============ ====================================================== ========= ========== ===
level          mode           clock        reference register (clock pin)                         late (ps) early (ps) run
============== ============== ============ ====================================================== ========= ========== ===
``wqu``        func and shift ``clk``      ``g_rsp_port[5].u_arbiter/result_data[106]$_DFFE_PP_`` 460.7     398.0      r17
``wqu``        func and shift ``ring_clk`` ``u_station_ring/ring_out_data[13]$_DFFE_PP_``         206.0     175.0      r17
``wqu_bank``   func and shift ``clk``      ``u_slots/rq_data_q[0][120]$_DFFE_PP_``                260.5     219.2      r14
``wqu_refill`` func and shift ``clk``      ``u_intake/entry_q[300]$_DFFE_PP_``                    251.3     211.9      r14
============== ============== ============ ====================================================== ========= ========== ===

Every hand-off SDC is read back into OpenSTA on the final netlist with the SS
parasitics. ``make handoff`` fails on any warning there, an unmatched name
above all, and when a worst slack differs from the original constraints' by
more than 1 ps. Six figures are compared in each mode: the worst setup and
hold slack over the whole level, over the paths from its inputs and over the
paths to its outputs. On the a0 levels they agree within 0.0005 ps (``make
handoff-a0`` on the databases of runs r14 and r17). ``make handoff-check-bad``
shows the read-back rejecting a name that matches nothing and a changed
setup uncertainty (``tests/cases/handoff_sdc_*.sdc``).

============== ===== ================ =============== ======================= ===
level          mode  worst setup (ps) worst hold (ps) largest difference (ps) run
============== ===== ================ =============== ======================= ===
``wqu``        func  +12.2            +8.7            0.0000                  r17
``wqu``        shift +490.1           +8.7            0.0005                  r17
``wqu_bank``   func  +15.0            +26.2           0.0001                  r14
``wqu_bank``   shift +8,904.0         +26.2           0.0000                  r14
``wqu_refill`` func  +49.7            +28.7           0.0001                  r14
``wqu_refill`` shift +8,938.7         +28.7           0.0000                  r14
============== ===== ================ =============== ======================= ===

These figures are OpenROAD's and OpenSTA's at SS, and each agrees with the
sign-off run's own SS figure within 0.1 ps.

Pins
----

The top's pins were counted on run r27's database after the clock tree
stage (pins are placed in the floorplan and do not move after it), with the
range of their centres along the edge (y on the west and east edges, x on the
north and south edges). The die is 233.28 x 349.92 um.

===== ===== ==== ================ ===================================
edge  layer pins range (um)       signals
===== ===== ==== ================ ===================================
west  M4    343  180.01 to 212.84 GPC ports 0 to 3
west  M6    245  180.11 to 211.34 GPC ports 0 to 3
east  M4    388  180.01 to 217.16 GPC ports 4 to 7
east  M6    200  180.11 to 205.58 GPC ports 5 and 6
north M5    40   114.73 to 168.20 clocks, resets, ring and test pins
south M5    181  87.95 to 131.82  AXI4 read master
south M7    155  99.09 to 129.17  AXI4 read master
===== ===== ==== ================ ===================================

The scan pins are listed separately. Each bank's scan pins are on the die
edge at its corner of the band between the two bank rows, and the refill's are
low on the east edge. The top's core chains have theirs beside the banks',
three chains at each corner. Only the ring-side chain is on the north edge.

============================== ===== ====== ==== ========================
chains                         edge  layer  pins range (um)
============================== ===== ====== ==== ========================
0 to 11 (``u_bank0``)          west  M6     24   175.63 to 178.58
24 to 35 (``u_bank2``)         west  M4     24   238.67 to 240.88
12 to 23 (``u_bank1``)         east  M4     24   175.98 to 178.19
36 to 47 (``u_bank3``)         east  M4     24   238.67 to 240.88
48 to 55 (``u_refill``)        east  M4     16   60.78 to 62.22
56 to 58 (top)                 west  M4, M6 6    174.86 to 178.96
59 to 61 (top)                 west  M4     6    238.09 to 251.92
62 to 64 (top)                 east  M4     6    166.09 to 175.02
65 to 67 (top)                 east  M4     6    238.09 to 238.57
68 (ring side)                 north M5     2    117.90 and 190.00
============================== ===== ====== ==== ========================

Chains 56 to 58 have their ``scan_in`` pins on M4 and their ``scan_out`` pins
on M6. Each GPC port has 147 pins, so each long edge carries 588 GPC pins, and
with the scan pins the west edge has 648 and the east 664. Pins on one layer
of an edge are at least two tracks apart (0.096 um on M4 and M5, 0.128 um on
M6 and M7).

The partitions' pins are all on M5, counted on run r27's final databases in
the master's own orientation. A bank has its 767 pins on its north edge
(x = 21.42 to 105.90 um of 108 um). The refill has 706 on its north edge
(x = 27.95 to 106.00 um) and its 336 AXI pins on its south edge (x = 28.04 to
71.92 um of 113.4 um).

Clocks
------

``clk`` and ``ring_clk`` enter at the north edge and are asynchronous to each
other. The specification allows at most 600 ps of insertion delay from the
``clk`` pin to every flop and SRAM clock pin, and 100 ps of skew over the core
domain. The port budgets count from the mean clock arrival at the block's
registers, and the GPC neighbours balance their own port registers to that
mean, which is 429.4 ps after the ``clk`` pin at SS in func mode (run r17).

==================================================== ============== ===
figure                                               SS (ps)        run
==================================================== ============== ===
mean ``clk`` arrival at the top's own registers      429.4          r17
mean ``ring_clk`` arrival at the top's own registers 190.5          r17
``clk`` insertion delay, every flop and SRAM (flat)  423.2 to 493.7 r17
core-domain skew (flat)                              70.5           r17
``ring_clk`` insertion delay (flat)                  199.9 to 215.1 r17
``u_bank0`` to ``u_bank3`` clock pins, early to late 194.0 to 230.2 r17
``u_refill`` clock pin, early to late                208.4 to 238.3 r17
mean latency inside a bank, from its pin             230.8          r27
mean latency inside the refill, from its pin         234.7          r27
==================================================== ============== ===

The flat figures are those of ``make check-clock-tree`` on the final netlists
and SPEF of every level. By group, the banks' registers sit at 430.5 to
484.3 ps (``u_bank0`` is the latest), the refill's at 438.0 to 493.7 ps and
the top's own at 423.2 to 487.9 ps. The partitions' clock pins hang on a
branch of their own, delayed so that their registers land on the top's
(Aracari-WQU design plan, Clock trees and routing).

A partition's timing view models its tree as a clock tree path from its
``clk`` pin, given here for the rising edge:

============== ============== ============== ============== ===
view           SS (ps)        TT (ps)        FF (ps)        run
============== ============== ============== ============== ===
``wqu_bank``   179.9 to 224.3 136.2 to 168.1 111.5 to 138.8 r27
``wqu_refill`` 183.3 to 243.2 138.4 to 183.2 113.0 to 149.0 r27
============== ============== ============== ============== ===

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. Every input is driven by a ``BUFx4_ASAP7_75t_L``,
every output drives 3 fF, and every pin is held to 320 ps of slew.

=============================================================== ============ ======== ========
ports                                                           clock        max (ps) min (ps)
=============================================================== ============ ======== ========
``gpc*_req_valid``, ``gpc*_req_data`` (in)                      ``clk``      500      0
``gpc*_req_ready``, ``gpc*_rsp_valid``, ``gpc*_rsp_data`` (out) ``clk``      500      0
``axi_*`` (in and out)                                          ``clk``      550      0
``ring_in_*`` (in), ``ring_out_*`` (out)                        ``ring_clk`` 4,000    0
``scan_in`` and ``scan_out`` 0 to 67                            ``clk``      400      0
``scan_in[68]``, ``scan_out[68]``                               ``ring_clk`` 400      0
``scan_en``                                                     ``clk``      0        0
``test_mode``                                                   ``clk``      300      0
=============================================================== ============ ======== ========

``scan_en`` comes straight from the tester and gets no budget outside, because
its distribution inside the block takes the 300 ps that the partitions budget
for it. ``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded to one
core period (1,111 ps) with the clock latencies ignored and has no hold check,
and the same bound covers the ring station's crossings between ``clk`` and
``ring_clk``. The top's limits are in ``signoff/wqu.limits.toml`` and
``signoff/wqu.toml``. The partitions' budgets are derived in the design plan
(Budgets) and held by ``signoff/wqu_bank.toml`` and ``signoff/wqu_refill.toml``.

Resets
------

============== ===================== =============================================================
reset          minimum low           after release
============== ===================== =============================================================
``rst_n``      16 ``clk`` cycles     ``req_ready`` stays low until the banks and the refill engine
                                     have cleared their memories, at most 300 cycles, and ring
                                     accesses answer status 1 until then and for up to three
                                     ``ring_clk`` cycles after
``ring_rst_n`` 4 ``ring_clk`` cycles the first flit starts a packet
============== ===================== =============================================================

Both resets are asynchronous at the pins and synchronized in their own domain
at the top, and either may be asserted alone at any time (Aracari-WQU
interface, Resets). ``rst_n`` is also the reset of the AXI link, so the slave
side must be reset with the block.

Scan and test modes
-------------------

===== =========== ============= ==========================================
mode  ``scan_en`` ``test_mode`` clocks
===== =========== ============= ==========================================
func  0           0             ``clk`` at 1.111 ns, ``ring_clk`` at 10 ns
shift 1           1             both at 10 ns
===== =========== ============= ==========================================

Sign-off times these two modes, and each has its hand-off SDC. In scan test the
reset synchronizers are bypassed, so the reset pins drive the flops directly,
and ``scan_en`` enables every clock gate. A capture cycle (``scan_en`` at 0,
``test_mode`` at 1) has no SDC of its own.

The block has 69 chains, each from ``scan_in[k]`` to ``scan_out[k]``, each in
one clock domain and at most 600 flops long. The lengths are those of the
flow's chain records (``build/LEVEL/scan_chains.txt``).

======== ============================== ============ ==================== ===
pins     chains                         clock        flops                run
======== ============================== ============ ==================== ===
0 to 47  bank b, chain k at pin 12b + k ``clk``      473, 465 on chain 11 r27
48 to 55 refill, chains 0 to 7          ``clk``      277, 272 on chain 7  r27
56 to 61 the top's west chains          ``clk``      563, 559 on chain 59 r27
62 to 67 the top's east chains          ``clk``      596, 593 on chain 67 r27
68       the ring-side chain            ``ring_clk`` 234                  r27
======== ============================== ============ ==================== ===

ASAP7's scan flop has only an inverted output, so a chain of odd length comes
out inverted (all twelve chains of each bank and the top's chains 56 to 61,
for example). ``make check-scan-shift`` shifts a pattern through 89 chains (a
bank's 12 and the refill's 8 alone, then all 69 of the top with its
partitions) and passes on the final netlists (run r17). The pins of every
chain are listed under Pins.

Supply
------

The block has one supply pair, VDD and VSS, fed from bumps on M9. The
partitions' supply pins are their M5 and M6 straps, which the top's M7 straps
(10.8 um pitch) reach from above. The top's grid adds M8 and M9 straps 2 um
wide, a strap of each net every 6 um.

=== ================================================= ================
net bump centres (um)                                 bumps
=== ================================================= ================
VDD x = 25 to 225 and y = 25 to 325, on a 50 um pitch 35 pads of 16 um
VSS x = 50 to 200 and y = 50 to 300, on a 50 um pitch 24 pads of 16 um
=== ================================================= ================

A pad feeds each M9 strap of its net beneath it (two or three), at its centre
line and 6 um either side. ``flow/wqu/bumps.tcl`` writes these feed points from the top's
grid, and they are the sources of the top's IR analysis (``signoff/wqu.toml``,
``[power]``).

The specification allows 3% of static drop per rail in all. We give 2% of it
to the top and 1% to each partition, since their drops add.

============== ===== =============== =============== ===
level          limit VDD             VSS             run
============== ===== =============== =============== ===
``wqu_bank``   1%    0.85% (5.96 mV) 0.93% (6.51 mV) r27
``wqu_refill`` 1%    0.42% (2.92 mV) 0.40% (2.79 mV) r27
``wqu``        2%    1.20% (8.37 mV) 1.65% (11.6 mV) r21
============== ===== =============== =============== ===

The drops are against 0.7 V. The top's worst points are partition
terminals, ``u_bank2`` on VDD and ``u_refill`` on VSS, where the solver draws
each partition's current at the centres of its supply pins. Added to the
partitions' own drops of run r14, the worst rail sums are 2.05% on VDD and
2.39% on VSS (``u_bank3``, run r21), within the 3%. The top's own cells alone
read 0.36% on VDD and 1.01% on VSS (``make check-ir-top``, run r21). Power on
the workload is 34.5 mW for a bank and 28.1 mW for the refill (run r27), and
173.45 mW for the whole block (run r21).

Revisions a0 and b0
-------------------

The two revisions have the same pins, budgets, clocks, resets and scan chains,
and the b0 bank's abstract must match the a0 bank's so that the frozen top
takes it. At the ports they differ only in the answer to a claim of more
entries than are available (Aracari-WQU interface, Claim):

======== ======= ========= ============
revision status  granted   C afterwards
======== ======= ========= ============
a0       refused 0         unchanged
b0       partial A = P - C C + A
======== ======= ========= ============

On the register ring, the ID register lives in the frozen top and reads
0x5751_00A0 in both revisions. Bank counter 1 counts refused claims in a0 and
partial ones in b0.

Estimates
---------

These figures are estimates:

* every timing figure of a path through an SRAM, since the SRAM models have a
  typical view only, which serves every corner with a 10% derate where
  the cells take 5%
* the top's own timing, its hand-off SDC's references and its clock pin
  arrivals, which read the partitions through their timing views and
  abstracts (runs r14 and r17)
* power and IR drop, which take 5 mW for each 256x64 and 64x256 SRAM and 3 mW
  for each of the others, as the specification assumes

What exists now
---------------

Runs r27 and r28 built every level of the current RTL. ``wqu_bank``,
``wqu_refill`` and the b0 bank passed their sign-off runs in runs r27 and
r28 with the same figures, so their databases and timing views are the ones
to hand off. Neither run gave a top of the
current RTL: run r27's build was stopped in its routed ECO stage, with
router markers left where buffers on the fill request nets turned into
``u_bank1``'s corner, and run r28's build, with a repeater on each of the
refill's fill inputs, ran its routed ECO stage three times without a top
to sign off: router markers into a closed strip, then no marker but setup
and slew broken by detoured nets, then markers at ``u_bank1``'s north-west
corner that its mend rounds did not clear (README, Status). So no top of the current RTL has a final
database, a sign-off run or hand-off views, and ``make handoff`` has not
been run on it. The tables above that name runs r14 to r24 describe the
layout of the RTL before the port repairs.
