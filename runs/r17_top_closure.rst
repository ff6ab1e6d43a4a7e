r17: the top rebuilt for closure
================================

Run r17 rebuilt the top from its floorplan on the partitions' final views of
run r14, with one fix for each class of run r16's misses: pin spacing and
closed strips for pin access (r17a), planned repeaters and scan pins beside
the partitions for slew (r17b), slew and hold repaired on the extracted route
(r17c), M7 straps over the refill for IR (r17d), and the band's own
capacitance in the estimates for setup (r17e). Each has its own record. The
flow and settings are those of commits ``abf6f68`` to ``4ddf42c``; the ECO
stage's end pass (``route_end_iter``) and the grid change were committed with
this record.

Stages
------

============================== ============= ============ ======== ======== ==========
stage                          setup (ps)    func setup   hold     overflow violations
============================== ============= ============ ======== ======== ==========
placement                      +0.1          +114.2       \-       \-       \-
clock tree                     +30.1         +79.4        +10.0    \-       \-
global route                   +4.2          +4.2         +9.9     0        \-
route top-up                   +12.3         +30.2        +10.0    \-       \-
detailed route, pass 34        \-            \-           \-       \-       2
ECO stage, extracted route     +12.2         +12.2        -4.6     \-       \-
after the ECO stage (final)    +12.2         +12.2        +4.3     \-       0
sign-off                       +12.2         +12.2        +4.6     \-       0
============================== ============= ============ ======== ======== ==========

Setup is the worst at SS with ``scan_en`` and ``test_mode`` free (the flow's
SDC) and in func mode; the flow's figures before routing are estimates. The
first global route had no overflow and 790,249 um of wire (run r16: 837,594
um). The detailed route went 32,600, 11,211, 10,084, 1,126, 205 and 34 in its
first six passes and 2 from pass 11 to 34; the route stage, top-up included, took 76 minutes at 8 threads
(run r16: 35,663 at pass 0, 53 at pass 12). The ECO stage found setup met on
the extracted route and swapped no cell, added 12 repeaters and 83 hold
buffers, and routed 87 nets again with the nets of the router's two markers,
to no violation at pass 17 (30 minutes).

Two first attempts were stopped: a hold margin of 20 ps at global route
(r17c), and the router on the band's capacitance (r17e).

Sign-off
--------

``signoff run signoff/wqu.toml -j 11``: SIGNOFF FAIL. Setup (+12.24 ps at
SS), hold (+4.64 ps at FF), routing, drc and lvs now pass, and so do the
checks that had failed only on records: the pending rows of the closed
items, and the top's figures in ``runs/signoff.csv``. ``size``, ``equiv`` and
``gatesim`` could not run because the top's synthesis netlist had not been
copied into the build. With it in place, and with the pending rows of the
closed items removed and the record's figures updated, ``signoff run
--only lock,size,equiv,gatesim,routing,lvs,slack,electrical,ir,record``
gave all of them passing but ``ir`` and ``electrical``, which are open on
their pending rows (SIGNOFF PARTIAL). Between the two runs every check of the
top passes except those two. Open:

* ``electrical``: 3 pins over the slew limit at SS and 1 at TT, and 405
  ports that meet a partition's pin with no buffer between (r17b);
* ``ir``: 4.78% on VDD and 5.15% on VSS at ``u_refill``, and over 2% at the
  top's own vias over five partition and rail pairs (r17d).

======================================= ===========================
figure (sign-off, run r17)              value
======================================= ===========================
setup / hold slack, worst               +12.24 / +4.64 ps
clock latency / skew (sign-off)         429.4 / 58.3 ps
power on the workload                   173.45 mW
wire length                             712,896 um
cell area (the top's own)               5,406.1 um2
static IR drop, VDD / VSS               4.78% / 5.15%
router violations / drc violations      0 / 0
======================================= ===========================

Own checks
----------

============================ ========================================= =======
check                        result                                    verdict
============================ ========================================= =======
scan shift                   89 of 89 chains                           pass
four-state reset             22 of 22 control outputs known            pass
clock tree (flat)            493.7 ps insertion, 70.5 ps skew          pass
SLVT share                   13.0% of the block's cells                pass
utilization                  bank 62.9%, refill 62.1%                  pass
IR over the top's own cells  1.58% VDD, 1.67% VSS                      pass
flat timing, setup           func +12.2 ps at SS, shift +488.9 ps      pass
flat timing, hold            -7.4 ps at SS, -7.2 ps at FF, both modes  fail
============================ ========================================= =======

Flat timing now reads the clock gates without their arc conditions, so that
shift mode times the gated registers (on run r16's top it then read -0.1 ps
of hold at SS in shift mode, where it had passed). Flat func-mode setup
equals sign-off's. Flat hold misses on the banks' response registers into
the top's lane registers, which sign-off times through the banks' views
(r17c).

Not run
-------

The partitions were not rebuilt. The run started from run r16's synthesis
netlist of the top (the RTL is unchanged). ``make signoff`` from a clean
checkout was not run.
