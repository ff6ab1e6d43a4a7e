r17a: pin access at the top
===========================

Run r16's route left two markers, and sign-off's routing, lvs and drc read
them as one short and one spacing violation:

.. code-block:: text

   Short       gpc2_rsp_data[54] / gpc3_rsp_data[39]   M6   (0.17, 191.44) um
   Spacing     net8341 / u_bank1 obstruction           M2   (123.11, 151.08) um

Both stood from the route's pass 29 to its end at pass 34.

Causes
------

The west edge holds 588 GPC pins between 180 and 237 um, on M4 and M6, and
``place_pins`` was allowed one track between neighbours
(``-min_distance 1 -min_distance_in_tracks``). The floorplan of run r16 had
1,418 pairs of pins one track apart on one layer. Two M6 pins one track
apart leave no room for the via that reaches each of them from M5 or M7,
and the router shorted one such pair.

The M2 marker lay 1.07 um inside ``u_bank1``'s outline. The partitions'
abstracts cover M1 to M6 with one obstruction each, but not the whole
outline: a bank's obstruction runs from 0.421 to 106.92 um in x and from
0.421 to 108 um in y, and the refill's from 0.427 to 112.32 um in x. That
leaves a strip 1.08 um wide along one side of each partition, and 0.42 um
along two others, open to the top's routing. For ``u_bank1`` (mirrored) the
wide strip is the channel side, x = 122.04 to 123.12 um, and the router used
it as part of the channel and ran a wire next to the obstruction's edge.

Fixes
-----

* Pins on one layer now stand two tracks apart or more
  (``-min_distance 2``). The band's 57 um hold about 590 places on M4 and 445
  on M6 at that spacing, for 588 pins. The floorplan check gained a rule that
  fails on any two pins of one edge and layer closer than two tracks. It
  fails on run r16's floorplan (1,418 pairs) and on a bank database damaged
  by ``tests/cases/floorplan_check_close_pins.tcl`` (``rst_n`` moved one
  track from ``clk``), and passes on run r17's floorplan and on the bank's.
* The top's floorplan closes every open strip of each partition's outline to
  routing, with one obstruction per strip and layer (84 in all), found from
  the partitions' own obstructions.

Result
------

========================================= ================= =================
figure                                    run r16           run r17
========================================= ================= =================
pin pairs one track apart on one layer    1,418             0
router markers at the end of the route    2 (pass 34)       2 (pass 34)
router markers after the ECO stage        2                 0
sign-off routing shorts / lvs shorts      1 / 1             0 / 0
sign-off drc                              pass              pass
========================================= ================= =================

The route of run r17 reached 2 markers at pass 11 and kept them to pass 34,
both M2 spacing to the new obstruction at the channel's edge, x = 122.04 um
(``net15240`` at y = 106.7 um and ``fill_wr_data_4__repeated`` at
y = 164.8 um): a wire's end 13 nm from the obstruction. The ECO stage routes
the nets of the router's markers again with those of its changed cells, and
its route ended with none. So a strip closed to routing moved the marker
west by the strip's width rather than removing its cause: the last track of
the channel's M2 still ends against an edge. The ECO stage's reroute is the
mend for now; a keep-out of one M2 pitch inside each closed strip's edge
would be the next thing to try.
