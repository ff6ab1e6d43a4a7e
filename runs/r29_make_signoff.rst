r29: make signoff as given, from a fresh clone
==============================================

Run r29 is ``make signoff``, with no variable on its command line, in a
fresh clone of commit ae17b68 whose build folder started empty, with HOME
at an empty folder of its own, on a machine of 15 cores and 47 GB. The run
started at 03:52; the session's stop ended it in the top's routed ECO stage. Without ``RUN`` the hand-off views name the checkout's
commit, here ``ae17b68``; without ``SIGNOFF_RECORD`` no sign-off run writes
to ``runs/signoff.csv``, so each one's ``record`` item compares its figures
with the file's row. Stages ran at 4 threads, detailed routing at 10 (bank),
5 (refill), 8 (top) and 4 (b0 ECO); sign-off runs at 4 jobs (partitions)
and 6 (tops).

The order of make signoff
-------------------------

``make signoff`` now runs these steps, each after the one before it:

1. both partitions, synthesis to views and GDS, side by side;
2. the top's synthesis to global route, the sign-off runs of ``wqu_bank``
   and ``wqu_refill``, and revision b0's bank ECO and its views;
3. the top's detailed route, routed ECO stage, final stage and GDS, beside
   the sign-off run of ``wqu_bank_b0``;
4. revision b0's top (its GDS with the b0 bank);
5. the sign-off runs of ``wqu`` and ``wqu_b0`` side by side;
6. the own checks on both revisions and the hand-off views.

The top's detailed route held up to 36.7 GB and the b0 bank's ECO route
about 13.5 GB in run r28, together more than the machine's 47 GB, so the
ECO goes in step 2 and the top's route in step 3. A failed partition build
stops the run; after it, a failed step or a verdict short of SIGNOFF PASS
lets the run go on, and the run ends with each configuration's verdict and
an error unless all five pass.

Steps and wall times
--------------------

From ``build/signoff/times.txt``:

====================================== ========= ==========================================
step                                   wall time note
====================================== ========= ==========================================
partitions, synthesis to views and GDS 50.3 min  03:52 to 04:43
``wqu_refill`` sign-off                6.5 min   step 2
``wqu_bank`` sign-off                  21.5 min  step 2
top, synthesis to global route         34.5 min  step 2
b0 bank ECO and views                  145.3 min step 2, 04:43 to 07:08
``wqu_bank_b0`` sign-off               21.4 min  step 3, beside the top's route
top, route top-up and detailed route   102 min   step 3, 07:08 to 08:50
top, routed ECO stage                  \-        from 08:50, ended by the session's stop
====================================== ========= ==========================================

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS wqu_refill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqu_bank_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both partitions and revision b0's bank came out as in runs r27 and r28:
bank +9.0 / +13.6 ps, refill +40.6 / +3.5 ps, b0 bank +8.9 / +12.1 ps
(setup at SS, hold at FF), 119 cells added by the ECO, and their ``record``
items pass against ``runs/signoff.csv``. The b0 bank's ECO route ended its
64 passes with 1,212 markers again, which the sign-off's routing, DRC and
LVS checks do not find.

The top's placement, clock tree and global route gave run r28's figures
(func mode: +103.7 / -6.6 ps, +24.9 / +10.0 ps and -16.5 / +10.0 ps).

The top's route stage gave run r28's figures again: the route top-up at
+21.5 ps (func) and +10.0 ps hold, and the detailed route's passes

.. code-block:: text

   36,427 14,216 13,090 2,205 718 396 216 163 145 142 90 78
   78 30 30 30 24 24 14 13 13 8 8 8 8 8 8 7 7 7 7 7 7 7 7

to 7 markers after its end pass (34), in 97.7 minutes of detailed routing
with a peak of 36.6 GB. With nothing but the b0 bank's sign-off run beside
it, the route took 102 minutes, against run r28's 177 minutes. All 7
markers are shorts on M2 to M5 at ``u_bank1``'s north-west corner (x = 121.8
to 122.1 um, y = 177.0 to 177.4 um), the south channel's north mouth, as in
run r28; four of them are shorts of ``net16572`` and ``net16596`` into the
bank's obstruction, and one is ``fill_req0_data_59__repeated11391``
against a fill slice's net.

What has not run
----------------

The top's routed ECO stage started at 08:50 and was ended with the
session, before its end; so the top's final stage and GDS, revision b0's
top, the sign-off runs of ``wqu`` and ``wqu_b0``, the own checks and the
hand-off views have no result in this run. The route stage's database is
saved, and ``make signoff`` in the same clone and build folder starts again
from the ECO stage. The top is expected to miss sign-off on its router
markers: run r28's ECO stage, the same script on the same route, ended its
detailed route with 6 markers at the same corner and its first mend round
with 11. That miss, with its figures, belongs to the run that reaches it.
