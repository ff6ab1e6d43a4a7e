Aracari-WQU design review
=========================

The plan was reviewed against the requirements alone, by working concrete cases
through it: area and pin counts against the floorplan, budgets across the
partition boundaries and corners, the clock and power plans, and the block's own
hazards. Each row gives the failing case, its severity, what changed (or why
nothing did) and the test or run that covers it. Rows R1 to R6 come from a
second reading of the plan and the requirements, in which nothing was run.
Rows B1 to B7 come from a reading of the b0 change in the interface document
and the cursor loop note alone, and rows B1 to B6 were then settled against
the bank's RTL with the b0 patch.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Depth 16, P = C = 24. One entry is published, the bank fetches line 6 and
       stages the previous lap's words at 25 to 27. A later claim at C = 25 gets
       the old descriptor 9 as staged, so item 9 runs twice and item 25 never.
     - high
     - A line is requested only when P - 4L is at least 4. Slot state is valid
       bits, a fill-pending bit and a consumed mask, and a returning line sets
       only slots not consumed since its request.
     - bench run ``stream`` (depths 4, 8, 16, one entry published at a time,
       every staged descriptor checked); the message model's data property
   * - F2
     - Port 0 sends claims A then B to queue 5. They merge, B5 puts A on lane 0
       and B on lane 1, and port 0's round robin takes lane 1 first.
     - medium
     - A bank sends its responses to one port in grant order. Order across banks
       stays free and the tag matches responses to requests.
     - bench run ``order``
   * - F3
     - A first synthesis of 104,000 cells would raise ``WINDOW`` to 12 only to
       add cells.
     - medium
     - None. The window may be 4 to 12 after trial synthesis and the design keeps
       its function at any depth in that range. The hot and uniform rates are
       goals at whatever depth is chosen.
     - first synthesis record (run r01); bench run ``workload``
   * - F4
     - A ring write to queue 511 lands in core cycle 35 after the reset and is
       answered ok. In cycle 127 the clearing sweep zeroes it.
     - high
     - The ring node answers status 1 until the core is out of reset and every
       partition has finished its sweep, from a ready flag synchronized into
       the ring domain.
     - bench runs ``reset_core`` and ``reset_min`` (ring write in the first ring
       cycle after the core reset, repeated until accepted, read back after the
       sweep)
   * - F5
     - ID 0 is issued for queue 7 and the core is reset. ID 0 is given to queue 20
       and the old beat is staged as queue 20's descriptors.
     - high
     - ``rst_n`` is also the AXI link's reset, so the slave is reset with it.
       Requests accepted before a core reset get no response.
     - bench run ``reset_core`` (reset with reads outstanding)
   * - F6
     - Depth 2 at base B. The 32-byte read returns B+16 and B+24, which belong to
       something else, and a claim at C = 4L+2 stages the word at B+16.
     - medium
     - The depth is 0 or a power of two from 4 to 65,536. Any other depth is
       refused on the write.
     - bench run ``semantics`` (depths 1, 2, 3 and 6 refused, depth 4 used)
   * - F7
     - Revision b0 signed off from the a0 configuration has no frozen check, so a
       script that also touched the clock tree or the top would pass.
     - medium
     - b0 has configurations of its own, ``wqu_bank_b0`` and ``wqu_b0``, with the
       same limits, a frozen table and the ECO's own targets.
     - b0 sign-off runs (not yet run)
   * - F8
     - The cursor loop started at the SRAM's 218 ps clock-to-output. With the
       derate, uncertainty and setup, about 26 ps remained against the 100 ps
       kept for the b0 change.
     - high
     - The SRAM data is registered in B2 and the update is in B3, so the loop
       starts at a flop. The claim latency goes from 9 to 10 cycles.
     - cursor loop slack in every placement record (runs r02 and r06)
   * - F9
     - The refill partition was 43.5% utilized in a 190 x 56 um full-width strip,
       and at 52% a full-width strip cannot hold the 46.8 um line buffer.
     - medium
     - The refill partition is about 170 x 56 um, centred on the south edge.
     - floorplan check in CI
   * - F10
     - A 30-bit staged line index per queue is 3,840 flops, more than the first
       cut's bank area allowed.
     - medium
     - The staged index is gone (the consumed mask is about ten flops a queue),
       and the first cut uses 0.36 um2 a flop and 0.08 um2 for other cells.
     - first synthesis record (run r01)
   * - F11
     - The top's own flops were clocked about 200 ps before the partitions'
       flops, so a bank output register into a centre register saw 200 ps of
       skew.
     - medium
     - The top's leaves are delayed to the partitions' pin-to-register latency
       from their abstracts. The top's tree takes that latency from the
       partitions' timing views (their clock tree path arcs). The partitions'
       pins now hang on a branch of their own, clocked earlier than the top's
       flops by the middle of each routed view's clock tree path. Where a
       branch cannot reach its pin that early, the top's own tree is delayed
       at its root. In run r12 the top's flops are at 466.9 ps mean after the
       tree, the bank pins at 258.1 to 259.4 ps against 257.1 ps and the
       refill's at 243.8 against 249.6 ps.
     - flat skew script (``check-clock-tree``, run r17: every flop and SRAM
       clock pin of ``clk`` at 423.2 to 493.7 ps, skew 70.5 ps against the
       100 ps limit; run r16: 436.6 to 520.9 ps, 84.3 ps; run r14: 71.4 ps;
       run r12: 100.7 ps). In run r16 the top's flops (436.6
       to 502.0 ps) span the partitions' (banks 454.8 to 520.9 ps, the
       refill 454.4 to 509.5 ps), so the top's leaves are balanced to the
       partitions; the latest sinks are ``u_bank1``'s, 19 ps after the other
       banks'. The run r12 miss was the refill's own spread, from its
       register file's clocks on a macro tree; run r14 puts every SRAM clock
       pin on the register tree behind a buffer of its own
   * - F12
     - An AXI output from a refill register clocked at 400 ps seemed to reach its
       pin 14 ps before the 550 ps budget, counting from the block pin.
     - medium, not a fault
     - None. Port budgets count from the mean clock arrival at the port
       registers, to which the neighbours' trees are balanced.
     - AXI port budgets in the refill's sign-off run (run r06: sdc and slack
       passed, with the budgets counted from the mean arrival of the routed
       tree) and at the routed top (run r12): its sign-off run passed sdc and
       port skew (25.9 ps), and its AXI paths have +191.4 ps setup and +51.8
       ps hold on the read inputs and +336.5 and +112.4 ps on the address
       outputs at SS, with hold at least +19.1 ps at FF
   * - R1
     - Depth 8, empty. Publish 2, claim 2, publish 6. Line 0 is requested with
       C = 2 and returns with all four slots valid. Claim 2 takes 2 and 3, and
       the next claim finds slot 0 valid and stages descriptor 0 for index 4.
     - high
     - A fill request presets the consumed bits of the slots below C[1:0]
       (Descriptor slots in the design plan).
     - bench run ``stream`` (mid-line fetch case)
   * - R2
     - Depth 4, P = 4, C = 0. GPC0 claims 4 and gets only descriptor 0. GPC4
       writes four new descriptors over entries 1 to 3 and publishes. GPC0 then
       reads new descriptors from memory.
     - high
     - The block cannot see memory, so the interface document states the rules
       for software: producers take turns, write before publishing, and reuse
       an entry only after its consumer has signalled that it read it.
     - interface document, Rules for software; message model's data property
   * - R3
     - The window has one free entry. Lane 0 enters and lane 1 (port 3's publish)
       waits. Port 3's next request, a claim, enters on lane 0 first and misses
       the publish. Under saturated traffic lane 1 can starve.
     - high
     - The lane pair has one ready and both lanes enter the window together,
       lane 0 as the older, and a port gets at most one grant per cycle.
     - bench run ``order`` (publish then claim from one port under load)
   * - R4
     - All 64 reads belong to bank 0 and return back to back. The fill bus sends
       a line a cycle and the bank needs two write cycles a line, so lines would
       have to be dropped.
     - high
     - Each bank has a two-entry fill buffer and returns credits. A line stays in
       the line buffer, with its ID in use, until its bank has a credit.
     - bench run ``axi`` (all reads for one bank, back-to-back returns)
   * - R5
     - One AXI error leaves fill-pending set for good, or the bank asks again
       and the refill engine drops the repeat without an answer.
     - high
     - Every fill request gets a completion (line, error or dropped) that clears
       fill-pending. After an error or drop the queue's hold bit stops a new
       request until C leaves the line.
     - bench run ``axi`` (error, then later lines still stage); message model's
       deadlock property
   * - R6
     - Two merged claims from port 3 are presented on rsp0 and rsp1 together and
       the port's round robin takes lane 1 first.
     - medium
     - A response never goes to one lane while the other lane holds a response
       for the same port.
     - bench run ``order``
   * - R7
     - The first bank flop count (about 5,400) does not fit eight scan chains of
       600, so the first flow run left the fill data registers off the chains.
     - medium
     - Twelve chains a bank and twelve core chains at the top, so every flop is
       on a chain (Scan and clock gating in the design plan).
     - floorplan check in CI (chain count and length)
   * - R8
     - Two responses for one port wait in the two lane buffers at the centre.
       The younger one's lane wins the port's round robin and reaches the GPC
       first, although the bank never presented them together.
     - medium
     - Each lane buffer entry records the older entries of the sibling lane for
       the same port and waits for them (Response path in the design plan).
     - bench run ``order``
   * - B1
     - Revision b0, depth 16, C = 101, P = 103 and no slot valid. Claims of 1
       and 8 are merged and granted 1 and 1, which leaves C at 103, in line 25,
       which is not fully published. ``d1_published_q`` is formed from the full
       total 9, so it sees C = 110 and P - 4L = 103 - 108, which is at least 4
       modulo 2^32. The bank fetches line 25 before index 103 is published, and
       the claim of 103 after its publish is staged with the previous lap's
       descriptor.
     - high, not a fault
     - None. The bank never forms P - 4L from C plus the total. For a step T it
       compares A + ((C + T) mod 4) with 4 + T on eleven bits, where nothing
       wraps, so the flag is 0 whenever the full total exceeds A, which is
       exact for a group that leaves C = P. Here it compares 2 + 2 with 13, and
       line 25 is first asked for by the publish of index 103 (Aracari-WQU
       cursor loop, How a0 closes the loop and The b0 change).
     - AXI check of the b0 bench (every read must be of a fully published line
       that holds C) in every b0 run; bench run ``semantics,b0_edges`` (the
       case above in both revisions, with the ring slot of index 103 holding
       the previous lap's descriptor, no read of line 25 before the publish
       and exactly one after it, run r18)
   * - B2
     - Revision b0, C = 100, P = 110. Claim groups of 4 and then 8 issue to one
       queue in consecutive cycles, so the second replays with A = 6. The b0 cut
       reads ``g2_a_q``, but the cursor loop note has the replay redo only the
       registered compares, and the design plan has the replayed group take the
       resolved cursor register in the update stage. If ``g2_a_q`` still holds
       10, the claim of 8 is granted 10 at old C 104 and C goes to 114, past P.
     - low, documents only
     - The loop no longer replays. The second group is decided in its one
       cycle in B3 on the A that the first group started from plus that
       group's step, and the cut reads ``avail_low``, which is 6 there, so the
       claim of 8 is granted 6 at old C 104, partial, with C = P = 110
       afterwards. The cursor loop note gives this case as its example
       (Aracari-WQU cursor loop, The b0 change).
     - bench run ``stream,b0_stream`` (the case above, and pairs of claims
       right behind a pair that leaves A at 0, 1, 62 and 255, in both
       revisions, besides bursts with A from 127 to 255, run r25)
   * - B3
     - Depth 16, P = 5, C = 0, then DEPTH is written 0 and a claim of 2 arrives.
       The interface document answers it error and leaves C unchanged. The b0
       change lets every claim of a group take effect (``grant`` becomes
       ``g2_slots_q``) and steps C by min(total, A). It names no term that stops
       a group to a disabled queue, so C can move to 2.
     - medium, not a fault
     - None. The step select of B3 takes a step only for a claim group to an
       enabled queue, as in a0, and B4 answers error for a disabled queue,
       stages nothing and counts no grant or refusal, whatever ``g3_grant`` and
       ``g3_count`` hold. The cursor loop note now names that term.
     - bench run ``semantics,b0_edges`` (the case above, with claims alone,
       in consecutive cycles and merged, the cursors and counters read back,
       and claims and a publish to a disabled queue with 20 entries between
       its cursors, run r18)
   * - B4
     - Depth 8, C = 100, P = 105. A claim of 8 is followed by a publish of 4
       from another port. Revision a0 refuses the claim and answers the publish
       full, since 5 + 4 exceeds 8. Revision b0 grants 5 and answers the publish
       ok with granted 4 and P = 109. The interface document says that b0
       changes only a claim's granted count and status, and its list of what
       follows from the grant leaves out publishes, ring reads of the cursors
       and the counters.
     - medium
     - The interface document (Claim) now says that from the same cursors both
       revisions answer alike and in the same cycle, except a claim with n > A,
       and that after a trimmed claim every later result that depends on the
       cursors follows from the b0 grant: later claims and publishes, the
       cursor registers, the counters, staging and line reads. A later response
       can also come one cycle earlier or later, because whether a group waits
       behind its own queue's update depends on A. The case above is its
       example.
     - bench run ``semantics,b0_edges`` (the case above in both revisions,
       each against its own model, with P and C read back and the publish and
       full counters, run r18)
   * - B5
     - A queue with A = 0 gets a claim of 1. Revision a0 answers refused and b0
       partial, but both are status 1 with granted 0 and old C = C, so the two
       answers are identical. The interface document offers a claim larger than
       A as the way to tell the revisions apart, since the ID register reads the
       same in both.
     - low
     - The register map now says that only a claim with 0 < A < n tells the
       revisions apart and that a claim at A = 0 gets the same response from
       both, with a publish of 1 and then a claim of 2 to an empty queue
       (granted 0 in a0, 1 in b0) as the example.
     - bench run ``semantics,b0_edges`` (claims of 1, 63, 0 and 2 to an empty
       queue, and n = A + 1 for 13 values of A, run r18)
   * - B6
     - Watermark 4. In b0 a claim of 5 at A = 0 is answered partial with granted
       0, and in either revision a claim of 0 at A = 2 is answered ok with
       granted 0. The low water counter counts granted claims that left A below
       the watermark, which does not say whether these count. In b0 every claim
       of a group has ``g3_grant`` set, so a count keyed on it includes both.
     - low
     - The bank already keys the grant and low water events on ``g3_count``,
       which in b0 is the granted count, so neither claim counts in either
       revision. The counter table now says claims granted 1 or more.
     - bench run ``semantics,b0_edges`` (watermark 4 from A = 0: a claim of 5,
       a publish of 2 and a claim of 0, a claim of 1 and a claim of 5, with the
       counter read after each, and a claim of 9 with 5 available followed by
       claims of 3 and 0, run r18)
   * - B7
     - The two-queue runs of the pipeline model use claims of one entry, for
       which a0 and b0 grant alike, and no run decides by the b0 rule. A trim
       right behind its own queue's update (row B2) therefore has no model
       check, although the change lies in the cursor loop.
     - medium
     - A b0 pipeline run whose reference decides by min(n, A): one queue, window
       3, groups of 3, claims of 0 to 2 entries and cursor writes, at depth 4,
       where groups follow their own queue's update back to back. Each
       counterexample becomes a directed case.
     - ``make model``, pipeline-slots-b0 and pipeline-pairs-b0 (run r25), and
       the bench (``stream,b0_stream``)
