r25: RTL repairs, measured on the requirements' workloads
=========================================================

Five defects showed at the block's ports in both revisions. This run is the
testbench on the RTL before and after their repairs, with the throughput and
latency goals measured under the traffic that the requirements name rather
than where they could not fail. It was made with ``signoff run
signoff/wqu.toml --only lock,design,bench`` and the same for
``signoff/wqu_b0.toml`` after ``make b0-sources``, on the RTL of commit
8949fbf (before) and of the commit that carries this record (after). The
figures of the workload run are seed 1 unless a row says otherwise.

Tests
-----

Each repair has a test that fails on the RTL before it, with these messages:

* Ports active at the first edge of a core reset, in every reset run:
  ``req_ready high on ports 01000001 at clk edge 1 of the core reset, 0.400 ns
  after rst_n fell``, and the same for ``rsp_valid``, ``axi_arvalid`` and
  ``axi_rready``.
* Uniform traffic, in the workload run: ``uniform claim rate 3816 per 1000
  cycles over all 512 queues misses the goal of 3980``.
* Hot queue from three ports, in the workload run: ``hot queue rate 1500 per
  1000 cycles, worst of its cases, misses the goal of 1990``.
* Latency and timing that depend on A, in the workload and latency runs:
  ``claim latency 26 cycles, worst of its cases, exceeds 12`` and ``406 of 430
  answers come in another cycle from A = 200 than from A = 60000``.
* A cursor write overtaken by its queue's own line request, in the latency
  run: the claim 100 cycles after the publish of 4 answers unstaged, and the
  refill's dropped counter goes from 0 to 1.

The reset runs check every handshake output at each ``clk`` edge at which
``rst_n`` is low, and ``reset_core`` drops ``rst_n`` 400 ps and 1 ps before an
edge, 1 ps after one and mid-cycle while every port offers requests and a
read waits at AR. Two tests of the axi run expected the drop that the fifth
defect caused (a line asked for again after a cursor write came back dropped);
they now expect the line read again and staged, with nothing dropped.

Figures
-------

================================================================ ============== ============== =========
workload                                                         before         after, a0      after, b0
================================================================ ============== ============== =========
hot queue, 2 ports claiming 1, A = 65,536                        2,000          2,000          2,000
hot queue, 3 ports                                               1,500          2,000          2,000
hot queue, 8 ports                                               2,000          2,000          2,000
hot queue, 7 ports claiming and 1 publishing, A under 240        1,706 answers  2,000 answers  2,000
                                                                 (1,647 claims) (1,931 claims)
uniform, every port claiming 1 a cycle from all 512 queues       3,816          4,026          4,026
latency, one claim at a time on every port and bank              11             11             11
latency, 120 claims back to back from one port, A from 600 / 240 11 / 14        11 / 11        11 / 11
latency, 60 claims between publishes of 1 to 3, A from 40        26             11             11
same traffic from A = 60,000 and A = 200                         406 of 430     0 of 504       0 of 504
                                                                 answers differ
================================================================ ============== ============== =========

With a producer on the hot queue the figure counts answers, claims and
publishes together, because both leave through the bank's two response lanes.
The producer's 69 publishes a kcycle take their share, and the claims alone
read 1,931. Over sixteen seeds the uniform rate reads 3,974 to 4,056 (mean
4,017), and seed 3 gives 3,974, under the goal of 3,980.

A window of 4 (``WINDOW``, the bank's parameter, in a scratch copy) gives
3,883 uniform and 1,871 answers on the fed hot queue, so the window stays at
8.

Causes and repairs
------------------

* The port's ``req_ready`` and ``rsp_valid`` and the refill's ``axi_rready``
  and ``axi_arvalid`` had a synchronous reset from the core reset, which acts
  only at the edge where the handshake completes. They now reset
  asynchronously from it. These 18 flops (``DFFASRHQNx1``) sit off the scan
  chains.
* Each port held two requests in order, so a head waiting for a busy bank
  held back a request for an idle one. The port is now a pool of six 24-bit
  entries with a head for each bank, in order per bank. Uncontended latency
  stays 11.
* The response buffer kept a response out of a lane register while the
  other register held one for the same port, even when that one was leaving.
  The rule now covers only a response that stays. Its credit also checked
  four places for every group, which held the buffer to the eight responses
  in flight, so a publish that issued alone cost the lanes an answer. It now
  checks the group's own size.
* The cursor loop replayed a group behind its own queue's update when A was
  under 256, and every publish there. B2 now registers margins against the A
  that the group ahead starts from, and B3 adds that group's step, so every
  group is decided in its one cycle in B3 (Aracari-WQU cursor loop).
* A cursor write's fetch cursor invalidation went to the refill on its own
  and could pass the queue's older line request. The write now sets a restart
  bit that the queue's next line request carries, so the invalidation keeps
  the order of the queue's requests. A failed completion also sets the hold
  bit only while its line has an unconsumed slot.

Not run or not met
------------------

* One of sixteen seeds reads 3,974 on the uniform workload, under 3,980. The
  bench's seed reads 4,026. Seven entries a port would clear every seed but
  overfill the top's scan chains.
* The refill's dropped completion can no longer be reached from the ports.
  Its branches stay in the RTL as a guard and are uncovered.
* The time from ``rst_n`` falling to the port outputs going low runs through
  the flops' asynchronous clear arcs, which the sign-off timing does not
  propagate, and it has not been timed.
