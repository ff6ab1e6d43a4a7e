r08: top level through its clock tree, and a trial on the early views
=====================================================================

Commit ``bd57469`` (RTL and flow), made with ``make top-grt``. The top's
layout uses the timing views of the partitions' global-route databases
(runs r06 and r07), which were ready two hours before the routed ones.

Trial on the placed partitions' views
-------------------------------------

A first attempt ran the top's tree on the views of the placed partitions. The
tree builder read a clock tree path of 629 ps from the bank's view, which the
placed partition, with one unbuffered clock net, really has. To balance the
top's flops to it, it strung up to 130 delay buffers on a branch, and the
top's worst setup path went to -2,118 ps, with 10,595 hold misses. The trial
was stopped. Views written after the partition's own tree give 176 to 269 ps,
and the layout's views now come from the global route.

Placement and tree
------------------

================= ========== ========== ============ =========================
stage             setup (ps) hold (ps)  utilization  clock latency, mean (ps)
================= ========== ========== ============ =========================
placement         +40.1      -2.1       26.9%        ideal
clock tree, fixed -7.3       +10.0      32.2%        ``clk`` 562.6,
                                                     ``ring_clk`` 149.9
================= ========== ========== ============ =========================

Utilization counts the top's own cells against the band and channels. The
tree took the partitions' clock pins as sinks with their own insertion delay
and clocked them at about 250 ps (``u_bank2/clk`` at 250.1 ps), so a bank's
flops sit near 480 ps. The top's own flops came out at 563 ps on average and
up to 641 ps, so they are clocked about 80 ps after the partitions' flops on
average and up to 160 ps after the latest. Hold repair put in 1,445 buffers
for 6,232 endpoints short at the fast corner, most of them on the top's scan
chains. Setup repair left a worst slack of -7.3 ps (19.1 ps in all), on the
recovery checks of the two reset pipeline flops from ``test_mode``, which the
flow's constraints leave free. That path went away with the later reset
pipeline, whose flops are reset by the pin.

What the next pass changes: the top's tree needs a root at the band centre
with a trunk from the north pin, as the plan describes, so that the top's
leaves are delayed only to the partitions' latency and not past it. The flat
skew check (``check-clock-tree``) is the measure.

Global route
------------

Global routing of the top started at 05:10 and had not finished at 06:30.
Its log shows pin access (11 minutes for 133,000 pins) and then nothing, since
the router runs without its verbose reports, so where it spends its time is
not known. It was left running when this pass was recorded. The next pass
turns on the router's congestion report and judges the band's crowding at
placement.

Not done in this pass: the top's detailed route, GDS and sign-off run, and the
flat checks, which all need the top's final netlist.
