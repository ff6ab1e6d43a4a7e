r17e: setup margin before the Vt swap
======================================

The top passed setup by 2.2 ps in run r16, and only after the routed ECO
stage had swapped 211 cells to SLVT: the detailed route, extracted, read
-65.5 ps in func mode at SS, where the route top-up's estimate on the same
global route had read +17.5 ps. This record finds where those 83 ps went and
what run r17 changed for them.

Cause
-----

The netlist of run r16's routed top was timed on both parasitics: the route
top-up's estimate (``estimate_parasitics -global_routing`` on the guides
that ``6_2_route.odb`` keeps, which gives back the top-up's +17.53 ps
exactly) and the flow's extraction (``6_2_route.spef``). Sign-off's own
extraction is equal to the flow's on every one of the 37,807 nets, so the
extraction is not the cause.

================== ================================= =========== ===========
database (run r16) parasitics                        worst setup TNS
================== ================================= =========== ===========
``6_1_grt.odb``    global route estimate             -4.17 ps    -8.1 ps
``6_2_route.odb``  estimate on the top-up's guides   +17.53 ps   0
``6_2_route.odb``  ``6_2_route.spef`` (extracted)    -65.50 ps   -2,026.2 ps
``6_2_route.odb``  estimate, C fitted over band nets -38.97 ps   -850.8 ps
================== ================================= =========== ===========

The 20 worst extracted endpoints lose 97.8 ps on average against the
estimate: 50.3 ps in cells, 44.1 ps in wires and 3.4 ps of setup time, with
the clock cancelling. Seventeen of them are the response crossbar's paths
(``g_rsp_port[5]`` and ``[6]``'s ``result_data``, ``g_port[4]``'s
``head_bank``), with about 450 um of wire each across the band, and every one
had more than the 30 ps setup margin on the estimate, so repair never looked
at them. Their worst nets:

=========================== ======== ======== ========== ====================== ============
net                         driver   length   layers     C est / ext (fF)       driver + wire
=========================== ======== ======== ========== ====================== ============
g_port[7]/net9996           BUFx3    113 um   M6, M4, M2 20.0 / 8.5 + 20.2      +26.6 ps
g_rsp_port[5]/selected[4]   OR3x1    78 um    M4, M6     14.4 / 4.9 + 14.7      +25.9 ps
net6156                     BUFx2    101 um   M6         17.7 / 5.8 + 19.8      +25.8 ps
g_port[4]/net10008          BUFx3    126 um   M6, M4     21.8 / 9.7 + 19.2      +24.8 ps
=========================== ======== ======== ========== ====================== ============

(extracted capacitance as ground + coupling). Over the 118 nets of the 20
paths, the routed length is 0.88 of the global route's, so there are no
detours; the router uses 2.3 times the vias, but the total resistance is
within 1% of the estimate (163.1 against 164.1 kohm). The capacitance is 1.28
times the estimate (917 against 718 fF), 603 fF of it coupling. A fit of
resistance and capacitance per um over 9,225 extracted nets (which recovers
the estimate's own figures within 4% when applied to the estimate) gives:

===== ========================= =============================== ================
layer R setRC / extracted (ohm) C setRC / extracted (fF/um)     C, band nets
===== ========================= =============================== ================
M2    46.2 / 30.0               0.185 / 0.171                   0.196
M3    36.3 / 31.3               0.154 / 0.171                   0.181
M4    20.3 / 17.7               0.189 / 0.220                   0.225
M5    19.3 / 18.5               0.172 / 0.202                   0.195
M6    11.9 / 11.1               0.176 / 0.236                   0.242
M7    12.5 / 12.1               0.147 / 0.132                   0.168
===== ========================= =============================== ================

The crossbar's buses run side by side on M4 and M6 through the band, which
the router fills to 59% of M4's track length and 42% of M6's, so each wire
has neighbours on both sides for most of its length. The platform's layer
capacitance is a correlation from other designs, and in this band it is 19%
short on M4 and 37% on M6. The result registers also sit next to the ports
rather than at the band's centre, so the 112-bit crossing is the
combinational tail of those paths. The requirements' point about wire sizing
and spacing bears here only on the layers: moving 100 um from M4 to M6 saves
6.5 ps of wire delay but adds 1.7 fF, which costs an OR3x1 driver 5.8 ps, so
layer choice alone gains little behind these drivers.

Fix
---

The top's estimates after global route now use the band's fitted
capacitance per layer (``layer_capacitance`` in the top's settings, read by
``set_layer_parasitics``), with the platform's resistance. On run r16's route
they read -39.0 ps instead of +17.5 ps, and the estimate's gap to extraction
on the 20 worst paths falls from 97.8 to 31.2 ps on average (113.6 to 46.1 ps
at worst). The repair at global route and in the route top-up then sees
those paths.

A first attempt also gave the router the fitted figures. Its timing-driven
cost reads the layers' RC, and with them it chose other critical nets: the
first global route of run r17's placement then left 191 overflow on M6 at the
channels' edges and 821,162 um of wire, against none and 790,249 um with the
platform's figures. The router therefore keeps the platform's figures, and
``set_layer_parasitics`` applies the fitted ones after it.

Result
------

============================================== ============ ============
figure (func mode, SS)                         run r16      run r17
============================================== ============ ============
end of global route (estimate)                 -4.2 ps      +4.2 ps
route top-up (estimate)                        +17.5 ps     +30.2 ps
extracted detailed route, before any Vt swap   -65.5 ps     +12.2 ps
cells swapped to SLVT by the ECO stage         211          0
sign-off setup                                 +2.2 ps      +12.2 ps
============================================== ============ ============

Run r17's estimates use the band's capacitance and run r16's the platform's. With the band's capacitance the estimate read run r17's top-up at +30.2 ps
and extraction +12.2 ps, so the gap fell from 83 to 18 ps, and the route
landed with margin before any Vt swap: the ECO stage found setup met and
swapped nothing. The SLVT share of the whole block is 13.0% (run r16:
13.2%). The setup margin stays at 30 ps.
