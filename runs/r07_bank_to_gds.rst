r07: bank partition to GDS and its sign-off run
===============================================

Commit ``c09cf39`` for the clock tree through detailed routing, and
``c08eab0`` for the last stages, made with ``make bank-final`` and then
``ECO_PORT_BUFFERS=0 make bank-gds bank-abstract``. One master serves all four
banks.

Clock tree and repair
---------------------

The tree follows the refill's (run r06): BUFx12f root, the gated branches each
with their own subtree, and the four SRAM clock pins hung on the nearest
leaves. Hold repair found 3,371 endpoints short at the fast corner and put in
2,714 buffers for 5,510 flops, mostly on the scan chains, and utilization rose
from 54.9% to 62.0%. The cursor loop lost 45 ps to the propagated clock and
the route but kept a wide margin.

==================== ========== ========== ============ ============ ===================
stage                setup (ps) hold (ps)  cursor loop  utilization  latency (ps)
==================== ========== ========== ============ ============ ===================
placement (r02)      +7.7       not run    +198.4       54.9%        ideal
clock tree, repaired +15.2      +9.4       +174.5       62.0%        244.8
global route         +13.7      +9.4       +139.2       62.1%        249.6
routed, extracted    +6.9       -4.3       +153.0       62.1%        228.8
==================== ========== ========== ============ ============ ===================

Setup and hold are the flow's own figures at SS and FF. The hold figure after
extraction is one scan path inside the slot state
(``u_slots/fb_data_q[1][71]`` to ``u_slots/slot_pending_q[57]``); the next
path has +7.3 ps. At the slow corner the flops' clock arrivals spread from
about 105 to 250 ps, which is the bank's own skew and the main cost in hold
buffers.

Detailed route
--------------

Detailed routing took 2 hours 57 minutes on six threads (15.9 CPU hours), and
converged in eight iterations: 13,210, 1,966, 1,581, 76, 6, 6, 0 violations
and a clean last pass. The layout has 37,817 cells with the hold buffers, and
no routing violation is left.

Sign-off
--------

``signoff run signoff/wqu_bank.toml`` on this layout took 43 minutes::

    FAIL  slack        fail hold/func/FF: -0.004316 ns (at least 0),
                       u_slots/fb_data_q[1][71]$_DFFE_PP_/QN to
                       u_slots/slot_pending_q[57]$_DFF_P_/SI; 1 of 11459
                       endpoints miss (and the same in shift)
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer
                       or pad between: fill_req_ready
    FAIL  structure    fail unread_input: req0_data[2], req0_data[3],
                       req1_data[2], req1_data[3]
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  ir, drc, lvs, routing, gatesim (24 of 24), equiv, rtl, crossings
    SIGNOFF FAIL wqu_bank: 23 passed; failed: mutants, structure, slack,
                 electrical, record

Its figures: setup slack 6.9 ps, hold slack -4.3 ps, 35.0 mW on the
workload, 5,252 um2 of cells, 228.5 mm of wire. Setup passed at every corner
and mode, and the cursor loop keeps its margin.

Causes and what was done:

* Hold: the one path is a scan hop in the slot state, repaired on estimated
  wires with a 10 ps margin that extraction used up. Both flops are LVT
  already, so no Vt swap slows it. A routed hold ECO costs another full route
  here (run r06), so it is left open for the next pass, which also stitches
  the chains by leaf after the tree and so needs far fewer hold buffers.
* Port buffers: ``fill_req_ready`` fans out to three cells, with the same
  cause as the refill's. Open.
* Unread inputs: request bits 3:2 are the queue's low bits, which pick the
  bank, so a bank never reads them. Listed under ``[[allow]]`` with that
  reason; ``signoff run --only structure`` then passed.
* Record: ``signoff run --only placement,routing,slack,power --record`` on
  the same layout wrote the eight main figures to ``runs/signoff.csv``.
* Mutants: two survivors were real gaps (a response buffer past eight
  entries, and a failed line's repeated request). The bench now catches
  both, and ``signoff run --only mutants`` gave 27 of 30 and 20 of 20. The
  other three are equivalent at the ports by reading, not by proof.

Own checks on the final netlist
-------------------------------

``checks/sim/scan_shift.py --runs wqu_bank wqu_refill`` on the final netlists
shifted every chain: the twelve bank chains (eleven of 459 flops, inverted,
and one of 456) and the eight refill chains of 276 passed, in 25 s.
``make check-utilization`` gave 62.1% for the bank and 57.4% for the refill,
both within the 70% ceiling.
