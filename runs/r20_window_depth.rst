r20: the bank window at depths 8 and 4
======================================

The top's bench at two depths of the bank's request window (``WINDOW``),
from commit ``fb3ba0c``, with the RTL in the repository unchanged. The top
does not set ``WINDOW``, so the default in ``wqu_bank`` reaches all four
banks. The bench may not override a parameter (a rule of the design check),
and Verilator's ``-G`` reaches only the bench's own top, so each depth was
run on its own copy of the committed sources in ``build/window4``
(``/var/cache/wqu-build/window4``). In the copy for depth 4 the bank's default
is the one line changed, and the copy for depth 8 is unchanged. Depth 4 was
run as follows, and depth 8 the same way without the ``sed`` line, in
``depth8`` and ``bench8``::

    W=/var/cache/wqu-build/window4
    mkdir -p $W/depth4
    git -C /work/main archive fb3ba0c design.json rtl tb doc signoff | tar -x -C $W/depth4
    sed -i 's/^  parameter int WINDOW = 8$/  parameter int WINDOW = 4/' $W/depth4/rtl/bank/wqu_bank.sv
    cd $W/depth4 && signoff run signoff/wqu.toml --only bench,goals -j 2 --out $W/bench4

``diff -r`` of each copy's ``rtl/`` against the repository's gives that one
line at depth 4 and nothing at depth 8. Both builds have the same Verilator
command line apart from the copy's path.

Results
-------

=================================== ======== ======= =======
figure                              goal     depth 8 depth 4
=================================== ======== ======= =======
``bench_hot_claims_per_kcycle``     >= 1990  2000    2000
``bench_uniform_claims_per_kcycle`` >= 3980  4883    3930
``bench_claim_latency_cycles``      <= 12    11      11
bench runs passing                  12       12      12
=================================== ======== ======= =======

At depth 8 the three figures equal the recorded ones (runs r05 and r06), so
the copies measure what the repository builds. There the goals check passes
the three bench goals. At depth 4 it fails on the uniform rate::

    PASS  bench        16 of 16 items passed, 35 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail bench_uniform_claims_per_kcycle: 3930 (at least 3980)
            error die_area_um2: this run measured no figure die_area_um2; ...

Depth 4 is a legal value of the RTL as it stands. All twelve bench runs pass
at depth 4 with no assertion fired, including the window's bound on its count
and its check that the valid bits are packed, so no change beyond the
parameter was needed. The merge takes its candidates from window places 1 to
3 and the B0 pair, and a window of 4 still has all of them.

The workload run was repeated with seeds 1 to 10 on each depth's bench binary,
from the copy's root, as the ``.cmd`` file beside the workload log gives it
(``$W/bench4/bench/obj/bench +verilator+seed+1 +test=workload +seed=N
+period_ns=1.111``). Every run passes, and the hot rate is 2000 at every seed
and both depths.

==== ================ ================
seed uniform, depth 8 uniform, depth 4
==== ================ ================
1    4883             3930
2    4941             3924
3    4898             3957
4    4888             3916
5    4959             3908
6    4894             3957
7    4936             3910
8    4943             3935
9    4905             3894
10   4952             3911
==== ================ ================

Where the rates come from
-------------------------

To see why, the bench was built once more for each depth from the bench
check's own Verilator line, with one more file that binds a module into
``wqu_bank_window`` and prints each cycle's lane 0 valid, ``ready_q``,
``issue``, ``merged`` and ``count_q``. Its workload figures at seed 1 are the
bench's. Over each bank's 4,000 cycles of steady traffic (the bench's two
measured intervals, within a cycle or two), the probe gives:

================== ===== =========== ========== ========== ============
traffic            depth lanes ready groups per claims per mean entries
                                     cycle      group      waiting
================== ===== =========== ========== ========== ============
hot queue (bank 1) 8     100%        1.00       2.00       0
hot queue (bank 1) 4     100%        1.00       2.00       0
uniform (4 banks)  8     87.9%       0.903      1.35       2.58
uniform (4 banks)  4     66.4%       0.875      1.12       0.72
================== ===== =========== ========== ========== ============

The hot queue never uses the window. With all eight ports on one queue, the
lane pair brings two claims a cycle, and the B0 pair goes out as one group in
the cycle it arrives (4,000 groups of two in 4,000 cycles, the window empty
throughout, at both depths). The hot rate is then the lane pair's limit of two
claims a cycle, whatever the depth.

Under uniform traffic the depth matters. The lanes' ready keeps four places
free for requests in flight, two for the pair granted in this cycle, which
lands in B0 in the next, and two for a pair granted in the next cycle before
the room is known. At depth 8 the lanes stay ready while up to four entries
wait behind the group that leaves, but at depth 4 only while the window will
be empty. Ready falls from 87.9% to 66.4% of the cycles, fewer claims to one
queue meet in the window (1.12 claims a group against 1.35), and each bank
gives about 980 claims per 1,000 cycles against about 1,220. The probe's sums
over the four banks are 4,880 and 3,931, against the bench's 4,883 and 3,930.

Window depth
------------

The depth of 8 is set by the uniform goal and not by the hot queue. At depth
4 the hot queue keeps 2,000 claims per 1,000 cycles against its goal of
1,990, 10 over (0.5%), the same margin as at depth 8. The uniform rate at
depth 4 is 3,930 against 3,980, 50 short (1.3%), and below the goal at every
one of the ten seeds (3,894 to 3,957), while depth 8 gives 4,883, 903 over
(23%). A window of 4 would save about 1,300 cells a bank (run r01), which does
not pay for a missed goal, so ``WINDOW`` stays at 8.

Not checked
-----------

* Depth 4 was not synthesized, so its saving is run r01's estimate.
* Coverage, mutants and gate simulation were not run at depth 4.
* Depths 5 to 7 and 9 to 12 were not measured, so the least depth that keeps
  the uniform goal is not known from this run.
* The goals check's ``die_area_um2`` item errs at both depths, because these
  runs read no layout.
* The probe build is a diagnostic of its own and not the bench check. Its
  source and scripts stay in ``build/window4`` and are not committed.
