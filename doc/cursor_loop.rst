Aracari-WQU cursor loop
=======================

Every bank decides one group of requests to one queue a cycle, and a group to
the queue updated in the previous cycle must see the new cursors. So the bypass
select, the grant decision and the 32-bit add of B3 have to close in one cycle
of 1,111 ps at SS, back into the cursor register. The specification keeps at
least 100 ps of setup slack on this loop at sign-off for the b0 change. This
note describes how the bank closes the loop, as built in the RTL, with its
slack, and the b0 change to it.

How the loop closes
-------------------

The loop lives in ``wqu_bank_cursor`` (B2 and B3) and its grant lookup
``wqu_bank_grant``. We keep everything that does not depend on the previous
cycle's update out of B3, and we keep the full adds out of the path that feeds
back. Every group spends exactly one cycle in B3, whatever the cursors are, so
no port's timing depends on A.

**B2 registers its inputs.** The cursor SRAM word holds {A, C}, with P formed
as C + A where a publish response or a cursor read needs it. B2 registers the
word, so the loop starts at a flop and not at the SRAM's 218 ps
clock-to-output. The two older updates whose SRAM writes the read raced (the
cursor register ``d1_*`` and its copy ``d2_*``) are bypassed here, in B2. Only
the update now in B3 is left for B3, and B2 flags it from registered queue
indices (``g2_bypass_q``).

**B2 precomputes the grant.** B2 adds the counts of the group's claims in
pairs and then forms all fifteen subset sums, one for each mask of the four
claims (``sums[m]``, at most 252). It subtracts each of them from A and
registers the results (``g2_margin_q[m]``, nine bits). For a publish it
registers the room D - A - n (``g2_space_q``). A claim mask fits when its
margin is not negative, and a publish fits when its room is not negative, so
B3 decides a group read in B2 from registered sign bits, with no add. The
margins take A as min(A, 511) and are held at 255 from above, and the room is
held between -256 and 255. Neither changes a decision, because four counts of
at most 63 move A by at most 252 (see below).

**A group behind its own queue adds the change ahead.** A group right behind
an update of its own queue cannot take that update's A in B2, since B3 decides
the update in the same cycle. B2 then forms the margins and the room against
the A that the group in B3 starts from: its own B2 cursors, or the resolved
register when it is itself behind its own queue. The change of A that the
group ahead makes is held by the cursor register as its step (below), and B3
adds it. A margin m fits when m + step + 1 >= 0, and the room fits when
room - (step + 1) >= 0. These are ten-bit compares between two registers. For
example, with C = 100 and P = 110, a claim of 4 is followed one cycle later by
a group of claims of 5 and 2. B2 takes the margins against A = 10: 5 for the
claim of 5, 8 for the claim of 2 and 3 for both. The first group is granted 4,
so the step says -4, and B3 finds 5 - 4 = 1, 8 - 4 = 4 and 3 - 4 = -1. The
claim of 5 is granted, and the claim of 2 is refused in revision a0, as if
both had been decided one after another on A = 6.

**The cursor register holds base plus step.** B3 does not add the granted
total to C or subtract it from A. It stores C as a 32-bit base and an 8-bit
step, and A as a 32-bit base and a 10-bit step that is one less than the
change of A. A claim group with granted total T stores T as the step of C and
~T, which is -T - 1, as the step of A. A publish that fits stores n - 1, and
every other group -1. So A - T needs no add in B3, and the add that resolves A
always takes a carry in of one. The full 32-bit adds that resolve the register
(``d1_c`` and ``d1_a``) run in the next cycle, ahead of the cursor SRAM write
and of B2's bypass. The only add left in the loop is the one that resolves the
register for a group right behind its own queue's update: B3 selects the
resolved register in place of the B2 cursors.

**A flag goes with the register.** ``d1_published_q`` is set when the line of
the new C is fully published (P - 4L at least 4). B3 forms it for every grant
pattern from the low ten bits of A and a flag for 1,024 or more, taken from the
register by an 11-bit add, and selects it by the grant. With T the step of the
pattern, the compare is A + ((C + T) mod 4) >= 4 + T on eleven bits, where
nothing wraps, so it is false whenever T exceeds A.

A group to a disabled queue (depth code 0) takes no step. The step select
takes its step only for a claim group of an enabled queue, so such a group
writes the cursors back unchanged, and B4 answers each of its requests error
from ``g3_code``.

**A configuration access stands alone.** The window issues one only after a
cycle with no issue, and issues nothing in the cycle after it. So a cursor
write is never right behind or right ahead of a group in the loop, and it
takes its operands from B2. B3 forms A after a write of C and A after a write
of P side by side, and the written word selects one of them at the end.

The flow measures the loop at the D pins of ``d1_c*`` and ``d1_a*``
(``cursor_loop_pins`` in ``flow/wqu_bank/settings.tcl``), and its setup repair
holds those paths to 150 ps (``loop_margin``): the 100 ps above, about 28 ps
that the loop loses from placement to sign-off and 22 ps for the b0 ECO.
Without that bound the repair stops at the 10 ps setup margin, and the loop
kept 82 ps after the clock tree (run r26). Synthesis builds the ten-bit
compares as ripple adders of MAJ cells (about 250 ps), so the worst recursive
path starts at ``d1_a_step_q``, goes through the compare of the step with a
margin, the grant and its buffer tree, and ends at the step select.

The routed bank of run r26 gives these slacks at SS, with the extracted
parasitics on the final database:

=================================== ========== ==============================
endpoint                            slack      path from
=================================== ========== ==============================
``d1_a_base_q`` (cursor write)      +140.9 ps  ``u_cfg/wdata``
``d1_a_step_q``                     +205.8 ps  ``d1_a_step_q``
``d1_c_step_q``                     +220.0 ps  ``d1_a_step_q``
``d1_c_base_q``                     +291.5 ps  ``d1_c_step_q``
=================================== ========== ==============================

These slacks are estimates. The loop starts and ends at flops, but the bank's
timing runs on SRAM models with a typical view only, derated 10% at every
corner, and the clock arrival at the loop's registers comes from the same
tree as the SRAM clock pins. The cursor SRAM's read data (registered in B2)
and its write data and address (from the resolved register) end or start at
SRAM pins and lie outside the loop.

The b0 change
-------------

Revision b0 grants a claim min(n, A) and decides a group in age order, so the
first claim that does not fit is trimmed to what the older grants left, and the
claims behind it get nothing (Aracari-WQU interface, Claim). The requirements
limit the change to about 150 gates and a few flops in the bank master, made
by script on the routed database.

A trimmed group always has A below its total, so below 256, and the low byte
of the A it starts from is exact. B3 already holds that A as ten bits for the
published flag (``avail_low``): ``g2_a_q`` for a group read in B2, and the
cursor register resolved by the 11-bit add for a group behind its own queue's
update. The trim reads those bits and the B3 compares, so it needs no new add.
With C = 100 and P = 110, a claim of 4 and then a claim of 8 one cycle later
give ok 4 at old C 100. The second group's margin is 10 - 8 = 2 in B2, and B3
finds 2 - 4 < 0, so it does not fit and is granted the 6 that are left, at old
C 104, partial, which leaves C = P = 110. The change has three parts.

* The grant lookup goes. Every claim of the group takes effect, so ``grant``
  becomes the group's slots (``g2_slots_q``), and the chain of four dependent
  lookups is replaced by ``fits[k]``, set when claims 0 to k fit together,
  which reads the compares of the four prefix masks 1, 3, 7 and 15 only. A
  group without claims fits whole (a new input ``claims`` of the grant), so
  that its counts reach B4 uncut.
* B3 cuts the prefix sums at A. Where claims 0 to k do not fit, the prefix sum
  becomes the bits of A that their total can have (``taken_sums``): A[5:0]
  for claim 0, A[6:0] for claims 0 and 1, and A[7:0] for the others. The step of the cursor register takes the
  cut sum of the whole group, min(total, A), through the existing step select,
  so the next group of the queue sees a change of -A and starts from 0. The
  published flag keeps comparing against the full sums: for a trimmed group
  the full total exceeds A, so it comes out false, which is what a group that
  leaves A at 0 and C at P must give. For example, with C = 101
  and P = 103, merged claims of 1 and 8 leave C at 103, and the published
  compare reads 2 + 2 >= 4 + 9, which is false, so the bank asks for line 25
  only once a publish has passed index 103.
* B3 hands B4 a decided group. Each claim's granted count is the difference of
  two cut prefix sums (its count, the rest of A for the trimmed claim, 0
  behind it), and goes to ``g3_count``. The cut sums go to ``g3_sums``, so B4
  takes every claim's old C and the group's total from them as before, and the
  claims behind a trimmed one start at P. The sums of the masks of claims 1, 2
  and 3 alone take those claims' granted counts. B4 never reads them, since
  slots fill from claim 0. A new flag ``g3_partial`` marks the
  claims granted less than they asked for, and B4 answers those partial and
  counts them as refusals.

======================= ============================== =====================================
signal                  a0                             b0
======================= ============================== =====================================
``grant``               whole grants, by a chain of    ``g2_slots_q``
                        four lookups
``fits`` (new)          \-                             claims 0 to k fit, from four compares
``claims`` (new)        \-                             all four fits set without claims
``taken_sums`` (new)    \-                             sums 1, 3, 7, 15 cut at ``avail_low``
``d1_c_step_q`` D,      step of the full sums          step of the cut sums, select
``d1_a_step_q`` D       by the grant                   ``g2_slots_q``
``d1_published`` D      full sums, selected by the     unchanged logic, select
                        grant                          ``g2_slots_q``
``g3_count`` D          ``g2_count_q``                 differences of the cut sums
``g3_sums`` D           ``g2_sums_q``                  cut sums, granted counts for
                                                       masks 2, 4 and 8
``g3_grant`` D          grant                          ``g2_slots_q``
``g3_partial`` (new)    \-                             4 flops
B4 status, refusals     refused when not granted       partial when ``g3_partial``
======================= ============================== =====================================

B2, the bypass select, the 32-bit adds, the cursor register's format, the
descriptor slots and the counters are unchanged. The margins of the eleven
masks that are not prefixes and their B3 compares are no longer read, and
``g3_grant`` and ``g3_slots`` now hold the same value. A claim group to a
disabled queue needs no new term. Its grant is ``g2_slots_q`` and its cut
counts reach ``g3_count``, but the step select still holds its step at 0 and
B4 still answers error, stages nothing and counts no grant or refusal for it. B4 keys
the grant and low water counters on ``g3_count``, which is now the granted
count, so a claim granted 0 counts in neither, with or without ``g3_grant``.

Gates and flops
~~~~~~~~~~~~~~~

We mapped the change by hand to ASAP7 LVT cells, as cones that take a0's nets
as inputs and drive the D pins named above (``eco/b0/cones.v``), and
``flow/eco_b0_cones.py`` proves them equal to the b0 netlist on the routed a0
database before the ECO stage lays them in. Whole-module syntheses of a0 and
b0 move by more than the change itself, since the flow's timing-driven ABC
maps each module anew, so they are no measure of the ECO.

* The cut's operand is ``avail_low[7:0]``, which a0 holds at the D pins of
  ``g3_a``, since ``cur_a`` and ``avail_low`` share their low bits. The cones
  read it there, so they need no port for a net without a register. Four of
  the eight nets come from a repair buffer, and four straight from the
  inverter at the output of the bypass select, so the new loads sit behind a
  buffer on half of them.
* The fits read the B3 compares of the prefix margins by their RTL names
  (``exceeds[1]``, ``[3]``, ``[7]`` and ``[15]``), because no register holds
  them and a 10-bit compare each would be needed to make them again. The kind
  term is one AND2 of the QN nets of ``g2_kind_q``, and each prefix then takes
  a NAND2 and an AND2 with it.
* The grant nets reach ``g3_grant`` and the step select through repair
  buffers. The cones drive the net in front of those buffers.
* Only the grant chain is removed (37 cells). The eleven non-prefix margins
  (99 flops of ``g2_margin_q``) and their compares are dead in b0 but stay in
  place, because the cones script keeps every dead gate that reads a register.
  The margin registers then keep their loads, and their scan paths their hold
  margin.
* The partial flags have no hold buffers. ``g2_sums_q`` and ``g2_slots_q``
  are now clocked from plain leaves with no clock gate, like ``g3_partial``.

Two rules of the b0 RTL keep the registers as a0 has them. a0 synthesis
merges the register of each claim's count with that of its own mask's sum,
since ``count[k]`` equals ``sums[1 << k]``, and it removes the register bits
that are constant. So a0 holds the counts of claims 0 and 1 in
``g3_count[11:0]`` and those of claims 2 and 3 in ``g3_sums[29:24]`` and
``g3_sums[61:56]``, and has no ``g3_sums[7:6]`` or ``g3_sums[23]``.

* The sum that B4 gets for the mask of claim 1, 2 or 3 alone is that claim's
  granted count. Slots fill from claim 0, so B4 reads only the prefix masks
  and no response changes, and each merged register holds the granted count
  in b0. With the full count there, the change needed 18 more registers and a split
  of the 99 gate pins in ``u_result`` and ``u_slots`` that read the merged
  bits.
* The cut of claim 0 takes 6 bits of A and that of claims 0 and 1 takes 7,
  the bits that their totals can have, so the constant bits stay constant.

The b0 RTL asserts both facts that these rules rely on: every group's slots
fill from claim 0, and a prefix that does not fit leaves A within the bits of
its total.

b0 synthesis names some merged registers after the other half of the pair
(``g3_sums[5:0]`` for a0's ``g3_count[5:0]``, say), and the proof pairs them
by their next state. The change then adds exactly the 4 flops of
``g3_partial``.

================================================ ===========
cone                                             cells
================================================ ===========
prefix fits and the kind term                    9
cut prefix sums                                  53
granted counts (three 6-bit subtracts)           30
partial flags                                    12
drivers of the four grant nets                   4
B4 status bit 0 and refusal events               7
total                                            115
================================================ ===========

Each cut bit is an AO22 or an AOI22 of the fit, the register's true net, the
cut and ``g3_a``'s D net, made in the polarities that its readers in the step
select and the subtracts want. Each subtract is a ripple of full adders
whose borrow alternates in polarity. Claim 2 starts with an inverted borrow,
so that it reads the inverted sums that the step select needs anyway.

On the routed a0 bank of run r26 the proof finds all 6,390 registers, SRAM
pins and outputs equal to the b0 netlist (run r26b). With the 4 flops the patch adds 119 cells,
against 154 in the sign-off configuration, and removes 37. The placed trial
of the ECO stage found no new path under its 15 ps of hold, so it added no
hold buffers, and it kept +176.5 ps on the loop (placement parasitics), where
a0's own path from a cursor write to ``d1_a_base_q`` is still the worst.
