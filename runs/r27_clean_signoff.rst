r27: the top's south channel, and the clean make signoff run
============================================================

Run r27 is ``make signoff RUN=r27 SIGNOFF_RECORD=--record`` in a fresh clone
of commit ac497c0 whose build folder started empty. The partitions were built
in that clone by ``make signoff``'s own first step (``make -j2 bank-abstract
refill-abstract bank-gds refill-gds``, 59.9 minutes) from commit 0a1e889,
while the top's trials below ran; their inputs are the same in both commits
(the commits between them change the top's settings, the b0 ECO's script,
``signoff/pending`` and the b0 bank's sign-off table), so ``make signoff``
found them current and went on from the top.

Trials: the south channel
-------------------------

Run r26's trial top ended its global route with 219 overflows at the edges
of the south channel, on the refill's fill nets. The trials start from run
r26's partitions, which the clone rebuilt bit for bit (the refill's LEF and
final timing are equal), and each runs the top's global route without the
stage's repair (``flow/grt.tcl`` up to ``global_route``).

Every net with a repeater in the channel stays in the channel from end to
end: over the banks, M2 to M6 are blocked, so a route on M7 over a bank has
no horizontal layer on which to reach a repeater in the channel. The guides
of the first trial show both ways of failing: ``refill_fill_wr_data[47]``
climbs over ``u_bank1`` on M7 and turns west on M6 at y = 128 um into the
channel, and the net of ``fill_req0_data[36]`` climbs the channel from the
refill and turns east on M6 at the same height to go on over the bank on M7;
both turns sit in gcells with no horizontal capacity.

===================================================== ========== ====================================
trial                                                 overflow   where
===================================================== ========== ====================================
run r26: a repeater on each of the 605 fill nets      219        channel edges, y = 100 to 160 um
repeaters on the refill's 273 outputs alone           109        channel edges, y = 108 to 176 um
the same, M3 0.15 and M5 0.10 (vertical layers)       103        channel edges
no repeaters, the whole channel closed to repair      63         ``u_bank1``'s corner at the channel's
                                                                 mouths (y = 174 to 177 um and 240 to
                                                                 241 um)
no repeaters, M4 0.05                                 100        the mouths
no repeaters, M2 0.1, M4 0.05, M6 0.02                0          (after 5 extra iterations)
===================================================== ========== ====================================

With repeaters on the outputs alone, 520 nets still crossed the line
y = 120 um inside the channel (224 on M3, 185 on M5, 123 on M7, counted from
the guides): the outputs' repeaters and the fill request nets whose refill
pins lie under the channel. Without repeaters, the overflow moved to the
mouths, where the nets from the channel turn east inside ``u_bank1``'s
corner because the band's horizontal layers are full beside them, the
cause that run r16 met with the band's adjustments. The band's cells fill
about 29% of it, and the last trial's adjustments give its horizontal
layers the room. Those settings went into commit ac497c0 (the top's
``settings.tcl``), and the top of this run is built with them.

Without the repeaters, the refill's outputs drive the bank row's 120 um of
M7 themselves. Their budget is 35 fF since run r24b, and the global route
stage's repair buffers the rest in the band or in the strip above the refill.
Before that repair, the trial read 369 ps of transition at
``u_refill/fill_wr_data[153]``: that figure is the one to watch in the run.
