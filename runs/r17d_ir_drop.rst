r17d: static IR drop at the top
===============================

The limit is 2% at the top and 1% in each partition, 3% per rail in all.
Run r16's sign-off read 5.77% on VDD and 6.12% on VSS, both at ``u_refill``,
and the top's own cells 1.88% and 2.09% (``make check-ir-top``), the worst
of those in the strip above the refill at (120.2, 61.0) um.

Attempt in run r17
------------------

The solver was thought to draw each partition's current at the midpoints
of its M6 supply pin shapes, which for the refill lay 4.5 to 5.5 um from the
nearest M7 strap. The refill got a grid of its own on the top, with the
core's M7 pitch drawn again over it and a pair of M7 straps centred on its
centre line, so that every midpoint has a via of its net within 0.56 um.

.. code-block:: text

   fail drop/VDD: 4.7804 % (at most 2), 33.5 mV at u_refill (115.887, 34.204)
   fail drop/VSS: 5.148 % (at most 2), 36 mV at u_refill (115.757, 34.083)

============================== =============== ===============
figure                         run r16         run r17
============================== =============== ===============
sign-off, VDD / VSS            5.77% / 6.12%   4.78% / 5.15%
top's own cells, VDD / VSS     1.88% / 2.09%   1.58% / 1.67%
============================== =============== ===============

The top's own cells now pass (``make check-ir-top``: VDD 11.0 mV at
``clkleaf_clk_54``, VSS 11.7 mV at ``FILLER_242_3206`` (174.3, 66.4) um).

What the solver's model shows
-----------------------------

The sign-off run's VDD and VSS analyses were run again from its own scripts
and database, with the solver's model written out (``write_pg_spice``) and
solved with a sparse LU, which matches the solver at all 659,796 reported
terminals per rail to its six printed digits; the solver's own node
voltages (``getIRDropForLayer``) agree within 3.8 nV. The solver ties each
partition to one node at the mean of its pin shapes' centres (the location
that the report gives) through 1 mohm to the centre of every pin shape. The
top's grid reaches only the M6 pins, so each partition's whole current
(40.4 mA for the refill, 50.0 mA for a bank) enters at the midpoints of its
M6 straps, all on one vertical line. The M6-M7 vias over each partition,
the top's side of the pins, read:

========= ===================== ===================== =====================
partition VDD worst via         VSS worst via         vias over 2% (VDD/VSS)
========= ===================== ===================== =====================
u_refill  32.4 mV (4.63%)       35.3 mV (5.04%)       48 of 110 / 57 of 110
u_bank0   22.5 mV (3.21%)       16.6 mV (2.37%)       46 / 20
u_bank1   13.3 mV (1.91%)       23.6 mV (3.38%)       0 / 49
u_bank2   24.0 mV (3.42%)       15.0 mV (2.14%)       50 / 20
u_bank3   13.4 mV (1.91%)       24.6 mV (3.51%)       0 / 51
========= ===================== ===================== =====================

So the drop over 2% is not confined to the current's attachment: the top's
own vias over five of the ten partition and rail pairs are over the limit,
and the ``ir`` row stays open rather than becoming a tool row. Along the
refill's strap row at y = 14.94 um the vias read 7.9, 10.5, 15.1, 20.7, 27.8,
32.4, 25.4, 16.3, 11.6, 8.4 and 6.2 mV from x = 68 to 165 um: a valley along
the midline, where the current enters. Split by layer, the worst refill via's
32.4 mV is 10.5 mV in M8, 8.1 mV in M9, 3.4 mV in M7, 1.3 mV in the vias and
9.0 mV in the partition's own M6 pins; the banks' worst vias share it
likewise (M8 5 to 8 mV, M9 4 to 7 mV). With the partitions' loads removed,
no via reads more than 0.97 mV, so the top's own cells add almost nothing.
With each partition's current spread evenly over its vias instead (a model
of ours, not sign-off's), the refill still reads 2.54% and 2.81% and the
banks 2.38 to 2.94% on VSS.

Next
----

The M8 straps (21.6 um pitch, 1.6 um wide) and the M9 straps over the
partitions carry most of the drop. The next top run needs a denser M8 over
the partitions and more M9 width or sources there, judged with this model
before routing. The M7 pair over the refill gained about 1% and stays.
