Aracari-WQU design plan
=======================

Aracari-WQU is the work queue unit of a data-center GPU. Eight GPCs claim and
publish entries of 512 descriptor queues through it, and it hands each claim
its first descriptor when it has already fetched it. It closes at 900 MHz
(1.111 ns) at SS, 0.63 V, 100 C in ASAP7. What software sees is specified in
the interface document (Aracari-WQU interface). This plan is the specification
of everything behind those ports: units, pipeline, memories, clocks, resets,
scan, floorplan and budgets.

Levels and units
----------------

The block is one top level, ``wqu``, with two kinds of hardened partition.

============== ========= ================================================================ ===========
level          instances contents                                                         SRAMs
============== ========= ================================================================ ===========
``wqu``        1         port units, request crossbar, response crossbar, fill bus          none
                         pipeline, ring station, reset control
``wqu_bank``   4         lane inputs, combiner window, cursor update, descriptor slots,     4 each
                         response buffer, counters
``wqu_refill`` 1         fill request intake, fetch cursors, AXI4 read master,               4
                         outstanding-read table, line buffer, fill bus driver
============== ========= ================================================================ ===========

The banks are ``u_bank0`` to ``u_bank3`` and the refill partition is
``u_refill``. Queue q lives in bank q[1:0] at local index q[8:2].

Partition interfaces
--------------------

Every partition output comes straight from a flop, and every partition input
goes straight into a flop, with three kinds of exception: clock, reset and scan
pins, and the ready or credit inputs of a handshake. Those come from a flop on
the other side and feed only a few gates. So every top-level path starts and
ends at a flop, and the partition budgets in Budgets follow from that.

Bank (``wqu_bank``)
~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ===========================================================
port                  dir   bits   meaning
===================== ===== ====== ===========================================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronous reset from the top's reset pipeline
``scan_en``           in    1      scan shift enable
``scan_in``           in    12     scan chain inputs
``scan_out``          out   12     scan chain outputs
``req0_valid``        in    1      lane 0 request
``req0_ready``        out   1      lane pair ready (same value as ``req1_ready``)
``req0_data``         in    35     [31:0] request as at the GPC port, [34:32] port number
``req1_valid``        in    1      lane 1 request (only with ``req0_valid``)
``req1_ready``        out   1      lane pair ready
``req1_data``         in    35     as lane 0
``rsp0_valid``        out   1      response lane 0 (valid and data hold until ready)
``rsp0_ready``        in    1      the top's lane buffer has room
``rsp0_data``         out   115    [111:0] response as at the GPC port, [114:112] port number
``rsp1_valid``        out   1      response lane 1 (as lane 0)
``rsp1_ready``        in    1      as lane 0
``rsp1_data``         out   115    as lane 0
``fill_req_valid``    out   1      line request (valid and data hold until ready)
``fill_req_ready``    in    1      the top's pipeline has room
``fill_req_data``     out   81     [6:0] local queue, [36:7] line number, [79:37] byte address [47:5],
                                   [80] restart (Descriptor slots)
``fill_wr_valid``     in    1      a completion for this bank is on the fill bus
``fill_wr_credit``    out   1      one pulse for each fill buffer entry freed
``fill_wr_queue``     in    7      local queue of the completion
``fill_wr_status``    in    2      0 line, 1 AXI error (no data), 2 dropped (no data)
``fill_wr_data``      in    256    the line, descriptor 4L+k in [64k+63:64k]
``cfg_req_valid``     in    1      configuration access
``cfg_req_ready``     out   1      taken in this cycle
``cfg_req_write``     in    1      write
``cfg_req_addr``      in    12     [11:10] region, [9:0] index
``cfg_req_wdata``     in    32     write data
``cfg_rsp_valid``     out   1      access done, for one cycle
``cfg_rsp_error``     out   1      address or value error
``cfg_rsp_rdata``     out   32     read data
``init_done``         out   1      the clearing sweep has finished since the last reset
===================== ===== ====== ===========================================================

Configuration regions of a bank: region 0 is the queue configuration, index
{local queue [6:0], word [1:0]} with the words in the order BASE_LO, BASE_HI,
DEPTH, WATERMARK. Region 1 is the cursors, index {local queue, word [0]} with P
then C. Region 2 is the counters, index [2:0]. Anything else answers error.

Refill (``wqu_refill``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ===========================================================
port                  dir   bits   meaning
===================== ===== ====== ===========================================================
``clk``               in    1      core clock
``rst_n``             in    1      reset (synchronous, asynchronous for the AXI handshake flops)
``scan_en``           in    1      scan shift enable
``scan_in``           in    8      scan chain inputs
``scan_out``          out   8      scan chain outputs
``fill_reqN_valid``   in    1      line request from bank N (N = 0 to 3)
``fill_reqN_ready``   out   1      taken in this cycle
``fill_reqN_data``    in    81     as the bank's ``fill_req_data``
``fill_wr_valid``     out   4      one bit for each bank
``fill_wr_credit``    in    4      one bit for each bank
``fill_wr_queue``     out   7      shared by the four banks
``fill_wr_status``    out   2      shared
``fill_wr_data``      out   256    shared
``axi_*``             \-    \-     the AXI4 read master of the interface document
``cfg_req_*``         \-    \-     as the bank's
``cfg_rsp_*``         \-    \-     as the bank's
``init_done``         out   1      the fetch cursor sweep has finished
===================== ===== ====== ===========================================================

The refill engine has one configuration region, region 2, which holds its
three counters (reads, AXI errors, dropped) at indices 0 to 2. Index 3, every
other address and every write answer error with read data 0. An access is
answered two cycles after it is taken.

Top (``wqu``)
~~~~~~~~~~~~~

The top's ports are the interface document's. The top passes ``scan_en`` to
every partition and connects partition chains to pins as the interface document
numbers them.

Request path
------------

Each port unit holds a pool of six request entries with a head for each bank,
the oldest entry that addresses it (bank from queue bits [1:0]). Each entry
records the older entries of its own bank, so a port's requests to one bank
leave in the order it sent them, while a request to one bank may pass one to
another, as the interface allows. A request waiting for a busy bank therefore
never holds back one for an idle bank. The heads are registered a cycle ahead
for the lane arbiters, which start from flops. ``req_ready`` is a flop, high
while an entry is free, and low from a core reset until every partition's
``init_done`` is high. It resets asynchronously from the core reset, because a
reset that falls just ahead of a clock edge must already hold it low at that
edge.

An entry keeps 24 bits rather than the request's 32: bits [23:2], the publish
bit, and one error bit that stands for a nonzero reserved field or opcode 2
or 3, because all of these answer error alike. The head is rebuilt in the
request format, so the bank decodes it as before.

Six entries are what uniform traffic needs. With every port claiming one entry
a cycle from queues drawn at random from all 512, the banks grant 4,026 claims
per 1,000 cycles in the bench's workload run (run r25). Over sixteen seeds the
rate reads 3,974 to 4,056 (mean 4,017), one seed under the goal of 3,980. The
cycles still lost are those in which a bank has run dry while the request it
needs waits at the input of a full port, which only more entries cure. Seven
entries would take the top past the 7,200 flops of its twelve core scan
chains. A window of 12 measured no better than 8: a bank runs dry less often,
but fewer claims merge.

For each bank a lane pair grants up to two port heads per cycle, by round robin
over the eight ports, lane 0 first. A port gets at most one grant per bank per
cycle, so its requests reach a bank in the order it sent them. A bank's
``req0_ready`` and ``req1_ready`` are one signal: the bank raises it only when
its window can take both lanes, and both lanes enter the window in the same
cycle, lane 0 as the older. A request on lane 1 therefore never waits behind a
younger one.

Bank pipeline and the cursor loop
---------------------------------

============== ===========================================================================
stage          work
============== ===========================================================================
B0             lane input registers (two lanes per cycle from the crossbar)
B1             insert into the window; pick the oldest entry; merge up to three younger
               claims to the same queue with no publish or configuration access to that
               queue between them; issue the cursor (1R1W) and configuration SRAM reads
B2             register the SRAM read data; precompute the bypass match against the
               updates now in B3 and one cycle ahead
B3             cursor update: bypass select, grant decision, 32-bit add, write of the
               cursor register and the cursor SRAM
B4             descriptor slot check and descriptor SRAM reads for the granted claims
B5             response buffer, two output lanes with ready from the response crossbar
============== ===========================================================================

The window holds ``WINDOW`` entries (a parameter of ``wqu_bank``, 4 to 12,
default 8). Configuration accesses from ``cfg_req_`` enter the window as entries
of their own, so they are ordered with the requests to their queue. The window
issues at most one group per cycle. It stops issuing only when the response
buffer could not take a full group, and for one cycle on each side of a
configuration access.

The B3 loop is the known risk. The cursor SRAM data is registered in B2, so the
loop starts at a flop. The match of B2's queue against the queues in B3 and B4
is computed in B2 from registered indices, so the loop holds only the bypass
mux, the grant decision over up to four claims in age order, and the 32-bit
add. Every cursor write still in flight between a B1 read and its B3 update is
bypassed, because the 1R1W SRAM returns old data for a read that races a write.
A merged group gives exactly the result of its claims decided one after another.
Every group spends exactly one cycle in B3 whatever the cursors are, so the
timing of every port is independent of A.

Cursor loop as built
~~~~~~~~~~~~~~~~~~~~

The cursor SRAM word holds {A, C}, and P is formed as C + A where a publish
response or a cursor read needs it. In B2 the bank subtracts each of the
fifteen subset sums of the group's counts from A (the margins), and for a
publish it forms the room D - A - n. B3 then decides the grant from the signs
of registered values. The B3 register holds C and A as a base plus a small
step, and full 32-bit adds resolve them outside the loop, one cycle before the
cursor SRAM write.

A group that follows an update of its own queue cannot see that update's A in
B2, because the update is decided in the same cycle. B2 then takes the margins
and the room against the A that the group in B3 starts from, and B3 adds the
change of A that the group ahead made, which the cursor register holds as its
step: -T after claims granted T, +n after a publish that fit, and 0 otherwise.
B3 needs only the sign of each sum, which is a nine-bit carry. So the group is
decided in its one cycle in B3 with the exact result, for any A. Because A
moves by at most 252 in one group, the margins are held at 255 and the room
between -256 and 255 without changing any decision.

A configuration access enters the window as lane 0 after the pair ready drops
for one cycle, and issues only after a cycle with no issue. The window also
issues nothing in the cycle after it, so a cursor write is never right behind
or right ahead of a group in the loop. A queue configuration write holds B1
for one cycle for its read-modify-write.

Descriptor slots
~~~~~~~~~~~~~~~~

Each queue has four descriptor slots, one line, in the two 256x64 descriptor
SRAMs. Slot k of local queue x is word {x, k[1]} of SRAM k[0]. Each queue keeps
in flops four slot valid bits, a fill-pending bit, a four-bit consumed mask, a
hold bit and a restart bit.

* A claim that takes index i clears the valid bit of slot i[1:0]. While a fill
  is pending it also sets that slot's consumed bit.
* A claim reports staged only when the slot of index old C is valid, and its
  descriptor SRAM is not already read by an older claim of the same group.
* When a cursor update leaves no slot valid, no fill pending and the hold bit
  clear, and the line L that holds C is fully published (P - 4L at least 4,
  modulo 2^32), the bank asks for line L. It sets fill-pending, sets the
  consumed bits of the slots below C[1:0] and clears the others. If the bank's
  request queue is full it asks nothing now, and the next update of that queue
  tries again.
* A completion clears fill-pending once the bank has finished with it: after
  the line's last word is written, or at once for an error or dropped
  completion. When the last word is written, the bank sets the valid bit of
  each written slot whose consumed bit is clear, counting the slots that B4
  takes in the same cycle. An error or dropped completion sets the hold bit
  instead, but only while some consumed bit is clear. Once C has left the
  line, or a cursor write has dropped it, a hold would only block the line
  that C is in now.
* The hold bit clears when a claim moves C into another line, so after a failed
  read the bank asks again only for a new line.
* A cursor write through the ring clears the valid bits, sets every consumed
  bit and clears the hold bit. It counts as an update of the queue and may ask
  for the line that holds C.
* A cursor or queue configuration write sets the restart bit. The queue's next
  line request carries it (``fill_req_data`` [80]) and clears it. A cursor
  write that asks for a line itself sends the bit with that request.

These rules keep one invariant: a valid slot k holds the descriptor of index
4L + k of the line L that contains C, and 4L + k is at least C. So a claim that
finds the slot of index C valid hands over the right descriptor.

The restart bit is how a write invalidates the queue's fetch cursor. The
refill engine needs the invalidation only when it compares a request of that
queue, and the request that carries it leaves the bank behind every request
of the queue made before the write and ahead of every one made after. So the
order holds wherever the requests wait (the bank's request queue, the fill
slices or the intake), and the write never waits for room. Take a queue whose
request for line L waits behind other banks' requests while software writes
C back into L. That request still reads L and sets the fetch cursor past it,
but its data lands on consumed slots. The next request for L carries the
restart bit, so it is read again rather than dropped.

Each descriptor SRAM takes one access per cycle. B4 reads come first. A line
completion waits in a two-entry fill buffer and is written in cycles that B4
leaves free, two words into each SRAM. Every completion, a line or not, takes a fill buffer entry, and each entry
freed returns a credit on ``fill_wr_credit``. The refill engine starts with two credits for each bank
and sends a bank a completion only while it holds a credit for it, so no line is ever lost.

Response buffer
~~~~~~~~~~~~~~~

B5 keeps the responses of each group in grant order and moves them into the two
output lane registers in that order. A response never goes to one lane while the
other lane's register keeps a response for the same port (its ready is low),
so the two registers never hold one port at once. A response that leaves the
other register in the same cycle does not block, since it reaches its lane
buffer a cycle ahead and the lane buffer entries keep each port's order
(Response path). Three ports on one hot queue need this to get 2 claims a
cycle, because the round robin places each port's response beside its previous
one every other cycle.

The response buffer holds twelve responses. Twelve is the least that sustains
two responses a cycle when a full group of four must fit behind eight in flight.
A group issues only while its own responses fit, so a smaller group may leave
fewer than four places. The buffer then runs ahead of the eight in flight, and a
publish that issues alone on a hot queue does not cost the lanes an answer.

Refill engine
-------------

A line request passes four steps.

#. Intake takes one request per cycle from the four banks by round robin.
#. The fetch cursor of the queue (a 30-bit next-line number and a valid bit, in
   the two 256x34 SRAMs, queue q in SRAM q[0] at word q[8:1]) is read. A
   request for a line below a valid fetch cursor (the difference, taken
   modulo 2^30, is negative) is dropped and answered with a dropped completion,
   unless it has the restart bit set. Otherwise the fetch cursor is set to the
   next line.
#. The request takes a free one of the 64 AXI IDs. Its queue and line go into
   the outstanding-read table (``fakeregfile_64x64``) at that ID, and the read
   is issued.
#. The returning beat is written into the line buffer (``fakeram7_64x256``) at
   its ID. The completion then waits, with its ID still in use, until its bank
   has a credit, and goes out on the fill bus. Only then is the ID freed.

The fill bus has one shared data bus and a valid for each bank, with one stage
of registers at the top in each direction.

Response path
-------------

Each bank response lane feeds a two-entry lane buffer at the centre, whose room
is the lane's ready. Each port's arbiter takes, by round robin, one lane buffer
head addressed to it, and registers the 113-bit result at the centre. The port
registers it again to drive ``rsp_valid`` and ``rsp_data``. The bank's lane
rule alone does not keep a port's order once the top buffers responses, since a
younger response in one lane buffer could pass an older one for the same port
in the other. So each lane buffer entry records which older entries of the
sibling lane for the same port it must wait for. From the request handshake to
``rsp_valid`` an uncontended claim takes 11 cycles as the testbench counts them
(2 to the bank's B0, 5 in the bank, then the lane buffer, the centre register
and the port register).

Ring station
------------

The ring side (``ring_clk``) forwards packets, takes requests for node 0x01
off the ring and emits their responses in the next gap. It passes each request
to the core side through a four-phase handshake whose request and acknowledge
each cross through a two-flop synchronizer, with the data held stable while the
request is up. The core side answers status 1 while any partition's
``init_done`` is low, performs the ID register itself, and sends everything else
over the ``cfg_`` bus of the partition that the address selects. A cursor or
queue configuration write goes to the queue's bank alone, which passes the
fetch cursor invalidation to the refill engine with the queue's next line
request (Descriptor slots). A ready flag, high when every partition's
``init_done`` is high, crosses into the ring domain through a synchronizer, and
the ring side answers status 1 while it is low without starting a handshake.

Clocks and resets
-----------------

============ ======== ========== ========== ===============================================
clock        pin      func       shift      reaches
============ ======== ========== ========== ===============================================
``clk``      north    1.111 ns   10 ns      everything but the ring side of the station
``ring_clk`` north    10 ns      10 ns      the ring side of the station
============ ======== ========== ========== ===============================================

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized
in its own domain at the top by two flops that assert at once and release on a
clock edge. The core reset then passes through two more pipeline flops to each
partition's ``rst_n``, which partitions use as a synchronous reset. The
pipeline flops are reset by the pin as the synchronizer is, so a partition's
reset is held from the first clock edge whatever state the pipeline powered up
in. The flops behind the block's handshake outputs (each port's ``req_ready``
and ``rsp_valid``, and the refill's ``axi_arvalid`` and ``axi_rready``) reset
asynchronously from the core reset, so no transfer completes at the first edge
of a reset that falls just ahead of it. These 18 flops and the reset flops have
asynchronous resets and so stay off the scan chains. In scan test
(``test_mode`` at 1) the synchronizers are bypassed so that the reset pins
control the flops directly.

Minimum lengths: ``rst_n`` 16 ``clk`` cycles, which covers the synchronizer (2),
the pipeline (2), one cycle in the partitions and the top's own handshake flops,
with margin. ``ring_rst_n`` 4 ``ring_clk`` cycles, which covers its synchronizer
(2) and lets the core side's synchronizer see the handshake request drop.

Scan and clock gating
---------------------

Scan is full, with muxed-D scan flops. Synthesis maps every flop to a plain
flop that has a scan twin (DFFHQx4 is left out because it has none), and infers
integrated clock gates (``ICGx1``) wherever a register bank has a common enable.
Before placement a script swaps each flop for its scan twin and ties the test
enable of every clock gate to ``scan_en``, so placed timing includes both. After
global placement the chains are stitched by location, each within one clock
domain and at most 600 flops long, onto the level's own ``scan_in`` and
``scan_out`` ports. The reset flops and the handshake output flops, whose
resets are asynchronous, stay off the chains (Clocks and resets). ASAP7's
scan flop has only an inverted output, so a chain may invert between two
flops, and the shift simulation allows for it.

The top's chains are numbered as in the interface document (Scan). A bank has
about 5,400 flops after the first synthesis, so it has twelve chains (room for
7,200 at 600 a chain). The refill engine has about 2,200 flops on eight chains,
and the top about 6,950 on twelve core chains (559 to 563 a chain on the west
edge and 593 to 596 on the east, run r26) plus one ring-side chain.

Floorplan
---------

The block sits in the die's spine, so it is taller than wide, with the GPC
ports on the long west and east edges, AXI on the south edge, and the ring,
clocks, resets, ``scan_en`` and ``test_mode`` on the north edge. The
requirements fix no side for the scan pins, so they go where their chains
start and end (below). The refill partition sits at the
south, where the AXI pins are, 5.4 um up from the die's edge, so that eight
rows under it hold the AXI ports' buffers. The banks form two rows with a 62.6 um band
between them, which holds the crossbars, lane buffers and port arbiters. Each
bank's interface edge faces the band. The bank master has its interface on its
north edge with the lanes toward the east, so ``u_bank0`` (R0) and ``u_bank1``
(MY) form the row south of the band and ``u_bank2`` (MX) and ``u_bank3`` (R180)
the row north of it. The 588 GPC pins on each side need about 36 um of the
band's height. Routing needs more: at 36 um the band's horizontal gcells were
asked for about 24 tracks against 20 to 22, and the rest spilled over the
banks (run r09). The band now takes the height that a 1.5:1 outline leaves.

The top's logic belongs in the band; the channels between the banks and the
strip south of the bank row carry its wires to the refill and the north pins.
The refill's fill pins lie on its north edge, in the 7.56 um strip under the
bank row, so the global placer pulls the fill bus's register slices there: soft
blockages over the strip and the channels did not keep 59 of its flops out, and
the tree then put them on leaves with flops in the band (run r11). Those areas
are closed to the global placer alone, by hard blockages that it sees and the
later stages don't, so that repair and clock buffers may still use them; and
since the placer stops at 10% overflow, the registers and clock gates that it
still leaves outside the band (132 in run r12) go to the band's nearest edge
before the chains are stitched. Every register of the top then lies in the band
(run r12), where its cells take about a third of the area. Repair buffers on
nets from the refill to the band's east half, which repair puts over
``u_bank1``, were legalized into the south channel (527 of them in run r14),
and the global route then ran those nets east inside the bank, where the router
shorted them to its straps. The south channel is therefore closed to the
legalizer until global route as well, except for the refill's clock branch; the
north channel stays open, since the logic of the north pins sits at its top and
has nowhere nearer to go (run r15). The global route then left the bank's
middle alone, but its overflow rose from 531 to 831, and the detailed route
stalled at 179 violations (run r15). That overflow lay where the nets that
climb the south channel from the refill turn east: the band beside the
channels' mouths was one track short on its horizontal layers, so the turns
were pushed into the banks' corners, where M2 to M6 are blocked. With the
global route's adjustments lowered on the layers that carry no cell pins there
(M4 0.10, M6 0.05, M7 0.01), the same placement routed globally with no
overflow (run r16). The request pools of run r25 filled the band further, and
the turns went into the corners again (63 overflow without channel
repeaters, run r27 trial); with M2 at 0.1, M4 at 0.05 and M6 at 0.02 the same
placement routed with none, and the channel stays closed to repair: opened to it again,
with the same adjustments, the first global route had 409 overflow, 406 of it
on M6 (run r16 trial). Its cost was on the nets that cross the bank row: repair
could put no buffer between the strip and the band, and 120 of the 210 pins
over the slew limit at sign-off lay on them (run r16).

Those nets have no repeaters in the channel. With a repeater there, a net
climbs the whole channel, since M2 to M6 over the banks leave no way in from
the side: with one on each of the refill's 605 fill nets (runs r17 to r26)
the channel's edges overflowed 219 gcells at global route once the request
pools had grown (run r26), and 109 with repeaters on the refill's 273 outputs
alone (run r27 trial). The nets cross the bank row on M7 instead, the whole
south channel stays closed to repair, and the refill's outputs drive a 35 fF
budget, which covers the bank row's 120 um of M7. The refill's clock branch
keeps its buffers at 88.4 and 148.4 um in the channel. The refill's 332
inputs are driven from the band, and from the north channel for the upper
banks' fill slices: without repeaters, 58 of those pins broke the slew limit
after the route, and the routed ECO stage's buffers on them turned into
``u_bank1``'s corner (run r27). Each of them has a repeater in a strip at
the band's south edge, above its pin (x = 92.4 to 128.8 um, y = 179.3 to
181.4 um), from which its net drops to the pin. A fill slice's output
inverter that the global placer left over the bank row moves into the band
beside its repeater first (63 of them, run r28). The pins lie within 32 um
of the refill's north edge, and the global route takes many of the
repeaters' nets down the south channel on M3 and M5 rather than over the
bank on M7 (250 ps at the worst pin on its estimate). There they crowd the
channel's north mouth at ``u_bank1``'s corner with the repair's long-wire
nets from the refill: the detailed route needed its stubborn-tiles passes
and ended at 7 markers there after its 34 passes (run r28). How fewer nets
enter the channel at that corner is not settled.

The top's routed ECO stage routes its changed nets globally without the
layer adjustments and with the south channel closed below M7. Ahead of its
repair, each long fill net that breaks the slew limit is routed again that
way, so that it crosses the bank row on M7, and a band repeater or fill bus
inverter that drives one is sized up. Left to repair_design, those nets got
BUFx2 repeaters halfway, which the legalizer put in the channel, and the
repeaters' nets to the band were routed around ``u_bank1`` by the core's
east edge (run r28). That global route also has no M7 over the partitions'
closed edge strips, since no via below M7 can stand there.

The GPC pins take M4 and M6 on the west and east edges between 180 and
237 um, 588 a side. Pins on one layer stand at least two tracks apart
(0.096 um on M4, 0.128 um on M6), which leaves room for the router's via to
each pin. At one track, two GPC response pins on M6 shorted where the router
reached them (run r16). The 57 um give about 590 places on M4 and 445 on M6
at that spacing. The floorplan check fails on any two pins of one layer and
edge closer than two tracks.

A partition's scan pins lie on its edge at the band: a bank's at 55 to 62 um
along its interface edge, the refill's at its north edge beside the channel.
With every scan pin on the north edge, the upper banks' scan inputs were
110 um from their pins, and the hold buffers near the pins drove those wires
over the slew limit (run r16). Each bank's 24 scan pins now sit on the die
edge at its corner of the band (``u_bank0`` at 166 to 179 um on the west edge,
``u_bank2`` at 238 to 252 um, and ``u_bank1`` and ``u_bank3`` likewise on the
east edge), about 60 um from the bank's own pins, and the refill's 16 sit on
the east edge at 59 to 68 um, beside the strip above it. The top's twelve
core chains (``scan_in[56]`` to ``scan_in[67]``) have their pins beside the
banks' pins, six a side, and are stitched as rows of the band: each side's
chains take the flops of their half by height, out along the lower half of
the row and back along the upper, so both ends lie near that edge. The ring
side's chain (``scan_in[68]``) stays on the north edge beside the ring.

The partitions' abstracts leave a strip of their outline open on M1 to M6
(1.08 um along the side away from the pins' origin, 0.42 um on two others).
The router used the strip along ``u_bank1``'s channel side, where it left an
M2 spacing violation to the bank's obstruction (run r16). The top's floorplan
closes every such strip to routing with an obstruction per layer.

The first synthesis gave the sizes below (cells of the ASAP7 netlist; area in
um2 of cells and macros). At 0.36 um2 a scan flop the first cut of the plan was
close for the bank's logic, but the bank has about 5,400 flops rather than
4,000, mostly in the slot state (128 queues of ten flops updated from two
sides) and the twelve-entry response buffer.

============== ======= ===== ============= ================= ==========================
level          cells   flops area (um2)    outline (um)      utilization at start
============== ======= ===== ============= ================= ==========================
``wqu_bank``   31,766  5,409 6,051         108 x 108         51% outside macro halos
``wqu_refill`` 7,971   2,208 3,646         113.4 x 56.2      48% outside macro halos
``wqu``        27,451  6,180 (own cells)   233.3 x 349.9     20% of the top's free area
============== ======= ===== ============= ================= ==========================

The whole block is about 155,000 cells (4 x 31,766 + 7,971 + 27,451), 38% over
the planned 113,000. ``WINDOW`` can't close that gap: the window is about 2,600
cells of a bank, and a window of 4 would save about 1,300 cells a bank, or 5,000
in all. On the requirements' workloads a window of 4 gives 3,883 claims per
1,000 cycles over all 512 queues and 1,871 answers on a hot queue fed by a
producer, against 4,026 and 2,000 at 8 and goals of 3,980 and 1,990 (run
r25). So ``WINDOW`` stays at 8, and the planned size is corrected to about
155,000 cells. Nothing was padded or cut.

The outlines are set for about 52% at the start. The clock tree, hold
buffers and repair then add cells, mostly hold buffers on the scan chains, so
the utilization after routing is held to a ceiling rather than a target. We
keep it under 70% to leave the detailed router room on M2 and M3, which are
already the most crowded layers around the SRAM pin edges.

============== =================
level          utilization limit
============== =================
``wqu_bank``   70% after routing
``wqu_refill`` 70% after routing
============== =================

The outlines follow from the placed cell areas of run r02. A bank places
4,690 um2 of cells beside four SRAMs, which with their 2.16 um halos keep out
2,663 um2, and is 108 um square on the 1.08 um grid. The refill places 1,359
um2 of cells beside 3,194 um2 of SRAMs and halos, and keeps the 56.16 um
height set by its line buffer at a width of 113.4 um. The top is then:

============================ ====================================================
dimension                    derivation
============================ ====================================================
die width, 233.28 um         2.16 + 108 + 11.88 channel + 108 + 3.24 margin
die height, 349.92 um        refill row to 69.12 (5.4 + 56.16 + 7.56 channel),
                             bank row 108, band 62.64, bank row 108, 2.16 margin
die area, 81,629 um2         233.28 x 349.92, 1.5:1
============================ ====================================================

Inside a bank the four SRAMs sit along the west and south edges with their pin
edges facing the logic and halos for hold buffers. The B3 update logic is placed
with extra padding, which keeps its region at a lower density for the b0 ECO.
Partitions route on M1 to M6 with straps on M5 and M6, which are their supply
pins. The top routes to M7, adds M7 straps, and uses M8 and M9 for power only.

The top's grid has rails on M1 and M2 in its rows, M5 and M6 straps on a
5.4 um pitch over them that end 1.08 um from each partition (half the
placement halo, so that they still cross the last row's rail), M7 straps on
10.8 um across everything, which reach the partitions' M6 straps, and M8 and
M9 straps 2 um wide (the deck's widest) with 1 um between the nets, so a
strap of each net every 6 um. The bumps are on a 50 um pitch for each of VDD
and VSS, VSS offset by half a pitch, each a 16 um pad that feeds the two or
three M9 straps of its net beneath it. With M9 and the core straps at 21.6 um
and 2.16 um (run r12), half of the VSS pads lay over no VSS strap, and the
rail beside each partition had no vias. With M8 at 1.6 um on a 21.6 um
pitch and M9 at 1.6 um on 10.8 um (run r17), M8 and M9 held most of the drop
between the bumps and the partitions' pins (4.78% and 5.15%), and the grid
was widened for run r21.

Sign-off's static IR solver draws a partition's current at the midpoint of
each of its supply pin shapes, and the partitions' M6 pins span their width.
The banks' midpoints lie within about 1 um of an M7 strap of each net, but the
refill's lay 4.5 to 5.5 um away, and each of its pins carried its share along
its M6 strap to the nearest via: the worst drop of the die was at the
refill's own terminals (5.77% on VDD and 6.12% on VSS, run r16). The refill
therefore has a grid of its own on the top, which draws the core's M7 pitch
over it again and adds four M7 straps (VSS, VDD, VSS, VDD) about its centre
line, so that every midpoint has a via of each net on either side within
1.4 um (runs r17 and r21).

Budgets
-------

Every top-level path between the top and a partition starts and ends at a flop,
so each such path's 1,111 ps (less the 35 ps setup uncertainty and the
derates) is split between the two levels. The top keeps the wire across the
band and its own register's setup or clock-to-output; the partition keeps its
input or output logic. The table gives each partition port's external delay, so
the partition keeps 1,111 ps less that figure.

=================================== ========== ========= ===========================================
partition port                      direction  external  path at the top
=================================== ========== ========= ===========================================
bank ``req*_valid``, ``req*_data``  in         600 ps    lane arbiter register to bank B0
bank ``req*_ready``                 out        650 ps    bank flop to the lane arbiters and ports
bank ``rsp*_valid``, ``rsp*_data``  out        600 ps    bank B5 register to the centre lane buffer
bank ``rsp*_ready``                 in         350 ps    lane buffer room flop to the bank's B5
bank ``fill_req_*`` out, ready in   out / in   400 / 350 fill slice at the top
bank ``fill_wr_*``                  in         550 ps    fill bus register at the top, across a bank
bank ``fill_wr_credit``             out        400 ps    credit register at the top
``cfg_req_*`` in, ``cfg_rsp_*`` out in / out   450 / 550 station core side
refill ``fill_req*`` in, ready out  in / out   400 / 500 fill slices at the top
refill ``fill_wr_*`` out, credit in out / in   400 / 350 fill bus registers at the top
refill ``axi_*``                    in and out 600 ps    straight to the top's pins (550 ps there)
``rst_n``, ``scan_en``              in         300 ps    reset pipeline and scan enable tree
``scan_in``, ``scan_out``           in / out   500 ps    chain ends at the top
=================================== ========== ========= ===========================================

The top's own ports take the specification's budgets: 500 ps on the GPC ports,
550 ps on AXI and 4 ns on the ring, each counted from the mean clock arrival at
the port registers. The crossings between ``clk`` and ``ring_clk`` are bounded
to one core period (1,111 ps) with the clock latencies ignored, and their hold
checks are removed, because both ends are two-flop synchronizers or data held
stable by the four-phase handshake.

Hold budgets are 0 ps, counted the same way, except the refill's AXI read
inputs, which take -30 ps. They have no flop at the top, and at FF the top's
tree and the refill's scale apart: with 0 ps they missed hold at the top by
11.9 ps, and their hold buffers found no row in the refill's halo (run r10).
With -30 ps the refill repairs them inside, beside its pins.

Each partition output drives 3 fF in its constraints, except the refill's
outputs that cross the south channel (``fill_wr_*``, ``fill_req*_ready`` and
``init_done``), which drive 35 fF. The top loads those with up to 24.0 fF
(``fill_wr_data``) and 32.1 fF (``init_done``), and with a 3 fF budget the
refill left ``fill_wr_data`` on INVx1 drivers, one of which read 323.5 ps of
slew at its pin at SS against the 320 ps limit (run r24). The bank's outputs
see up to 15.8 fF at the top (``scan_out``, ``cfg_rsp_rdata``, ``rsp*_data``)
on their 3 fF budget and pass the slew limit there (run r24); their budget
was left as it is, so the bank's own sign-off does not judge them at that
load.

Clock trees and routing
-----------------------

Each partition builds its own tree from its ``clk`` pin with a BUFx12f root and
BUFx4, BUFx8 and BUFx12f buffers, clustering at most 20 sinks within 40 um. The
tree's wires are estimated and routed on M5 and M6, whose resistance is about a
third of the platform's default clock estimate, and the root nets carry a
non-default rule of double spacing. The SRAMs' clock pins (``clk``, and
``rclk`` and ``wclk`` on the register files) are taken off the clock net before
the tree is built. Left on the net, the builder gives them a macro tree of
their own that clocks them well ahead of the flops, which costs hold buffers
on every SRAM output path; the register files, left there until run r14, were
clocked 100 ps after the refill's other SRAMs by a chain of delay buffers.
Each SRAM clock pin then gets a BUFx12f of its own beside the pin, fed from the
ungated tree where the clock arrives 25 ps before the median register, so that
the SRAM lands near the median. An SRAM clock pin is up to 25 fF, and hung
straight on a leaf it broke the 60 ps clock slew limit at that leaf's
registers (run r14). The routed spreads from the partition's pin are then
55.9 ps in the refill and 47.0 ps in a bank at SS (run r14, against 100.7
and 84.1 ps in run r11).

The top's ``clk`` pin sits at the north centre, over the channel between
``u_bank2`` and ``u_bank3``. The tree builder roots the top's own tree at the
centre of its sinks, in the band, with the wire from the pin as its trunk. The
partitions' clock pins are not sinks of that tree. Left on it, the builder
balanced them to the latest register of each view and strung delay buffers
ahead of the top's flops, which then came out past the partitions' flops and
past the 600 ps insertion limit (run r08). They hang instead on a branch of
their own: a hub buffer at the band centre on the pin's net, and from it one
chain for each partition, with a buffer every 60 um along the band and, for
the refill, down the channel between ``u_bank0`` and ``u_bank1``, then delay
buffers at the pin until the pin is clocked earlier than the mean of the top's
own flops by the middle of the partition's clock tree path (the view's min and
max clock tree path arcs at SS). A chain whose buffers alone clock its pin
later than that sets the pace. The refill's, 110 um from the hub, came 44 ps
late, so the top's own tree is delayed at its root by one buffer until that
pin is on target, and the other chains get more delay buffers (run r10). The
partitions' flops then land on the top's on average, which is what the
plan's delayed top leaf level aims at, and the flat skew check measures the
result across the hierarchy.

The top's own tree is evened out after the builder (run r11). Its clock
gates' subtrees and its free registers are balanced by the builder's own
estimate, which left the top's flops 391 to 548 ps after the pin at SS, and
where a gate's registers lay on both sides of a bank row it put that
subtree's buffers at a partition's corner, far from their loads. So a clock
buffer more than 30 um from the centre of its loads is moved there and
legalized, each gate whose registers come more than 10 ps before the latest
gate's gets delay buffers at its clock input, and each leaf more than 10 ps
before the median register gets one between its driver and its registers.
The partitions' branches are built after that, on the evened tree.

After the tree the port budgets are taken again against the tree's mean
arrival. Setup is repaired at the slow corner with a 10 ps margin, and hold at
both corners with a 15 ps margin in the partitions and 10 ps at the top, because
hold inside a partition reads a few picoseconds worse in flat timing than
alone, and the bank's 10 ps margin was used up by extraction (run r07). Scan paths are repaired for hold
in the same pass, since the flow leaves ``scan_en`` free. Most hold buffers sit
on the chains, which are stitched by location and so join flops of different
leaf clusters.

Extracted, the routed top loses setup against its global route, on long
wires in the band behind weak drivers (77 ps in run r12, 84 ps in run r14),
so it needs an ECO on the routed database. The ECO stage can extract the
routed layout, repair slew, setup and hold on those parasitics, legalize only
the new and changed cells, and route again only the nets on their pins. Its
repair reached +19.6 ps setup and +10.0 ps hold on run r14's routed top, but
the detailed route of the changed nets (2,373 in run r12, 7,338 in run r14)
did not converge, with or without the global route's layer adjustments, so
that part is off. A second kind changes no wire: the cells on each
sign-off mode's failing setup paths go to their SLVT twins, which have the
same outline and pins, on the extracted parasitics (sign-off's setup -83.9
to -38.6 ps on run r14's routed top, 347 cells). It is off too until its
extraction runs in a session of its own: extraction drops the router's
patches, and the database saved after it read 38,001 router markers at
sign-off (run r15). Before the detailed route, the
route stage repairs setup and hold once more on the saved global route in a
session of its own, since the global route stage's own repair left hold at
-30.1 ps that a fresh session mended (run r15). The partitions closed
without either.

Partitions route on M2 to M6 and the top on M2 to M7, with M8 and M9 used for
power only. The kit's technology LEF carries no antenna rules, so antenna
checks have nothing to find and no diodes are inserted.

The top's synthesis and its early sign-off use views of the placed partitions
(ideal clocks, placement parasitics). The top's layout from the clock tree on
uses the views of the routed partitions, written from their extracted
parasitics with the tree built, one corner a session, from an SDC without a
driving cell. Both sets of views block M1 to M6 over the whole partition, so
the top's routing sees the same obstructions from either.

Protocol models
---------------

Two Murphi models, run by ``make model``, check the claim protocol and the bank
pipeline at the smallest size where requests collide: depth 4, two ports, one or
two queues, two AXI IDs, and cursors that wrap at 32, 16 or 8. The message model
checks that every index is granted once, that a staged descriptor is the one
published for its index, that one port's responses for one queue arrive in
order, and that fill-pending can always clear. It also checks that no line
request made after a cursor write is dropped by a fetch cursor that a request
from before the write set, and that a hold stands only for the line of C. A
cursor write sets the restart bit, as in the bank, and leaves P at C or one
depth ahead of it, so that the write itself can ask for the line of C. The
pipeline model steps one bank from B1 to B5 cycle by cycle and compares every B3
decision with a reference that decides requests in window order. It checks the
same ownership and data rules on its own decisions and slots. Both models also
fail on a state that has no way forward.

The pipeline model follows the cursor loop as built. The cursor SRAM is written
from the cursor register one cycle after B3, so B2 takes the cursors from the
register in B4 or B5 when its queue matches, and B3 takes them from the register
in B4 when the group just ahead was of its own queue. In that position B3
decides on the A that B2 took from the group then in B3, plus the change of A
that this group made, as the bank does. A cursor write of C issues only into an
empty B2, and nothing issues in the cycle after it, so it never meets the B3
bypass. A failed line sets the hold bit only while a slot is unconsumed, and a
claim in B4 that moves C out of the line clears it in the same cycle.

Stalls are bounded by an invariant rather than left to reachability: the window
waits at most one cycle for the cursor loop, which is a cursor write at the head
waiting for B2 to empty, or the cycle after a cursor write. A stall that could
repeat for ever under some input therefore fails the run.

================ ============================================================= ========= ======= ========= =======
run              settings                                                      a0 states a0 time b0 states b0 time
================ ============================================================= ========= ======= ========= =======
messages-refill  one queue, cursors wrap at 32, refill, a restart and a reset  1,185,910    60 s 1,185,910    62 s
messages-order   one queue, wrap at 16, response order path, no refill            97,780     4 s    97,780     3 s
messages-queues  two queues, wrap at 16, refill, no restarts                   1,545,990   110 s 1,545,990   117 s
pipeline-slots   window 3, groups of 3, queue 0 only, slots                      997,274    77 s   897,792    74 s
pipeline-pairs   window 3, groups of 2, queue 0 only, slots                      941,848    73 s   856,471    71 s
pipeline-cursors window 4, groups of 4, two queues, no slots                   1,614,868    63 s   not run
pipeline-bypass  window 3, groups of 3, two queues and cursor writes             745,430    27 s   not run
================ ============================================================= ========= ======= ========= =======

States and times are wall clock with three threads (``make model
MODEL_THREADS=3``), and all twelve runs take about 14 minutes. Each b0 run
repeats its a0 run with ``REVISION_B0`` set, so that a claim is granted
min(n, A). The message model keeps no granted count, so both rules reach the same
states there. pipeline-pairs repeats pipeline-slots with groups of two. The
two-queue runs use claims of one entry, for which revisions a0 and b0 grant
alike, so they have no b0 run. pipeline-cursors leaves out cursor writes,
because with them it grows to 6.2 million states and about five and a half
minutes at four threads. pipeline-bypass checks them at window 3.

The models found five faults in the first slot and lane rules, and the rules
above are the fixed ones. Fill-pending must stay set until the line is written,
or a claim decided while the line waits in the fill buffer leaves a stale slot
valid. An error or dropped completion must use a fill buffer entry and a credit,
or two of them exhaust the credits. Valid bits are set only when the last word
is written, and a claim in that cycle wins, or a slot taken meanwhile stays
valid. Responses for one port must not overtake through the top's lane buffers,
which the lane buffer entries' ordering handles (Response path).

The restart bit and the narrower hold were fixed in the RTL first, and the
message model fails without either. With the invalidation sent as an event of
its own, in any order with the line requests, messages-refill drops a request
after 11 steps: the write asks for the line of C while the fetch cursor of an
earlier read of that line is still valid. When the invalidation takes effect
with the write instead, the run fails after 11 steps as well, now on a request
for that line that waited through the write and set the fetch cursor past it.
With a hold on every failed completion, claims move C out of the line while
its read is out, the read fails, and the hold invariant fails after 9 steps.
Each counterexample is kept as a directed case in tests/cases (model_*.txt).

With the restart bit, a line request is dropped only when C runs half the
cursor range past the fetch cursor while a line request of its queue is in
flight. The model reaches that with 16 entries at a wrap of 32, but the bank's
cursors need 2^31 entries claimed meanwhile, so the drop path is now a safety
net. The model still covers it.

On the cursor loop as built, the pipeline model found nothing, and all four
pipeline runs pass. Three changes to the model show that its checks reach the
new paths, and each of them fails pipeline-bypass within seven cycles. Without
the change of A that B3 adds behind an update of its own queue, or without the
bypass from B5, B3 decides a request unlike the reference. A group allowed to
issue right behind a cursor write reaches B3 right behind it. Taking the A of
B2 from the group's own B2 cursors in place of those the group in B3 started
from changes nothing, because the two are the same cursors.

The pipeline model leaves out the window's two lanes and the B0 pair's part in
the pick, and ports, so it merges claims that the bank keeps apart for a port's
order. It also leaves out configuration reads, queue configuration writes
(whose one-cycle hold of B1 is a cycle without issue, which the model chooses
freely, as it does for the response buffer credit), disabled queues, the
response buffer, and cursor writes to a queue with slots, which the message
model covers. It decides with exact arithmetic, so the subset-sum compare, the
base-plus-step cursor register and its 32-bit adds are left to simulation. The
message model checks liveness only as reachability, not under fairness. Its
cursor write sets both cursors at once, and it leaves out queue configuration
writes, which set the restart bit as a cursor write does.
