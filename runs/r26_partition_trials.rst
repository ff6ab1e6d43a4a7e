r26: the repaired partitions laid out, and the cursor loop's repair bound
=========================================================================

The RTL repairs of run r25 reach both partitions: the bank's cursor loop,
window credit, response lane rule and restart bit, and the refill's
asynchronous AXI handshake flops and restart path. This run lays out each
partition once from that RTL, with ``make bank-gds bank-abstract`` and ``make
refill-gds refill-abstract`` side by side at the flow's pinned threads, and
judges each with ``signoff run`` at 4 jobs. It is a trial on a working build:
the clean ``make signoff`` of every level is still to come.

The cursor loop
---------------

The loop without the replay has a compare of each registered margin with the
cursor register's step in B3, ahead of the grant. Built with the flow's 10 ps
setup margin alone (run r26a), the loop kept 96.0 ps at placement, 82.2 ps
after the clock tree and 54.7 ps at global route, against the 100 ps that the
design plan keeps at sign-off. Repair had nothing to do there, since every
path met timing. The worst loop path after the tree:

::

   u_cursor/d1_a_step_q[1]/QN      fanout 13   130.3 ps
   ripple of six MAJx2 (compare)               205.0 ps
   u_cursor/u_grant/_40_/Y         AND2x2       42.6 ps
   place1705/Y                     fanout 29    89.5 ps
   u_cursor/place1702/Y                         70.6 ps
   ... step select to d1_a_step_q[7]/D          82.2 ps slack

The flow now bounds the paths into the loop's registers for its setup
repair alone (``loop_margin``, 150 ps for the bank: the design plan's 100 ps,
about 28 ps lost from placement to sign-off in run r14 and 22 ps to the b0
ECO in run r22). The bound is a ``set_max_delay`` of the period less the
margin, set before each ``repair_timing -setup`` and lifted after it, so no
stage writes it out. On the clock tree database a repair with the bound
inserted 7 buffers and swapped 2 cells to SLVT, and raised the loop from
82.2 ps to 140.2 ps in 10 s.

============== =============== =============== ==============
stage          no bound (r26a) bound, worst    bound, loop
============== =============== =============== ==============
placement      +43.5 / 96.0    +43.5           150.7
clock tree     +12.1 / 82.2    +22.1           160.1
global route   +4.7 / 54.7     +14.9           160.4
routed         not run         +9.0            140.9
============== =============== =============== ==============

The first column gives the worst slack and the loop's slack in ps. The routed
loop figure ends at the cursor write's path into ``d1_a_base_q``; the
recursive path through the step keeps more.

Results
-------

Both partitions close at every corner in both modes. Each sign-off run gives
SIGNOFF FAIL on two checks alone, every other check passing (27 of each):

=============================== =================================== ===================================
figure                          ``wqu_bank``                        ``wqu_refill``
=============================== =================================== ===================================
setup, func SS                  +9.0 ps, at ``u_desc0_ram`` wd_in   +40.6 ps, at a fetch cursor SRAM's
                                                                    addr_in
hold, func FF                   +13.6 ps                            +3.5 ps, at a fetch cursor SRAM's
                                                                    wd_in
cursor loop at SS, routed       +140.9 ps (flow's final report)     \-
power on the workload           34.47 mW                            28.05 mW
synthesized cells               35,864                              8,487
wire length                     242,010 um                          96,763 um
mutants, all / control          24 of 30 / 19 of 20                 23 of 30 / 14 of 20
record                          fails: figures of run r24           fails: figures of run r24
=============================== =================================== ===================================

The routed partitions are pictured in ``runs/pictures/wqu_bank_final.png``
and ``runs/pictures/wqu_refill_final.png``.

Every setup and hold figure that ends at an SRAM pin rests on a typical-only
SRAM model, derated 10% at every corner, and is an estimate.

The bank's draw rises to 26 of 30 with the tests added after this run (a
failed read after C has left the line, C written back behind the next line's
read, and publishes past the room of a queue on every bank), and the top's
draw reads 26 of 30. The refill's survivors lie in logic that the block's
ports no longer reach: the dropped completion, which the restart bit leaves
without a cause, the fetch cursor sweep, which a queue's first request after a
reset skips because its depth write sets the restart bit, the configuration
port's write, which the station answers itself, and the fill bus's order
between banks, which no document fixes. A testbench at the refill's own
ports (``tb/refill``, an extra bench of the refill's configuration) reaches
them, and the refill's draw then catches 29 of 30 and 19 of 20. The two left
change the fill bus's order between banks and between lines and dropped
completions, which the design plan does not state. A release counts only the
main testbench, and there the refill's draw stays at 23 of 30.

The top, a trial
----------------

The top was built on these partitions' views up to global route (``make
top-grt``), to see whether the six-entry request pools and the asynchronous
port flops close before the clean run. The make also rebuilt the refill,
whose stage inputs had changed with the loop bound in ``flow/common.tcl``
(the proc is not used there).

========== ================ ================ =================
stage      func, setup      shift, setup     hold
========== ================ ================ =================
placement  +103.7 ps        +106.4 ps        \-6.6 ps (before repair)
clock tree +23.7 ps         +87.4 ps         +10.0 ps
========== ================ ================ =================

The global route ends with 219 overflows (208 on M6, 7 on M4 and 4 on M5,
all horizontal), where run r24's top routed with none:

::

   M4   843037   307761   36.51%   1 / 0 /   7
   M5   814481   213536   26.22%   1 / 0 /   4
   M6   600746   170968   28.46%   4 / 0 / 208
   Total                            6 / 0 / 219

The congestion report puts 86 of its 95 regions between x = 100 and 140 um
and y = 100 and 160 um, on the refill's fill bus and line request nets
(``refill_fill_wr_data``, ``refill_fill_req_data``, their channel repeaters)
in global cells of no horizontal capacity. That is where the fill request
buses, now 81 bits a bank, meet the refill's north pins. The next top run
starts from that region: the refill's pin order with the four new pins, and
the channel's blockages. The stage's setup repair then left 25 endpoints at
up to -84.1 ps with no mode held, the worst from ``test_mode`` into
``u_station_ring``, and its hold repair found 1,976 endpoints to mend (worst
-42.3 ps, in ``g_rsp_lanes[1].u_lanes``). The hold repair and the stage's
report in each mode had not finished at the end of the session.

The worst paths with no mode held start at ``test_mode``, which both sign-off
modes hold constant. The recovery paths from the core reset to the ports'
handshake flops keep +312 ps after the tree. The top's twelve core chains hold
559 to 596 flops, against 600.

The global route first stopped in the flow's clock leaf split: a second split
at that stage named its twin ``clksplit_0``, which the clock tree stage had
already used, and ``odb::dbNet_create`` returned nothing. The split now takes
the first free serial. Since ``flow/common.tcl`` is an input of every stage,
the global route was run by hand on the same database (``LEVEL=wqu
ROUTE_THREADS=8 openroad -exit -no_init -threads 4 flow/grt.tcl``) rather than
rebuilding every level.

Revision b0
-----------

The b0 cones were mapped on this bank and proved equal to the b0 netlist by
the flow's own check (run r26b): the patch adds 119 cells (115 gates and the 4
flops of ``g3_partial``), moves none and removes 37. Its placed trial kept
+176.5 ps on the loop. The ECO's detailed route had not finished at the end
of the session, so neither its routed figures nor its sign-off exist. The
b0 bank's mutant draw catches 27 of 30 and 20 of 20.

Not run
-------

* The top's detailed route, its sign-off and revision b0's top.
* The record check compares each level with its figures in
  ``runs/signoff.csv``, which hold run r24's layout, so it fails until the
  clean run records the new ones.
