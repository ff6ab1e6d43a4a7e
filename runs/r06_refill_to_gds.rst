r06: refill partition to GDS and its first sign-off run
=======================================================

Commits ``c09cf39`` to ``c08eab0`` (flow stages after placement), made with
``make refill-gds`` (the last step with ``ECO_PORT_BUFFERS=0``). The refill
partition was the first level through the new stages: clock tree, repair on
the tree, global route, detailed route, fill, extraction and GDS.

Clock tree and repair
---------------------

The tree has a BUFx12f root and 96 gated branches, one for each inferred clock
gate. The three SRAM clock pins were taken off the net and hung on the nearest
leaves. At the slow corner the flops sit between 240 and 320 ps, and the mean
is 255 ps after routing.

Hold repair put in 1,388 buffers for 2,200 flops, and utilization rose from
48.3% to 57.2%. Before repair 1,225 endpoints missed hold at the fast corner.
Most of them are scan paths: the chains are stitched by location before the
tree, so neighbours on a chain can sit on leaves 80 ps apart. Stitching the
chains again by leaf after the tree would save most of these buffers, and is
left for the next pass.

==================== ========== ========== ============ ============
stage                setup (ps) hold (ps)  utilization  latency (ps)
==================== ========== ========== ============ ============
placement (r02)      +7.6       not run    48.3%        ideal
clock tree, repaired +28.5      +10.0      57.2%        265.9
global route         +12.2      +10.1      57.4%        270.9
routed, extracted    +32.6      +8.9       57.4%        254.9
==================== ========== ========== ============ ============

Setup and hold are the flow's own figures at SS and FF with a 10 ps margin
each. Global route needed no repair past its own and showed no overflow.

Detailed route
--------------

Detailed routing took 94 minutes on six threads while two other levels ran
beside it (6.5 CPU hours), and converged in seven iterations: 3,819, 482,
374, 8, 1, 1 and 0 violations. The first iterations are dominated by M2 end
of line and spacing markers near the SRAM pin edges, where the hold buffers
cluster.

Sign-off
--------

``signoff run signoff/wqu_refill.toml`` on this layout::

    PASS  slack        36 of 36 items passed
    FAIL  structure    fail unread_input: 34 unread inputs not listed
    FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer
                       or pad between: axi_arready, fill_wr_credit[0..3]
    FAIL  ir           fail drop/VDD: 1.2423 % (at most 1), 8.7 mV at
                       u_issue/u_table/u_macro
    FAIL  gatesim      wqu_bank_window.sv:414: Assertion failed in
                       wqu_tb.dut.u_bank0.u_window
    FAIL  mutants      83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL wqu_refill: 22 passed; failed: mutants, gatesim, structure,
                 ir, electrical, record

The run's figures: setup slack 46.3 ps, hold slack 2.6 ps, 28.3 mW, 87.7 mm
of wire. DRC, LVS (metal traced to pins, since the kit has no LVS deck),
routing, grid, crossings, equivalence and the RTL comparison passed.

Causes and what was done:

* Unread inputs: the refill reads no ring write data (its registers are
  read-only counters), no RLAST (every read is one beat) and not bit 0 of
  RRESP. They are listed under ``[[allow]]`` with that reason.
* Port buffers: the flow never buffered the partition's inputs, and these
  five fan out to several cells. A routed ECO stage that inserts them was
  written, but the router then reworked the whole block for as long as the
  first route, so for this pass it was left out (``ECO_PORT_BUFFERS=0``).
  The next pass buffers the ports before placement. Open.
* IR drop: the 64x64 register file is 8.36 um wide and only one or two of the
  5.4 um pitch M5 straps cross its M4 supply pins. It needs straps of its own
  in the SRAM grid. Open, for the next pass.
* Gate simulation: from a random start, the top's two reset pipeline flops
  could come up released, so the partitions ran a cycle or two with their
  power-up state before the reset arrived, and a bank assertion fired. The
  pipeline flops are now reset by the pin like the synchronizer, and the
  bench's power-on reset falls before the first clock edge, since a simulator
  applies an asynchronous reset only on its edge.
* Mutants: five survivors in the refill's own draw. Bench cases for them were
  added (reads held at AR, lines behind a valid fetch cursor, carries across
  line bits, a fourth drop); three of the rest are equivalent at the ports and
  one changes only the order of fill completions across banks, which the
  specification leaves free.
* Record: ``runs/signoff.csv`` had no row. ``signoff run --only
  placement,routing,slack,power --record`` on the same layout wrote the eight
  main figures (setup 46.3 ps, hold 2.6 ps, 28.3 mW, 1,581 um2 of cells).

A second run on the same layout, after those changes to the allow list and
the bench, gave::

    PASS  structure    7 of 7
    PASS  mutants      2 of 2
    FAIL  gatesim      0 of 24 (the first reset pipeline change, which the
                       synchronizer's own random start still defeated)
    FAIL  ir, electrical as above
    SIGNOFF FAIL wqu_refill: 24 passed; failed: gatesim, ir, electrical, record

With the pipeline reset by the pin, ``signoff run signoff/wqu_refill.toml
--only gatesim`` passed 24 of 24 on the same netlists.

Not run here: the flat checks (they need every level's final netlist).
