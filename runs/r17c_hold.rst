r17c: hold at FF
================

Run r16's sign-off missed hold by 4.7 ps at FF on 8 endpoints, top-to-top
scan paths from ``g_rsp_port[6]``'s ``result_data`` into ``g_port[7]``'s
``entry_valid`` scan input:

.. code-block:: text

   fail hold/func/FF: -4.7 ps, 8 endpoints, 17.0 ps in all

The flow repairs hold to 10 ps (``hold_margin``) after the tree, at global
route and in the route top-up, each on estimated parasitics. Against
sign-off on the extracted route, the flow's last estimate read 6 to 15 ps
better:

===== ================================= ============ ==========
run   flow, global route or top-up      sign-off     difference
===== ================================= ============ ==========
r12   +3.5 ps                           -2.4 ps      5.9 ps
r14   +1.0 ps                           -13.5 ps     14.5 ps
r16   +9.4 ps                           -4.7 ps      14.1 ps
===== ================================= ============ ==========

The ECO stage's own extraction of the routed database read the same hold as
sign-off in run r16 (-4.7 ps both), so the routed database is where hold can
be repaired on sign-off's parasitics.

Attempts
--------

A margin of 20 ps at global route was tried first (run r17, first attempt):
its hold repair found 3,870 endpoints under the margin and had not ended
after 20 minutes, and would have added about as many buffers to a band that
run r13 had already shown to overflow with 5,278. It was stopped, and the
global route keeps the 10 ps margin.

Fix
---

The ECO stage now reads the extracted route (flow/extract.tcl, in a session
of its own), repairs slew and load, and then hold to ``routed_hold_margin``,
and routes only the changed nets again. In run r17 the extracted route read
-4.6 ps of hold before the stage; with a margin of 5 ps it added 83 hold
buffers and 12 repeaters and routed 87 nets again, to no violation in 17
passes, and the final report read +4.3 ps.

Result
------

============================================ ============= =============
figure                                       run r16       run r17
============================================ ============= =============
sign-off hold, worst (FF, both modes)        -4.7 ps       +4.6 ps
sign-off hold at SS                          -0.1 ps       +8.7 ps
flow hold before the ECO stage (extracted)   -4.7 ps       -4.6 ps
hold buffers added on the routed database    0             83
flat hold, SS / FF (own check)               -0.1 / -4.7   -7.4 / -7.2
============================================ ============= =============

Sign-off's hold passes. Flat timing still misses, on a different class of
path: from the banks' response registers (``u_bankN/u_rspbuf/rsp*_data``)
into the top's lane registers (``g_rsp_lanes[N].u_lanes/slot_data``), which
sign-off times through the banks' Liberty views. The views read those
boundary paths about 12 ps better than flat timing, so the routed repair,
which also times through the views, left them at +4.3 ps by its own count.
A trial of the ECO stage with a 15 ps routed margin on the same route found
2,017 endpoints and added 1,800 hold buffers, with 1,664 nets to route
again. Its detailed route started at 4,965 violations and was stopped in its
second pass, to leave the machine to the sign-off work, so it gave no
figure. The view against flat difference of the boundary paths (about
12 ps) is the figure to set a margin from, and a margin on those paths alone
would touch far fewer endpoints than one on every path.
