r30: the cause of the markers at u_bank1's north-west corner, judged at global route
======================================================================================

Run r30 is a fresh clone of commit 07c45c0 whose build folder started
empty, on a machine of 15 cores (Intel Xeon at 2.0 GHz) and 47 GB, with
HOME at an empty folder of its own. The top's global route stage ran again
from commit bc305b3, whose changes reach the top's global route, route and
ECO stages alone. Stages ran at 4 threads, detailed routing at 10 (bank) and
5 (refill); the b0 bank's ECO at 4. This machine is slower than run r29's:
the partitions' step took 121 minutes against 50.3.

The run is not ``make signoff``: its steps were started by hand, each as
the Makefile's own target, so that the top's global route could be read
before the rest. No sign-off run was made in it.

Steps and wall times
--------------------

============================================ ========= ==========================================
step                                         wall time note
============================================ ========= ==========================================
partitions, synthesis to views and GDS       121 min   ``make -j2 bank-abstract refill-abstract``
                                                       ``bank-gds refill-gds``, 14:45 to 16:46
top, synthesis                               about 12  ``make top-synth``, beside the partitions
top, floorplan to global route (07c45c0)     73 min    ``make top-grt``, 16:47 to 18:00
top, global route stage again (bc305b3)      45 min    ``make top-grt``, 18:12 to 18:57
b0 bank ECO                                  \-        ``make b0-bank b0-bank-abstract`` from
                                                       16:47; stopped at 19:27 in its third
                                                       detailed route (605 violations)
============================================ ========= ==========================================

Both partitions came out with run r29's figures (flow reports): bank +9.0 /
+13.6 ps, cursor loop +140.9 ps, refill +40.6 / +3.5 ps, no routing
violation. The b0 bank's ECO met the same two pins without access point
(DRT-1231) as in runs r27 to r29. The top's stages to its global route gave
run r29's figures: +103.7 / -6.6 ps placed, +24.9 / +10.0 ps after the tree,
-16.5 / +10.0 ps at global route (func mode), no overflow, 868,078 um.

Where the corner's markers come from
------------------------------------

The floorplan closes a strip along each partition's east and west edges to
routing on M1 to M6 (``u_bank1``'s west strip is x = 122.04 to 123.12 um).
The global router counts the M7 tracks over such a strip as capacity, so a
net may run up M7 there and change layer in a gcell over the strip, where
no via below M7 can stand. The gcells are 0.57 um square and start at the
die's origin, so the column x = 121.98 to 122.55 um holds the bank's edge
and 0.06 um of the channel beside it, which the M3 keep-out beside the edge
(0.108 um) takes up.

On the global route of commit 07c45c0, 12 nets change layer from M7 in a
gcell over or across a strip (13 gcells). Six of them do so in that column
at ``u_bank1``'s north-west corner (y = 176.13 to 177.27 um): ``net16528``,
``net16556``, ``net16596``, ``net16630`` and
``u_fill_bus/g_req[3].u_slice/net16801``, all nets of the global route
stage's repair buffers. ``net16596`` is one of the nets of run r29's
markers there, and ``net16528`` one of run r28's routed ECO stage. The nets
that climb the south channel and turn into the band there, the band
repeaters' nets among them, then meet those vias at the corner. Run r28's
routed ECO stage with M7 closed over the strips to its global router had
routed the corner's marked nets again and ended with no marker after 7
passes; with the south channel also closed below M7 its markers came back
at the corner.

The count is read from the saved guides: a net's guide on M7 and another on
a lower layer in one gcell that meets a strip (a scratch script on the
database, not kept in the tree).

Trials at the first global route
--------------------------------

Each trial routes the same clock tree database (``5_cts.odb``) globally as
the stage's first route does, without its repair, in a scratch session:

=============================================== ======== ============ ==========================
trial                                           overflow wirelength   nets changing layer from
                                                (15 it.)              M7 over a strip
=============================================== ======== ============ ==========================
as the flow                                     98       889,471 um   12
M7 closed over the strips                       0        869,084 um   4
M7 closed over the strips, and M2 to M6 closed  150      898,980 um   23
within 1.2 um of each channel mouth's corner
M7 closed over the strips widened by 0.108 um   0        868,869 um   9
beyond the partitions' edges
M7 closed over the strips widened by 0.6 um     124      883,697 um   10
beyond the partitions' edges
=============================================== ======== ============ ==========================

Closing the mouths' corners pushed the nets into gcells of no capacity (65
congested gcells, most of them at the corners), so that closure was not
taken. With M7 closed over the strips the first route ended without
overflow, and the 4 nets left all change layer in the column
x = 121.98 to 122.55 um. Widening the closure by the M3 keep-out's 0.108 um
beyond each edge did not close that column either (4 of its 9 nets change
layer there, at y = 68.97 to 69.54 and 176.7 um), nor did widening it by
0.6 um, which covers the column whole and left 124 overflow on M5 and M6
and 6 nets changing layer in that column. How the router maps a region
adjustment onto the gcells, and whether a guide on M7 in that column marks
a via there or only the guide's own extent, was not traced; neither
widened closure was taken.

The global route stage with the closure
---------------------------------------

Commit bc305b3 closes M7 over the strips in every global route of the top:
its global route stage, the route top-up of its route stage and its routed
ECO stage, each through a script of its own that sets the closure before
its first ``global_route`` and then runs the common stage script
(``flow/wqu/routes.tcl``). The global route stage ran again on the same
tree:

============================================= ================= ===========================
figure                                        07c45c0           bc305b3
============================================= ================= ===========================
overflow                                      0                 0, after 7 extra iterations
wirelength                                    868,078 um        868,908 um
func mode setup / hold                        \-16.5 / +10.0 ps \-18.5 / +9.3 ps
nets changing layer from M7 over a strip      12                11
the same, at ``u_bank1``'s north-west corner  6                 6
============================================= ================= ===========================

The closure holds in the first route but not after the stage's repair: the
nets of the repair buffers that the incremental routes add (``net16523``,
``net16559``, ``net16602``, ``net16747``, ``u_station_core/net16863``)
change layer from M7 at the corner again, five of the six in the column
that straddles the edge, and the strip above the refill has three such nets
at the bank's south-west corner (y = 68.97 um).

A window route of the corner
----------------------------

A full detailed route of the top took about 100 minutes on run r29's
machine and would take longer on this one. To judge a change at the corner
sooner, a scratch script kept every net with a guide in a window, took
every other signal net out of a copy of the database, and routed the kept
nets in full with the route stage's layers and end pass. Inside the window
every net of the layout is present; outside it the kept nets have more room
than in the full route. On the global route of commit 07c45c0, with the
window x = 116 to 128 um, y = 172 to 184 um (the south channel's north
mouth, 903 nets kept), the router's passes went

.. code-block:: text

   1,125 320 268 111 110 108 91 68 17 17 17 0

to no marker after pass 11, in 71.5 minutes (12.6 GB at most), where the
full routes of runs r28 and r29 kept 7 at the corner. So a window of that
size does not show the corner's failure, and it cannot judge a change
there; the same route of the closure's global route was stopped in its
first pass (994 violations there). The script is not kept in the tree.

What has not run
----------------

The top's detailed route, routed ECO stage, final stage and GDS on either
global route, revision b0's top, the sign-off runs of all five
configurations, the own checks and the hand-off views did not run in this
run; the b0 bank's ECO was stopped before its end, so that the machine
was free for the continuous integration run of the change.
