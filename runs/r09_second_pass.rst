r09: second pass, both partitions signed off; the top's global route does not converge
===================================================================================

Partitions made from commit ``b4e15f4`` (flow) with ``make bank-gds
bank-abstract`` and ``make refill-gds refill-abstract``; their sign-off runs
from commit ``983bd55`` (pending rows removed). The top from commits up to
``983bd55``, through its clock tree, with diagnostic global routes.

Partition changes and why
-------------------------

* Input ports with more than one load get a buffer at placement
  (``buffer_fanout_inputs``): bank 269 ports, refill 6. The routed ECO now
  finds nothing to do and keeps the routed database.
* The refill's 64x64 register file and 256x34 SRAMs (8.4 and 8.9 um wide) get
  M5 straps every 1.08 um: 8 straps a net over the register file, against 2.
* Hold margin 15 ps in the partitions (10 before), since extraction used up
  the bank's 10 ps (run r07). Hold repair may add buffers up to 40% of the
  cells: at 20% the refill stopped with RSZ-0060.
* Global-route derating M2 0.5, M3 0.35, M4 0.25, M5/M6 0.2 (0.25 flat
  before): the bank's first route spent its passes on M2/M3 markers while M6
  stayed nearly empty. Detailed routing took about as long as before (bank
  2 h 51 min on five threads, 11,268, 1,622, 1,267, 30, 8, 8, 0 markers;
  refill 1 h 30 min on four threads, 3,509, 427, 336, 5, 1, 1, 0).

================= ========== ========== ========== ============ ===========
level, stage      setup (ps) hold (ps)  hold bufs  utilization  latency
================= ========== ========== ========== ============ ===========
bank, routed      +12.3      +12.2      4,002      63.0%        230.1 ps
refill, routed    +39.3      +12.1      2,188      60.2%        257.0 ps
================= ========== ========== ========== ============ ===========

(The flow's own extracted reports; utilization by ``make check-utilization``.)

Sign-off
--------

``signoff run signoff/wqu_refill.toml -j 4 --record`` (about 20 minutes) and
the same for ``wqu_bank`` (about 40 minutes)::

    SIGNOFF PASS wqu_refill: 27 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults, record
      setup_slack_ns=0.045604 hold_slack_ns=0.009638 power_mw=28.273
    SIGNOFF PASS wqu_bank: 27 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults, record
      setup_slack_ns=0.012316 hold_slack_ns=0.012181 power_mw=34.999

A first run of each without --record failed only on the pending rows that
nothing failed under any more (refill IR drop on VDD and VSS, both port
buffer rows, the bank's hold rows) and on the stale recorded figures. The rows
were removed and the runs repeated with --record. Refill IR, the bank's hold
and every port buffer now pass. Scan shift was not run on these netlists:
``make check-scan-shift`` needs the top's final netlist.

Top: pins, clock branch and global route
----------------------------------------

* The first global route (run r08) did not end. Its GPC pins had been placed
  at y 130 to 190, beside the banks, with only the 2 um strip at the die edge
  and M7 over the banks to reach the band. The pins now sit within the band's
  height.
* Port buffers at the pin could not be legalized for ``scan_en``, whose pin
  lies beside the banks (DPL-0036); they now go to the centre of their loads.
* The partitions' clock pins are taken off the tree and hung on a branch of
  their own (plan, Clock trees and routing): with the tree builder's own
  balancing the top's flops reached 819 ps with placement parasitics. After
  the tree: top flops 448.5 ps mean over 5,944 flops, partition pins 224.8 to
  234.4 ps against targets of 226.3 and 231.6 ps. Placed -0.7 ps, tree
  +1.2 ps setup and -36.6 ps hold (56 endpoints left by repair).
* The hold miss lies behind leaf buffers placed far from their flops: 74 of
  887 clock buffers stand over 40 um from their loads' centre, serving flops
  that placement put outside the band (for example three result flops of
  ``g_rsp_port[4]`` at y = 66 um), with 286 ps of clock slew at one flop.
  The obstruction-aware tree setting changed nothing.
* Global route still does not converge. The tree's 180 non-default-rule
  nets made the router drop rules a few at a time and start again; only the
  trunk keeps its rule now. A diagnostic route with 5 iterations and
  congestion allowed ended with 354,963 overflow (M2 88,338, M3 138,797).
  Its report shows the band's horizontal gcells asked for about 24 tracks
  against 20 to 22, and the rest spilled over the banks where M2 to M6 are
  blocked (capacity 0). Band derating was lowered to 0.15 to 0.2; the route
  with it was still iterating after 55 minutes and was stopped. A variant with
  the GPC pins spread over y 172 to 218 gave a worse tree (492 ps mean,
  -102 ps hold) and its route was not finished.

What is left: the band needs more horizontal capacity than the derated
layers give (a taller band, fewer crossing wires, or M8 for signals, which
the plan keeps for power), and the top's spilled flops need keeping in the
band. The top has no detailed route, GDS or sign-off run, and the flat
checks still wait for it.
