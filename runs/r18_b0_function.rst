r18: revision b0 testbench, rates and mutants
=============================================

Revision b0 trims a claim past P to the entries left and answers partial
(Aracari-WQU interface, Claim). We wrote its tests and the reference model's
revision switch from the interface, ran them on a0 and on b0, took the
workload's three rates on both, ran the mutants check on the b0 bank and ran
the Murphi models with both grant rules. Later the bench gained the design
review's cases for b0 and a slot sweep that catches the survivors of the
second mutant draw, and the bench, mutant and coverage figures below are from
that later bench. The first runs used commit ``fb3ba0c`` and the later ones
commit ``dc421de``, each with ``eco/b0/rtl.patch`` and ``eco/b0/tb.patch``
applied as ``make b0-sources`` applies them. The b0 figures come from
``signoff/wqu_bank_b0.toml`` and ``signoff/wqu_b0.toml``. The a0 ones come
from a scratch configuration that includes ``signoff/wqu_bank.limits.toml``
and runs the patched bench on a0's RTL.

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
              grant, a disabled queue with 20 entries between its cursors, and the review's
              cases B1, B3, B4 and B6
b0_groups     four claims merged into one group behind publishes to disabled queues, with
              the trimmed claim at each age place 0 to 3 and the emptied claim at each
              place, mixed counts with zeros, and a publish in the window behind a claim
              that asks for more than A
b0_stream     bursts of claims from eight ports to one queue, so that each group decides
              on the cursor written the cycle before, with A from 0 to 700 (from 127 to
              255 every trim falls in a replayed group), bursts mixed with publishes, and
              the review's case B2 with its pairs
b0_ring       four ports keep claiming while the ring writes P and then C of the queue
b0_random     claim-heavy random traffic on queues of depth 4 to 64, with
              reconfiguration, ring reads and AXI errors
============= ==============================================================================

Cases from the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows B1 to B4 and B6 of the design review each name a case, and each is now a
directed case of the b0 bench. Every answer is checked against the model of
the revision under test, so the cases run with a0's expectations on a0 and
with b0's on b0. Two claims meant for one group are presented by ports 0 and 1
in the same cycle, right after a claim of 0 from port 7. That claim turns the
lane round robin, so port 0's request takes lane 0 and is decided first. The
bank's merge counter then confirms the group. A request meant for the cycle
after a group waits behind it on the same port, or is sent one cycle later
from another port.

==== ========= ===========================================================================
row  test      case and checks
==== ========= ===========================================================================
B1   b0_edges  depth 16, C = 101, P = 103, no slot valid, and the previous lap's
               descriptor in the ring slot of index 103. Claims of 1 and 8 merged: ok 1 at
               101 and partial 1 at 102, C = P = 103 (a0: refused at 102, C = 102). No read
               of the queue in the next 100 cycles, exactly one after a publish of 1, and
               the claim of 1 after it is staged with its new descriptor
B2   b0_stream depth 16, C = 100, P = 110, claims of 4 and 8 one cycle apart on port 0, no
               merge: ok 4 at 100 and partial 6 at 104 (a0: refused at 104), cursors read
               back. At depth 512, a merged pair of 3 and 2 that leaves A at 0, 1, 62 or
               255, and one cycle behind it the pairs (A + 1, 0), (0, A + 1), (1, A + 1),
               (A + 1, 5), (A, 1) and (63, 63), with counts above 63 cut to 63: 24 trials,
               each with all four answers and two merges
B3   b0_edges  depth 16, C = 0, P = 5, then DEPTH written 0: a claim of 2, two claims from
               port 3 in consecutive cycles and a merged pair, all error with old C 0 and
               nothing staged. C and P read 0 and 5, errors +5, merges +1, every other
               counter +0. After DEPTH 16 again a claim of 2 is ok 2 at 0
B4   b0_edges  depth 8, C = 100, P = 105, a claim of 8 and a cycle later a publish of 4
               from port 1: partial 5 at 100, ok 4 at 105, P = 109, publishes +1 (a0:
               refused, full at 105, P = 105, full +1), counters 0 to 6 and both cursors
               read back
B6   b0_edges  watermark 4 from C = P: a claim of 5, a publish of 2 and a claim of 0, a
               claim of 1, then a claim of 5, with the low-water counter read after each
               step: +0, +0, +1, then +1 (a0: +0)
==== ========= ===========================================================================

A probe on the cursor module's replay, in a scratch copy of the RTL, showed
that the second group of every B2 trial replays (at A = 6, 0, 1, 62 and 255)
and that the publish of B4 replays behind the trimmed claim.

Slot sweep
~~~~~~~~~~

The runs latency, semantics, stream and order each sweep 128 queues from
reset, so together they sweep every local queue of every bank. Each swept
queue now has two more steps. While its line 0 is being read, another enabled
queue of the same bank is granted a whole line (a claim of 4 from a line
start), and the swept queue's claim at slot 2 must still be staged once line 0
lands. After line 5 the queue publishes 8, and while line 6 is being read C is
written to slot 2 of line 7. Line 6 must then land in no slot, so the claim at
the new C is unstaged and asks for line 7, and the claim after line 7 arrives
is staged. The sweep sends the next queue's depth write meanwhile, so the
cursor write waits for it, because the ring takes one access at a time. The
four neighbour queues are set up before the sweep, each at a base of its own.

Reach
~~~~~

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
b0_stream alone         pass               fail, model errors      pass
b0_ring alone           pass               fail, 3 own errors      pass
b0_random alone         pass               fail, model errors      pass
======================= ================== ======================= ==============

On the a0 RTL with ``+rev=b0`` the three runs that pass (workload, latency and
reset_sweep) never ask for more than A. Run alone, b0_edges, b0_groups and
b0_ring fail on their own checks as well as the model's, while b0_stream and
b0_random reach the 20 errors at which a run stops on the model's checks
alone, for example::

    ERROR at 1406.0 ns, cycle 1266: a = 1, n = a + 1, claim of 2 with 1 available: expected status 1 granted 1 old fffffffd, got status 1 granted 0 ...
    ERROR at 1923.6 ns, cycle 1731: bank 2, four claims of 26 with 20 available: no serial order of the 4 requests gives these answers ... (revision b0)

On b0, ``signoff run --only bench`` passes for both levels (15 of 15 items
for the bank, 16 of 16 for the top). The a0 bench, ``signoff/wqu.toml`` with
``tb/`` as signed off, passes 16 of 16. The review's cases and the sweep take
the twelve runs from 890 to 1,077 us of simulated time, most of it in the four
sweeps (39 us each), where every queue waits for a ring write. The b0 benches
took 31.9 s (bank) and 27.2 s (top) of simulation against the limit of 40 s.
The machine was busy with other jobs in that session, and the unchanged a0
bench took 23.7 s there against 17.4 s in the first runs, when b0 took 20.6
and 23.5 s.
The workload's rates are the same on both revisions:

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

Each new case was also run alone, in a scratch copy of the bench with one
test per case, against the other revision's answers and against the fault
that its review row supposed, put into the b0 RTL by hand:

==== ==================== ==================== ===================================================
case a0 RTL, ``+rev=b0``  b0 RTL, ``+rev=a0``  fault of the review row, b0 RTL
==== ==================== ==================== ===================================================
B1   fail, 4 errors       fail, 4 errors       published flag from the full total: fail, 4 errors
B2   fail, 20 errors      fail, 20 errors      ``g2_a_q`` kept through the replay: fail, 20 errors
B3   pass                 pass                 step taken for a disabled queue: fail, 9 errors
B4   fail, 7 errors       fail, 7 errors       none supposed (the row is about the documents)
B6   fail, 3 errors       fail, 4 errors       low water keyed on ``g3_grant``: fail, 3 errors
==== ==================== ==================== ===================================================

B3 answers the same in both revisions, so only its fault shows that it can
fail. Some of the errors::

    ERROR at 1769.3 ns, cycle 1593: depth 16, claims of 1 and 8 merged at C 101 and P 103: 1 line reads before index 103 was published
    ERROR at 3250.2 ns, cycle 2926: staged descriptor differs from the one written for index 00000067 (072984d700000067): ... staged 1 desc 072984d700000057
    ERROR at 1599.6 ns, cycle 1440: depth 16, claim of 4 and then 8 at C 100 and P 110: expected status 1 granted 6 old 00000068, got status 1 granted 10 old 00000068 ...
    ERROR at 5199.6 ns, cycle 4680: claims after DEPTH was written 0 at C 0 and P 5: C and P read 0000000d and 00000005, expected 00000000 and 00000005
    ERROR at 4619.6 ns, cycle 4158: depth 8, claim of 8 at C 100 and P 105, then a publish of 4: bank 1 counter 3 moved by 0, expected 1
    ERROR at 1859.6 ns, cycle 1674: watermark 4: the low-water counter moved by 1 at step 0, expected 0

The first two are B1's fault, where line 25 is read early and the claim after
the publish is handed index 87's descriptor. The fifth is B4 on a0's RTL with
b0's answers expected.

Mutants and coverage
--------------------

Both draws were run on the bench with the review's cases and the new sweep,
``signoff run signoff/wqu_bank_b0.toml --only mutants -j 3`` and the same with
``--seed 2``::

    PASS  mutants      2 of 2 items passed, 428 s
            note: survivor 12 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_slots.slot_consumed_q (Yosys's $memwr_v2, pin ADDR, bit 0 of 7)
            note: survivor 16 (all): wqu_bank_cursor.sv:321: u_cursor.disabled stuck at 0 in '!disabled', in the logic of u_cursor.new_a_step

    PASS  mutants      2 of 2 items passed, 354 s
            note: survivor 1 (all): wqu_bank_cursor.sv:270: bit 1 of a constant inverted in 'whole >= 13'sd1024', in the logic of u_cursor.avail_large (Yosys's $ge, pin B, bit 1 of 12)
            note: survivor 24 (all): wqu_bank_cursor.sv:369: u_cursor.g3_sums[38] inverted (Yosys's $dff, pin Q, bit 6 of 8)
            note: survivor 106 (control): wqu_bank_slots.sv:108: 'g3_kind == CLAIM' stuck at 1, in the logic of u_slots.fill_try

=============== ========= ===== ====== ==============
draw            caught    bar   result earlier bench
=============== ========= ===== ====== ==============
all             28 of 30  85%   93.3%  28 of 30
control         20 of 20  70%   100%   20 of 20
all, seed 2     28 of 30  85%   93.3%  26 of 30
control, seed 2 19 of 20  70%   95%    17 of 20
=============== ========= ===== ====== ==============

None of the five survivors changes an answer that the bench can pin, although
the check's proof did not finish on any of them.

* Mutant 12 (first draw) drops the reset write of the consumed mask of local
  queue 69 and writes local queue 68's twice. A consumed mask is read only
  after a line request of its queue has written it, so its reset value never
  shows.
* Mutant 16 (first draw) lets a publish to a disabled queue move the cursor
  register, but a disabled queue has a depth of 0, so a publish of 1 or more
  never fits and a publish of 0 moves nothing.
* Mutant 1 (second draw) makes the large-A flag read 1026 instead of 1024.
  For A of exactly 1024 or 1025 behind a group of its own queue it changes a
  replay and a line request, and no answer.
* Mutant 24 (second draw) inverts the registered subset sum of claims 0 and 2.
  b0 never reads it, because its groups always take a prefix of their claims
  from the oldest one.
* Mutant 106 (second draw) lets any request or configuration access to an
  enabled queue ask for a line, where only claims, publishes and cursor
  writes may. The bank already asks at the first of those after the line of C
  is fully published, so the extra request can only follow one that a full
  request queue held back, and it only fetches that line early.

The mutant next to 16, a claim to a disabled queue that moves C, was caught
only by chance in run ``short``, where a random reconfiguration disables a
queue. b0_edges now claims from a disabled queue with 20 entries between its
cursors and reads both cursors back. Put in by hand, that mutant fails run
``semantics,b0_edges`` at once::

    ERROR at 91259.6 ns, cycle 82142: ring: read of 08b9 returned cb08983f, expected cb08982b

The four survivors of the second draw in a0's slot bookkeeping are now caught,
each by the sweep run that covers its local queue. Mutants 2 and 107 keep a
cursor write from setting the consumed mask of their queue, and mutant 13
leaves bit 2 out of it, so the line that was on its way lands in the slots
behind the new C. Mutant 92 lets any claim of the bank set the consumed mask
of its queue while that queue's line is being read.

====== ============ ====================== ================================
mutant local queue  caught by run          error
====== ============ ====================== ================================
2      80           ``stream,b0_stream``   stale descriptor staged at new C
13     13           ``latency``            stale descriptor staged at new C
92     56           ``semantics,b0_edges`` slot 2 of line 0 unstaged
107    119          ``order``              stale descriptor staged at new C
====== ============ ====================== ================================

For example, mutants 13 and 92::

    ERROR at 38077.9 ns, cycle 34274: queue 52 from reset, after a write of C: expected unstaged, got status 0 granted 1 old 0000001e staged 1 desc 043447250000001a
    ERROR at 67736.0 ns, cycle 60969: queue 224 from reset: expected   staged, got status 0 granted 1 old 00000002 staged 0 desc 0000000000000000

The same three kinds of fault, put by hand on local queue 13 of every bank,
also fail run ``latency``.

All twelve runs cover 99.85% of the b0 bank's lines (663 of 664) and 99.60%
of its branches (246 of 247), as before the additions. The one line left is
a0's, in the configuration decode.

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

* The five survivors of the two draws have no test. Mutant 106 could show in
  the staged bit of a claim after a line request that a full request queue
  held back, and no test makes that state.
* The wrong revision cannot fail B3, which answers the same in both, so only
  the review's supposed fault shows that its checks can fail.
* Gate-level simulation, coverage at the top and the rest of sign-off on b0
  were not run here.
* The bench does not compare b0's timing with a0's cycle by cycle in general.
  Only the three runs above print the same log.
