r21b: port buffers and the partitions' hold margin
==================================================

Port buffers
------------

Run r17's sign-off found 408 ports with no buffer between the pin and the
logic, against the electrical check's rule of a buffer or pad at each port
that switches:

.. code-block:: text

   port_buffers fail 408 ports meet logic with no buffer or pad between: axi_araddr[10], ...

318 were AXI ports that met the refill's pins directly, 87 scan ports that
met a partition's scan pins, and 3 ``ring_in_data`` inputs that met a
register. The flow buffered only inputs with more than one load, and left a
port with a single partition pin alone. The refill's halo also reached the
die's edge, so there was no row between its AXI pins and the refill.

The refill now sits at y = 5.4 um instead of 2.16, which leaves eight rows
under it, and the strip above it narrows from 10.8 to 7.56 um (run r17 had
461 cells there, 35 um2). With ``buffer_all_ports`` the placement stage puts
a BUFx4 at the pin of every port that switches, inputs and outputs alike.
At run r21's global route every non-clock port has a buffer, and all 318
AXI buffers stand in the rows under the refill.

The buffers were first made dont_touch, so that setup repair could not take
them out. Hold repair then stopped on ``scan_in[57]``, whose only load was
the held buffer (``RSZ-3009 insert_buffer failed on drvr_pin``), so they are
plain cells, and the routed ECO stage runs the same step again to restore
any that repair removed.

Hold on the partitions' outputs
-------------------------------

Flat timing of run r17 missed hold by 7.2 ps at FF, on paths from the banks'
response registers into the top's lane registers, where sign-off read
+4.6 ps through the banks' views. We followed one path,
``u_bank1/u_rspbuf/rsp0_data[59]`` to ``g_rsp_lanes[1].u_lanes/slot_data[0][59]``:

=================================================== ==========
clock pin of ``u_bank1`` to the lane register's D   FF, ps
=================================================== ==========
through the FF view (arc 176.0, early derate)       177.7
flat, the bank's own tree and register              167.8
=================================================== ==========

The view's arc is 185.3 ps before the 0.95 early derate. The bank's own
analysis gives 170.0 ps for its early path to that output (early derate
applied) and 200.4 ps for its late path (late derate applied), that is
179.0 and 190.9 ps before derating, so the view carries the late path's
delay. Writing the view with no derate, with the early derate on both sides,
or with the default gave the same tables, so ``write_timing_model`` ignores
derates and takes the arcs from the late analysis. The top, which derates
the view's arc like any cell, then reads the early clock-to-output about
10 ps too long, and its hold about 10 to 12 ps too well.

The flow SDC now repairs every path from a partition against 10 ps more
(``set_min_delay 10 -from`` the five partitions ``-to`` every register's
data pin). OpenSTA keeps clock latency, uncertainty and the library's hold
time in such a check and adds the 10 ps, as a trial on run r17's database
showed (+5.3 ps on the path above became -4.7 ps). Sign-off, which has no
such exception, reads those paths through the views as before.
