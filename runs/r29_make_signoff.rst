r29: make signoff as given, from a fresh clone
==============================================

Run r29 is ``make signoff``, with no variable on its command line, in a
fresh clone of commit ae17b68 whose build folder started empty, with HOME
at an empty folder of its own, on a machine of 15 cores and 47 GB. The run
started at 03:52. Without ``RUN`` the hand-off views name the checkout's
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
