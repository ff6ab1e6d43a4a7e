Aracari-WQU cursor loop
=======================

Every bank decides one group of requests to one queue a cycle, and a group to
the queue updated in the previous cycle must see the new cursors. So the bypass
select, the grant decision and the 32-bit add of B3 have to close in one cycle
of 1,111 ps at SS, back into the cursor register. The specification keeps at
least 100 ps of setup slack on this loop at sign-off for the b0 change. This
note describes how revision a0 closes the loop, as built in the RTL, with its
slack by run, and the plan of the b0 change to it.

How a0 closes the loop
----------------------

The loop lives in ``wqu_bank_cursor`` (B2 and B3) and its grant lookup
``wqu_bank_grant``. We keep everything that does not depend on the previous
cycle's update out of B3, and we keep the full adds out of the path that feeds
back.

**B2 registers its inputs.** The cursor SRAM word holds {A, C}, with P formed
as C + A where a publish response or a cursor read needs it. B2 registers the
word, so the loop starts at a flop and not at the SRAM's 218 ps
clock-to-output. The two older updates whose SRAM writes the read raced (the
cursor register ``d1_*`` and its copy ``d2_*``) are bypassed here, in B2. Only
the update now in B3 is left for B3, and B2 flags it from registered queue
indices (``g2_bypass_q``).

**B2 precomputes the grant.** B2 adds the counts of the group's claims in
pairs and then forms all fifteen subset sums, one for each mask of the four
claims (``sums[m]``, at most 252). It compares the low byte of A with each of
them (``exceeds[m]``, the borrow of A[7:0] - sums[m]) and registers two flags,
A of 256 or more and A of 1,024 or more. For a publish it registers D - n.
B3's grant decision is then a lookup in registered compare results, with no
add. It decides on min(A, 255), which is enough for four counts of at most 63.

**The cursor register holds base plus step.** B3 does not add the granted
total to C or subtract it from A. It stores C as a 32-bit base and an 8-bit
step, and A as a 32-bit base, a 10-bit step and a borrow. A claim group with
granted total T stores T as the step of C and ~T with a borrow of one as the
step of A, so A - T needs no add in B3 either. The full 32-bit adds that
resolve the register (``d1_c`` and ``d1_a``) run in the next cycle, ahead of
the cursor SRAM write and of B2's bypass. The only add left in the loop is the
one that resolves the register for a group right behind its own queue's
update: B3 selects the resolved register in place of the B2 cursors.

**Two flags go with the register.** ``d1_a_plenty_q`` is set when the update
left A at 256 or more, and ``d1_published_q`` when the line of the new C is
fully published (P - 4L at least 4). B3 forms both for every grant pattern from
the low ten bits of A and a flag for 1,024 or more, taken from the register by
an 11-bit add, and selects them by the grant. With T the step of the pattern,
the compares are A >= 256 + T and A + ((C + T) mod 4) >= 4 + T on eleven bits,
where nothing wraps, so both are false whenever T exceeds A.

**A group behind its own queue replays unless A is plentiful.** When the
update just ahead left A at 256 or more, every claim of the group fits, so the
group goes straight on and the grant needs no compare. Otherwise the group
waits one cycle in B3 while B2 compares again against the resolved register,
and B1 holds its group and reads the SRAMs again. In that cycle B2 reloads all
of its cursor registers from the resolved register, not only the compares:
``g2_c_q`` takes ``d1_c``, ``g2_a_q`` takes ``d1_a``, the two flags of A are
formed from it and ``g2_bypass_q`` is cleared. The replayed group then decides
from B2's registers alone, like a group that never met the bypass. A publish
in that position always replays, because its compare needs D. A hot queue
with plenty available never replays.

A group to a disabled queue (depth code 0) never replays. The step select
takes its step only for a claim group of an enabled queue, so such a group
writes the cursors back unchanged, and B4 answers each of its requests error
from ``g3_code``.

The worst path of the loop at sign-off starts at ``g2_bypass_q``, goes through
its buffer tree (fanouts of 26, 20, 31 and 29) to the select of A's low bits,
through the compare of A with 256 plus each step, and ends at
``d1_a_plenty_q``. The flow measures the loop at the D pins of ``d1_c*`` and
``d1_a*`` (``cursor_loop_pins`` in ``flow/wqu_bank/settings.tcl``).

========================= ============ =========
stage                     loop slack   run
========================= ============ =========
placement                 +198.4 ps    r02
clock tree, repaired      +174.5 ps    r07
global route              +139.2 ps    r07
routed, extracted         +153.0 ps    r07
routed, extracted         +160.4 ps    r09
clock tree, repaired      +180.3 ps    r14
global route              +138.2 ps    r14
sign-off, SS, func        +170.4 ps    r14
========================= ============ =========

The rows before sign-off are the flow's own reports. In runs r02 and r14 the
worst loop path ends at ``d1_a_plenty_q``. In run r14's sign-off the
other B3 and B2 registers of the loop keep at least this much at SS:

=============================================== ========== =================
endpoint                                        slack      from
=============================================== ========== =================
``d1_a_plenty_q`` (worst of the loop)           +170.4 ps  ``g2_bypass_q``
``d1_a_step_q``                                 +206.9 ps  ``g2_bypass_q``
``d1_c_step_q``                                 +210.8 ps  ``g2_slots_q``
``d1_a_base_q``                                 +277.9 ps  ``u_cfg/addr_q``
``d1_c_base_q``                                 +393.4 ps  ``d1_c_step_q``
``d1_published_q`` (B3, read only by B4)        +136.9 ps  ``g2_bypass_q``
``g2_exceeds_q`` (B2's compare of a replay)     +128.3 ps  ``g2_kind_q``
=============================================== ========== =================

The bank signs off with +15.0 ps worst setup slack (run r14), on the clock
gate enables of the slot state, outside the loop.

The b0 change
-------------

Revision b0 grants a claim min(n, A) and decides a group in age order, so the
first claim that does not fit is trimmed to what the older grants left, and the
claims behind it get nothing (Aracari-WQU interface, Claim). The requirements
limit the change to about 150 gates and a few flops in the bank master, made
by script on the routed database.

A trimmed group always has A below its total, so below 256, and it never takes
the bypass: a group right behind its own queue's update goes straight on only
with A of 256 or more, and otherwise replays and then decides from B2's
registers. So everything the trim needs comes from B2 registers (``g2_a_q``,
``g2_sums_q`` and the compares), and none of it passes the bypass select or
the add. For a replayed group ``g2_a_q`` is the A that the update ahead left,
reloaded in the replay cycle. With C = 100 and P = 110, a claim of 4 and then
a claim of 8 one cycle later give ok 4 at old C 100, then the second replays,
reads A = 6 and is granted 6 at old C 104, partial, which leaves C = P = 110.
The change has three parts.

* The grant lookup goes. Every claim of the group takes effect, so ``grant``
  becomes the group's slots (``g2_slots_q``), and the chain of four dependent
  lookups is replaced by ``fits[k]``, set when claims 0 to k fit together,
  which reads the compares of the four prefix masks 1, 3, 7 and 15 only.
* B3 cuts the prefix sums at A. Where claims 0 to k do not fit, the prefix sum
  becomes A (``taken_sums``). The step of the cursor register takes the cut sum
  of the whole group, min(total, A), through the existing step select. The
  plenty and published flags keep comparing against the full sums: for a
  trimmed group the full total exceeds A, so both come out false, which is what
  a group that leaves A at 0 and C at P must give. For example, with C = 101
  and P = 103, merged claims of 1 and 8 leave C at 103, and the published
  compare reads 2 + 2 >= 4 + 9, which is false, so the bank asks for line 25
  only once a publish has passed index 103.
* B3 hands B4 a decided group. Each claim's granted count is the difference of
  two cut prefix sums (its count, the rest of A for the trimmed claim, 0
  behind it), and goes to ``g3_count``. The cut sums go to ``g3_sums``, so B4
  takes every claim's old C and the group's total from them as before, and the
  claims behind a trimmed one start at P. A new flag ``g3_partial`` marks the
  claims granted less than they asked for, and B4 answers those partial and
  counts them as refusals.

======================= ============================== =====================================
signal                  a0                             b0
======================= ============================== =====================================
``grant``               whole grants, by a chain of    ``g2_slots_q``
                        four lookups
``fits`` (new)          \-                             claims 0 to k fit, from four compares
``avail_big``           bypass or A of 256 or more     also set for a group without claims
``taken_sums`` (new)    \-                             sums 1, 3, 7, 15 cut at A
``d1_c_step_q`` D,      step of the full sums          step of the cut sums, select
``d1_a_step_q`` D       by the grant                   ``g2_slots_q``
``d1_a_plenty_q`` D,    full sums, selected by the     unchanged logic, select
``d1_published`` D      grant                          ``g2_slots_q``
``g3_count`` D          ``g2_count_q``                 differences of the cut sums
``g3_sums`` D           ``g2_sums_q``                  cut sums
``g3_grant`` D          grant                          ``g2_slots_q``
``g3_partial`` (new)    \-                             4 flops
B4 status, refusals     refused when not granted       partial when ``g3_partial``
======================= ============================== =====================================

B2, the bypass select, the 32-bit adds, the cursor register's format, the
replay rule, the descriptor slots and the counters are unchanged. The eleven
compares of B2 for masks that are not prefixes are no longer read, and
``g3_grant`` and ``g3_slots`` now hold the same value. A claim group to a
disabled queue needs no new term. Its grant is ``g2_slots_q`` and its cut
counts reach ``g3_count``, but the step select still holds its step at 0 and
B4 still answers error, stages nothing and counts no grant or refusal for it. B4 keys
the grant and low water counters on ``g3_count``, which is now the granted
count, so a claim granted 0 counts in neither, with or without ``g3_grant``.

Gates and flops
~~~~~~~~~~~~~~~

We counted the new logic as the ECO adds it to the a0 netlist: each cone takes
a0's nets as inputs and drives the D pins named above. We mapped the cones by
hand to ASAP7 LVT cells, one AO22 for each bit of a 2:1 select and a ripple
subtract of XNOR2 and MAJ cells, and Yosys proved each mapped cone equivalent
to the same cone in RTL. The same
cones mapped by ABC in area mode (``abc -liberty`` on the LVT SS Liberty) come
out larger, because ABC builds each select bit from an AND2 and an AO21.

================================================ =========== =========== ===========
cone                                             by hand     ABC         built, r22
================================================ =========== =========== ===========
prefix fits (replaces the grant chain)           5           5           9
cut prefix sums, 32 bits                         36          68          48
granted counts (three 6-bit subtracts), partial  79          90          51
B4 status bit 0 and refusal events               8           8           7
drivers of the four grant nets                   \-          \-          4
hold buffers of the four partial flags           \-          \-          4
total                                            128         171         123
================================================ =========== =========== ===========

The change adds 4 flops (``g3_partial``) and deletes the grant chain, 36 cells
in the routed a0 bank. Before the cells are mapped, the patched bank holds
exactly those 4 flop bits more than a0 (Yosys ``proc``, ``flatten`` and
``stat -width`` on both). The review rows B1 to B6 (Aracari-WQU design review)
needed no change to the RTL. Whole-module syntheses of a0 and b0 move by more
than the change itself, since the flow's timing-driven ABC maps each module
anew (an unchanged module moved by up to 250 cells between runs), so they are
no measure of the ECO. Run r19 took its patch from them and added 533 cells.

The cones as built (``eco/b0/cones.v``, run r22) differ from the count where
the routed netlist asked for it:

* The step select reads the sums of masks 7 and 15 inverted, at a NAND2 on
  the register's QN net, so those two masks also get their cut in the other
  polarity (16 AO22). The true cuts are AOI22 cells on the QN nets of
  ``g2_sums_q`` and ``g2_a_q``, so they need no inverter.
* The select needs both polarities of each fit: one AND4 of the bypass, big
  and kind flags, then a NAND2 and an AND2 for each prefix.
* Each subtract is a ripple of full adders (FAx1) whose borrow alternates in
  polarity, ten cells and three operand inverters. The partial flag of a
  claim is two AND3 and an AOI211.
* The grant nets keep their a0 loads and buffers, and each takes an inverter
  from the QN of ``g2_slots_q``. The register's true net lies behind two hold
  buffers, which cost the first layout of run r19 164 ps on the loop.
* Each partial flag passes an HB4xp67 on its way to ``g3_partial``. Its
  count and slot registers are clocked through a clock gate, ahead of the
  free leaf of the new flops, and the first layout of run r22 missed hold
  there by 0.4 ps at FF.

With the 4 flops and the 8 BUFx2 that the ECO stage put on scan paths whose
load the patch removed, run r22 adds 135 cells and removes 83: the grant chain (36),
the ``avail_big`` gate, the inverters of the eleven compares that are no
longer read, and the inverters and hold buffers that took ``g2_count_q`` to
``g3_count``. That is within the requirements' 150 gates and a few flops
(154 in the sign-off configuration) and the 770 cells of 2% of run r14's
38,510.

Loop timing of b0
~~~~~~~~~~~~~~~~~

Taken against run r14's sign-off paths at SS, the change lengthens no path into
the loop registers. The worst path, ``g2_bypass_q`` to ``d1_a_plenty_q``, keeps
its logic: only its last select moves from the grant chain to the
``g2_slots_q`` flop, which arrives earlier (in a0 the path from ``g2_slots_q``
through the chain to ``d1_a_plenty_q`` already had +256.4 ps). The steps gain one AO22 on the sums inputs of their
select, whose paths had +682.2 ps in a0, and lose the chain on the select
side. The new cut takes ``g2_bypass_q`` through the ``avail_big`` gate, one
NAND2, one inverter and the AO22, which is no deeper than the chain of a0
that it replaces on that path. A synthesis of both revisions with ideal clocks
gives the same order: the claim paths of the loop from ``g2_bypass_q`` have
+337.9 ps in a0 and +479.6 ps in b0.

============================================ ============ ================= ========
endpoint, SS                                 a0, run r14  b0, estimated     limit
============================================ ============ ================= ========
loop, ``d1_c*`` and ``d1_a*`` (worst)        +170.4 ps    +170.4 ps         100 ps
``d1_a_step_q``, ``d1_c_step_q``             +206.9 ps    +206.9 ps or more 100 ps
``d1_published_q``                           +136.9 ps    +136.9 ps         0 ps
loop after the ECO, run r19                  \-           +161.1 ps         100 ps
loop after the ECO, run r22                  \-           +148.3 ps         100 ps
steps after the ECO, run r22                 \-           +456.8 ps         100 ps
``d1_published_q`` after the ECO, run r22    \-           +117.3 ps         0 ps
============================================ ============ ================= ========

The estimates leave out the wires and the placement of the new cells. The new
loads on the loop's own nets are to be kept off them: the cut reads
``g2_a_q[7:0]``, which is an input of the select of A on the worst path, so
its new loads go behind a buffer, and the kind term joins the existing
``avail_big`` gate rather than loading ``g2_bypass_q`` again. The B3 region is
kept at a lower placement density for this change (Aracari-WQU design plan,
Floorplan).

Run r22 followed neither of those two rules. Its fit gate reads the QN net of
``g2_bypass_q`` ahead of the buffer tree, and its cuts read the QN nets of
``g2_a_q`` with no buffer. The worst path kept its cells and its clocks, yet
lost 22.1 ps against run r14, and ``d1_published_q`` on the same tree lost
19.6 ps. About 19 ps of it lies on the QN net of ``g2_bypass_q``, which went
from 1.9 to 4.2 fF. The steps, with ``g2_slots_q`` as their select, gained
250 ps.
