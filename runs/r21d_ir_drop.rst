r21d: static IR drop, the top's M8 and M9 widened
=================================================

Run r17 left the top's static drop at 4.78% on VDD and 5.15% on VSS against
2%, at the refill's terminal, and its record traced most of it to M8 and M9
over the partitions: each partition's whole current (40.4 mA for the refill,
50.0 mA for a bank) enters the solver's model at the midpoints of its M6 pin
shapes, all on the partition's vertical centre line, and must reach them
from the bumps through straps 1.6 um wide, M8 on a 21.6 um pitch and M9 on
10.8 um. Sign-off's solver takes M7 to M9 at 0.401 ohm a square, so a 1.6 um
strap has 0.25 ohm/um.

Grid experiments
----------------

We judged the grid before any layout work. Sign-off's own VDD and VSS
analyses of run r17 were run again on its database, with the supply nets'
wires and pins removed, the grid built anew by ``pdngen`` from a variant of
``flow/wqu/pdn.tcl``, and the bumps' feed points taken from the new M9
straps as ``flow/wqu/bumps.tcl`` does. With the r17 grid this reproduces
sign-off's figures exactly (4.78% and 5.15%). The deck limits M8 and M9 to
2 um (``M8.W.5``, ``M9.W.5``) and wants 1 um between wide straps, so 3.2 um
straps were not an option.

========================================== ======= ======= ======= =======
grid (worst drop, top's own cells / worst  VDD top VDD     VSS top VSS
partition terminal)                                part.           part.
========================================== ======= ======= ======= =======
run r17: M8 1.6 um / 21.6, M9 1.6 / 10.8   1.58%   4.78%   1.67%   5.15%
M8 1.6 / 10.8, M9 as r17                   0.83%   2.76%   0.91%   3.54%
M8 2.0 / 6.0, M9 2.0 / 10.8                0.69%   1.69%   0.84%   2.18%
M8 and M9 2.0 / 6.0                        0.63%   1.20%   0.68%   1.85%
the same, four M7 straps at the refill     0.63%   1.20%   0.68%   1.81%
run r21's own grid (no top cells loaded)   0.26%   1.20%   0.95%   1.66%
run r21, sign-off on the final layout      0.36%   1.20%   1.01%   1.65%
========================================== ======= ======= ======= =======

The last row is run r21's ``3_pdn.odb``, with the refill 3.24 um higher and
only the partitions' currents. M8 and M9 are now 2 um wide with 1 um between
the nets, a strap of each net every 6 um, so each 16 um bump pad lies over
two or three straps of its net. At the refill, the centre pair of M7 straps
put the VSS via 0.8 um from each midpoint along an M6 pin of 1.3 ohm/um. A
second VSS strap on the other side of the VDD one, and a VDD strap beside the
VSS one, give each midpoint a via of each net on both sides.

Sign-off on run r21's final layout reads 1.196% on VDD at ``u_bank2`` and
1.652% on VSS at ``u_refill``, both within 2%, and the ``ir`` row of
``signoff/pending`` is gone. The figures and the 3% sums per rail are in the
run's main record.
