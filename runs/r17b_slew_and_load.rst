r17b: slew and load at the top
==============================

Run r16's sign-off found 210 pins over the 320 ps slew limit at SS (108 at
TT, 73 at FF) and four or five hold buffers over their 23.04 fF load limit,
where the flow's own report after the route top-up had 33:

.. code-block:: text

   fail slew/func/SS: 210 pins over; worst u_bank3/scan_in[1] 0.5729 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst hold15192/Y 28.37 fF (at most 23.04)

Causes
------

Of the 210 pins, 120 lay on the nets between the refill's fill pins and the
band: 94 fill bus register inputs (``u_fill_bus/bank_wr_data``) and 26 of
the refill's own ``fill_req*_data`` inputs. The south channel was closed to
repair (run r15), so the global placer's buffers on those nets, which it
had put over the banks, were legalized either into the band or into the
strip above the refill, and the nets crossed the 108 um bank row with no
buffer. Most of the rest were the upper banks' scan inputs and the hold
buffers that drove them: every scan pin stood on the north edge, 110 um
from the banks' own scan pins at the band, and the hold repair put its
buffers beside the top's pins, so that the last one drove the whole wire.
The same buffers were behind the flat func-mode miss of -54.3 ps from
``scan_in[45]`` into ``u_bank3``.

Fixes
-----

* Each net between the refill's fill pins and the band loses the placer's
  buffers and gets one planned repeater (BUFx4) in an exclusive region down
  the middle of the south channel (design plan, Floorplan). Run r17 put 397
  repeaters there after removing 453 placer buffers, and all 397 are in the
  final netlist, inside the region.
* The scan pins stand beside the partitions' own scan pins, about 60 um from
  them, and the top's own chains are rows of the band that start and end at
  the west and east edges (design plan, Floorplan).
* The global route stage repairs slew and load to 20% under the limit, and
  once more after its hold repair, so that a hold buffer on a long wire gets
  its repeater.
* The routed ECO stage repairs slew and load (5% under the limit) and then
  hold (``routed_hold_margin``) on the extracted route, and routes only the
  changed nets again (``routed_design_repair``).

Result
------

============================================== ================== ==================
figure (sign-off)                              run r16            run r17
============================================== ================== ==================
pins over the slew limit, SS / TT / FF         210 / 108 / 73     3 / 1 / 0
outputs over the load limit                    4 or 5             0
worst slew at SS                               573 ps             416 ps
flat func setup at SS (own check)              -54.3 ps           +12.2 ps
ports meeting a partition with no buffer       not reported       405
============================================== ================== ==================

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_station_ring/pin_data[5]$_DFF_P_/D 0.4156 ns (at most 0.32), hold16256/Y 0.3947 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_fill_bus/g_req[3].u_slice/wire11315/A 0.3264 ns (at most 0.32)
   fail port_buffers: 408 ports meet logic with no buffer or pad between: axi_araddr[10], ...

The global route stage found 291 slew misses and then 13 (20% margin), and
the ECO stage 14 on the extracted route, which 12 repeaters mended. Flat
func-mode setup now equals sign-off's (+12.2 ps at SS, the same path
class), so the two agree.

A new item failed: 405 ports meet a partition's pin with no buffer between
(318 AXI ports, 87 scan ports) and 3 ``ring_in_data`` inputs meet logic
directly. In run r16 hold and repair buffers sat on most of these nets by
chance. The AXI pins stand under ``u_refill``, within its 2.16 um placement
halo, so a port buffer there needs room between the die's south edge and the
refill; this is a floorplan change for the next top run, together with a
buffer at each scan port, and the item stays open (signoff/pending).
