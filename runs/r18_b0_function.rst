r18: revision b0 testbench, rates and mutants
=============================================

Revision b0 trims a claim past P to the entries left and answers partial
(Aracari-WQU interface, Claim). We wrote its tests and the reference model's
revision switch from the interface, ran them on a0 and on b0, took the
workload's three rates on both, ran the mutants check on the b0 bank and ran
the Murphi models with both grant rules. The runs used commit ``fb3ba0c`` with
``eco/b0/rtl.patch`` and ``eco/b0/tb.patch`` applied as ``make b0-sources``
applies them. The b0 figures come from ``signoff/wqu_bank_b0.toml`` and
``signoff/wqu_b0.toml``. The a0 ones come from a scratch configuration that
includes ``signoff/wqu_bank.limits.toml`` and runs the patched bench on a0's
RTL.

Bench changes
-------------

The b0 bench lives entirely in ``eco/b0/tb.patch``, so a0's ``tb/`` stays as
it was signed off. The model takes the revision from ``+rev=b0`` (a0 when the
plusarg is absent). The ID register reads 0x5751_00A0 in both revisions
(Aracari-WQU interface, Register map), so the bench cannot tell the revision
from the block and is told instead. A bench may have twelve runs at most and
a0 already uses all twelve, so ``+test`` now takes a list, and each b0 test
runs after an a0 test (``+test=semantics,b0_edges``). ``designs/wqu_bank_b0.json``
and ``designs/wqu_b0.json`` carry these runs, each with ``+rev=b0``.

Most b0 cases are judged by a serial check. It collects every answer for one
queue and searches for one order in which every answer is the one that the
revision gives at its place. Each port's requests and the ring writes keep
the order in which they were sent. This is the interface's rule that claims
taking effect together behave as if taken one after another (Aracari-WQU
interface, Order), so the check pins down the trimmed claim, the empty ones
behind it and every old C.

============= ==============================================================================
test          cases
============= ==============================================================================
b0_edges      A = 0 (claims of 1, 2, 63 and 0), n = A + 1 and then n = A for 13 values of A
              from 1 to 62 across the 2^32 wrap, A from 63 to 300 around 256, the grant,
              refusal and low-water counters over one partial grant, a staged partial
              grant, and a disabled queue with 20 entries between its cursors
b0_groups     four claims merged into one group behind publishes to disabled queues, with
              the trimmed claim at each age place 0 to 3 and the emptied claim at each
              place, mixed counts with zeros, and a publish in the window behind a claim
              that asks for more than A
b0_stream     bursts of claims from eight ports to one queue, so that each group decides
              on the cursor written the cycle before, with A from 0 to 700 (from 127 to
              255 every trim falls in a replayed group), and bursts mixed with publishes
b0_ring       four ports keep claiming while the ring writes P and then C of the queue
b0_random     claim-heavy random traffic on queues of depth 4 to 64, with
              reconfiguration, ring reads and AXI errors
============= ==============================================================================

In b0_groups the bank's merge counter tells when the four claims were decided
together. In run r18 every trial merged, and every place was reached both
trimmed and emptied. b0_ring placed 2 to 9 granted claims behind each write
of C, among 796 to 1,048 claims a trial, and b0_random answered 15,571 claims
partial, 3,563 of them with entries granted.

Results
-------

======================= ================== ======================= ==============
bench                   a0 RTL, a0         a0 RTL, ``+rev=b0``     b0 RTL, b0
======================= ================== ======================= ==============
the twelve runs         pass               9 of 12 fail            pass
b0_edges alone          pass               fail, 10 own errors     pass
b0_groups alone         pass               fail, 4 own errors      pass
b0_stream alone         pass               fail, 2 own errors      pass
b0_ring alone           pass               fail, 3 own errors      pass
b0_random alone         pass               fail, model errors      pass
======================= ================== ======================= ==============

On the a0 RTL with ``+rev=b0`` the three runs that pass (workload, latency and
reset_sweep) never ask for more than A. Each b0 test run alone fails on its own
checks as well as the model's (they stop at 20 errors), for example::

    ERROR at 1419.3 ns, cycle 1278: a = 1, n = a + 1, claim of 2 with 1 available: expected status 1 granted 1 old fffffffe, got status 1 granted 0 ...
    ERROR at 1923.6 ns, cycle 1731: bank 2, four claims of 26 with 20 available: no serial order of the 4 requests gives these answers ... (revision b0)

On b0, ``signoff run --only design,bench`` passes for both levels (15 of 15
items for the bank, 16 of 16 for the top), in 20.6 and 23.5 s of simulation
against a0's 17.4 s. The workload's rates are the same on both revisions:

================================ ======= ======= ========
figure                           a0      b0      target
================================ ======= ======= ========
bench_hot_claims_per_kcycle      2000    2000    >= 1990
bench_uniform_claims_per_kcycle  4883    4883    >= 3980
bench_claim_latency_cycles       11      11      <= 12
================================ ======= ======= ========

The workload, latency and reset_sweep runs print the same log on a0 and b0, to
the cycle of their last response and their counts of grants, staged
descriptors and AXI reads. None of their claims asks for more than A, so this
shows that b0 keeps a0's timing there. The other runs part at the first claim
past P.

Mutants and coverage
--------------------

``signoff run signoff/wqu_bank_b0.toml --only mutants -j 3``::

    PASS  mutants      2 of 2 items passed, 297 s
            note: survivor 12 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_slots.slot_consumed_q
            note: survivor 16 (all): wqu_bank_cursor.sv:321: u_cursor.disabled stuck at 0 in '!disabled', in the logic of u_cursor.new_a_step

============ ============= =========== ======
draw         caught        bar         result
============ ============= =========== ======
all          28 of 30      85%         93.3%
control      20 of 20      70%         100%
============ ============= =========== ======

Neither survivor changes an answer, so no test can catch it, although the
check's proof did not finish on either. Mutant 12 drops the reset write of the
consumed mask of local queue 69 and writes local queue 68's twice. A consumed
mask is read only after a line request of its queue has written it, so its
reset value never shows. Mutant 16 lets a publish to a disabled queue move the
cursor register, but a disabled queue has a depth of 0, so a publish of 1 or
more never fits and a publish of 0 moves nothing.

The mutant next to 16, a claim to a disabled queue that moves C, was caught
only by chance in run ``short``, where a random reconfiguration disables a
queue. b0_edges now claims from a disabled queue with 20 entries between its
cursors and reads both cursors back. Put in by hand, that mutant fails run
``semantics,b0_edges`` at once::

    ERROR at 91259.6 ns, cycle 82142: ring: read of 08b9 returned cb08983f, expected cb08982b

A second draw (``--seed 2``) passes too, at 26 of 30 and 17 of 20, with seven
survivors. Four are in a0's slot bookkeeping and act on one local queue each
(80 and 13 among them): a consumed mask that a cursor write leaves incomplete
while a line is on its way, or that another queue's claim sets. One
lets a configuration access ask for a line, which only fetches early. One
changes a replay and a line request, and no answer, when A is exactly 1024 or
1025 behind a group of its own queue. The last is a subset sum of claims 0 and
2, which b0 never reads, since its groups always run from the oldest claim.
Catching the first four needs a cursor write during a line read on every local
queue, about 6 s more simulation in the sweeps, and no test does that yet.

All twelve runs cover 99.85% of the b0 bank's lines (663 of 664) and 99.60%
of its branches (246 of 247). The one line left is a0's, in the configuration
decode.

Protocol models
---------------

Both models hold the grant rule as ``REVISION_B0``, which is now false by
default. ``make model`` runs the seven a0 runs and repeats with b0's rule the
five whose claims can ask for more than A. Times are with three threads.

================== ============ ======== ============ ========
run                a0 states    a0 time  b0 states    b0 time
================== ============ ======== ============ ========
messages-refill    356,414      13 s     356,414      13 s
messages-order     97,788       3 s      97,788       4 s
messages-queues    1,702,150    114 s    1,702,150    124 s
pipeline-slots     3,090,264    182 s    2,677,211    164 s
pipeline-plenty    2,168,966    124 s    1,899,677    119 s
pipeline-cursors   2,821,862    92 s     not run      \-
pipeline-bypass    1,372,068    44 s     not run      \-
================== ============ ======== ============ ========

All twelve pass. The message model keeps no granted count, and a trimmed claim
moves the cursors as a smaller claim would, so both rules reach the same
states there. The pipeline model checks every B3 decision against a reference
that applies the same rule. A new cover, a claim group in B3 that asks for more
than A while A is above 0, is met in every run. With B3 left on a0's rule
against a b0 reference, pipeline-plenty-b0 fails after 5,709 states ("cursor
update lost or taken twice"). pipeline-cursors and pipeline-bypass use claims
of one entry, which both rules decide alike, so they have no b0 run.

What failed or was not run
--------------------------

* The seven survivors of the second mutant draw have no better tests.
* Gate-level simulation, coverage at the top and the rest of sign-off on b0
  were not run here.
* The bench does not compare b0's timing with a0's cycle by cycle in general.
  Only the three runs above print the same log.
