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
timer on the routed partition with its extracted SPEF (an inline session;
the flat figures below come from ``make check-clock-tree``). Both sign-off
runs pass every check (``signoff run ... --record``, figures in
``runs/signoff.csv``); power is 28.3 mW for the refill and 35.0 mW for a
bank.
