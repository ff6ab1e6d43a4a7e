# Aracari-WQU

Aracari-WQU is the work queue unit of a data-center GPU: an atomic claim engine
over banked cursor SRAM. Eight GPC ports claim and publish entries of 512
descriptor queues, four cursor banks decide up to four merged claims to a queue
in one cursor update a cycle, and a refill partition prefetches descriptor lines
over a 256-bit AXI4 read master so that a claim can return its first descriptor
directly. Configuration and counters sit on a 16-bit register ring. The block is
one top level (`wqu`) with two hardened partitions, `wqu_bank` (placed four
times) and `wqu_refill` (placed once), with 20 SRAMs, closed in ASAP7 at
900 MHz (1.111 ns at SS, 0.63 V, 100 C). Revision a0 refuses a claim larger
than the available count; revision b0, a functional ECO of the bank, grants
what is available and answers partial.

![Routed top, run r24](runs/pictures/wqu_final.png)

The specification is in `doc/`: the interface (Aracari-WQU interface), the
design plan, the cursor loop note, the integration notes and the design
review. Run records and the runs table are in `runs/`.

## Status

The design is not signed off, and release 1.0 has not been made.

The RTL carries five repairs at the block's ports (run r25): the handshake
outputs are low at the first clock edge of a core reset, each port holds six
requests with a head for each bank, the bank's response buffer no longer holds
back a response beside one that is leaving, the cursor loop decides every
group in one cycle whatever A is, and a cursor write's fetch cursor
invalidation keeps the order of the queue's line requests. The bench passes on
both revisions and meets every throughput and latency goal on the
requirements' workloads.

Run r29 is `make signoff` as given, with no variable, in a fresh clone of
commit ae17b68 with an empty build folder (run r29 record). It
gave SIGNOFF PASS on `wqu_bank`, `wqu_refill` and `wqu_bank_b0`, and the
top's route stage ended with run r28's 7 markers at the same corner (below);
the session's stop ended it in the top's routed ECO stage, so neither top
has a sign-off verdict from it. Run r28 was the clean
`make signoff RUN=r28` of this RTL before it (commits f794b66 to fdcd196);
run r27 was the one before that. In run r28's build, the refill's sign-off ran again at commits
ef554fb and 93a865b (its own testbench as the main bench), and the top's
routed ECO stage at commits 01735dc and b05d0ee. Run r30 (run r30 record),
on a slower machine whose partition step took 121 minutes against run
r29's 50, ran the partitions and the top to its global route by the
Makefile's own targets, and the top's global route stage again with the
change below; it made no detailed route of the top and no sign-off run.
Each stage of `make signoff` is saved and stamped by its inputs' content,
so the command run again in the same clone and build folder goes on from
the first stage whose inputs changed.

* `wqu_bank`, `wqu_refill` and revision b0's bank `wqu_bank_b0` gave
  SIGNOFF PASS, every check included, in runs r27 and r28 with the same
  layout figures (run r28 record); the refill's mutant and power figures
  changed with its main bench. All three gave SIGNOFF PASS again in run r29,
  with the same figures.
* `runs/signoff.csv` holds the figures of each configuration's last
  recorded sign-off run, with which a run's `record` item compares its own:
  the partitions' and the b0 bank's from run r27 (the refill's power and bench figures from
  run r28) and both tops' from run r24, whose layout is of the RTL before
  the repairs and whose verdicts were SIGNOFF FAIL (table below). No top of
  this RTL has a sign-off verdict yet.
* The top is not signed off, and no top of this RTL has been routed without
  markers. The detailed routes of runs r28 and r29 ended at their end pass
  (34) with 7 markers, all at the south channel's north mouth by
  `u_bank1`'s north-west corner, and the routed ECO stage, run three times
  on run r28's route, ended each of its routes with its last markers there
  or at `u_bank3`'s west strip (run r28 record).
* The cause, from run r30's global route (run r30 record): the floorplan
  closes a strip along each partition's east and west edges on M1 to M6,
  but the global router counted the M7 tracks over it as capacity. 12 nets
  of the top's global route change layer from M7 in a gcell over a strip,
  6 of them at `u_bank1`'s north-west corner, where no via below M7 can
  stand; two of those six are nets of run r28's and run r29's markers.
  Every global route of the top now closes M7 over the strips
  (`flow/wqu/routes.tcl`, commit bc305b3). On run r30's clock tree the first global route then ended
  with no overflow after its 15 iterations and 4 such nets (98 overflow
  and 12 nets without the closure), and the global route stage ended with
  no overflow at -18.5 ps (func) and +9.3 ps hold. Its repair buffers'
  incremental routes still left 6 such nets at the corner, five of them in
  the gcell column x = 121.98 to 122.55 um, which straddles the bank's
  edge and which the closure does not reach; widened by 0.108 or 0.6 um
  it did not reach it either, and at 0.6 um the first route overflowed. A detailed route of the corner's nets alone (a
  window of the layout) ended without a marker on the global route before
  the closure too, so it cannot judge the change. The top's detailed
  route, routed ECO stage, final stage and GDS, revision b0's top, both
  tops' sign-off, the own checks on the tops and the hand-off views have
  not run on this RTL.
* The refill's sign-off runs its own testbench at its ports (`tb/refill`)
  as the main bench, which is the one that a release counts: SIGNOFF PASS
  with 29 of 30 mutants caught, 19 of 20 in control (run r28 record, "The
  refill's sign-off on its own testbench"). The top-level testbench around
  the partition, its main bench before, caught 23 of 30 (run r27). By our
  reading of the RTL, most of what it misses can't be reached from the
  top's ports: the ring station answers a write to the refill's counters
  itself, a drop needs C to run 2^31 entries past a fetch cursor, and after
  a core reset the depth write's restart bit hides the fetch cursors'
  clearing.
* Open weaknesses: the design plan states no order on the fill bus between
  banks or between lines and dropped completions (the refill's two survivors
  left); the time from `rst_n` falling to the handshake outputs runs through
  asynchronous clear arcs that sign-off does not time; the top's east scan
  chains hold up to 596 of 600 flops; the b0 ECO's router ended with 1,212
  markers that the sign-off's routing, DRC and LVS checks do not find, for a
  reason not yet known (runs r27 and r28). The top's own global route, route and ECO scripts
  (`flow/wqu/grt.tcl`, `route.tcl`, `eco.tcl`) make their changes through
  Tcl execution traces on the first `global_route` (and, in the ECO stage,
  `repair_design`) calls of the common stage scripts, so that the
  partitions' stages and their inputs stay as they were signed off; with
  the next rebuild of every level they belong in the common scripts.
* South channel repeaters (`channel_repeaters`, in `flow/place.tcl` up to
  commit f794b66) ran at commit 0a1e889 (runs r17 to r26); the band
  repeaters took their place.
* Next: trace how the global router maps a region adjustment onto the
  gcell column that straddles a partition's edge, and keep layer changes
  from M7 out of it (judged at the global route stage's end: no net
  changing layer from M7 over a strip); then the top's detailed route, its
  routed ECO stage and `make signoff` to all five verdicts.

## Targets and results

Function, on this commit's RTL:

| target | limit | a0 | b0 | run |
|---|---|---|---|---|
| hot queue (`bench_hot_claims_per_kcycle`): claims of 1 to one queue from any two or more ports that together offer two a cycle, at any A. Worst of 2, 3 and 8 ports at A = 65,536, and of 7 ports claiming with an eighth publishing what they take at A under 240, where claims and publishes are counted together (1,931 claims and 69 publishes) | at least 1,990 a kcycle | 2,000 | 2,000 | r25 |
| uniform (`bench_uniform_claims_per_kcycle`): every port offers a claim of 1 in every cycle, to a queue drawn uniformly from all 512 | at least 3,980 a kcycle | 4,026 (3,974 to 4,056 over 16 seeds) | 4,026 | r25 |
| claim latency without contention (`bench_claim_latency_cycles`): worst of one claim at a time on every port and bank, 120 back to back from one port from A = 600 and from A = 240, and 60 between publishes from A = 40 | at most 12 cycles | 11 | 11 | r25 |
| four ports claiming and a fifth publishing, from A = 60,000 and from A = 200 | every response in the same cycle | 0 of 504 answers in another cycle | 0 of 504 | r25 |
| line and branch coverage, top | 90% | 99.24 / 97.77% | 99.25 / 97.79% | r25 |
| mutants caught, all / control: top, bank, refill draws | 26 of 30 / 14 of 20 | 26 / 19, 26 / 20, 29 / 19 (the refill's own testbench) | bank 27 / 20 | top: CI of commit 2fe3809; bank, b0 bank: r27; refill: r28 |

Layout of this RTL, partitions (run r27; runs r28 and r29 gave the same
figures for all three; the top's sign-off has not been run). Every slack whose path ends at an SRAM pin rests on SRAM models with a
typical view only, derated 10% at every corner, and is an estimate; the
worst setup paths of both partitions and the refill's worst hold path end at
SRAM pins.

| target | limit | `wqu_bank` | `wqu_refill` | `wqu_bank_b0` | run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS (28 checks) | PASS (28 checks) | PASS (29 checks, frozen included) | r27 |
| sign-off setup / hold slack | at least 0 | +9.0 / +13.6 ps | +40.6 / +3.5 ps | +8.9 / +12.1 ps | r27 |
| cursor loop setup slack at SS, routed (flow's report) | 100 ps (design plan) | +140.9 ps | \- | +141.0 ps | r27 |
| mutants caught, all / control | 85% / 70% | 26 of 30 / 20 of 20 | 29 of 30 / 19 of 20 (r28, its own testbench as the main bench) | 27 of 30 / 20 of 20 | r27 |
| ECO size | at most 150 gates, 2% of instances added or moved | \- | \- | 119 cells added (4 flops), 0 moved, 37 removed | r27 |
| power on the workload | recorded | 34.47 mW | 29.10 mW (r28, its own testbench's run `seed=1`) | 34.47 mW | r27 |
| static IR drop, VDD / VSS | 1% | 0.85% / 0.93% | 0.42% / 0.40% | 0.85% / 0.93% | r27 |

Last clean sign-off, run r24, on the RTL before the repairs (commit b4bf108).
These figures describe that layout only. The top's timing rests on the
partitions' timing views and abstracts, and every slack whose path ends at an
SRAM pin rests on SRAM models with a typical view only, derated 10% at every
corner, so both are estimates.

| target | limit | a0 | b0 | run |
|---|---|---|---|---|
| sign-off verdict, `wqu_bank` / `wqu_refill` | SIGNOFF PASS | PASS / PASS, and with `--release` | PASS / refill as a0, and with `--release` | r24 |
| sign-off setup / hold slack, `wqu_bank` | at least 0 | +15.0 / +7.7 ps | +15.7 / +7.9 ps | r24 |
| sign-off setup / hold slack, `wqu_refill` | at least 0 | +49.7 / +11.6 ps (+17.9 / +12.7 ps with the 35 fF budget, timing checks only, r24b) | as a0 | r24 |
| ECO size, `wqu_bank` | at most 150 gates, 2% of instances added or moved | \- | 135 cells added (4 flops), 0 moved, 83 removed | r24 |
| static IR drop, DRC and LVS, partitions | 1%, clean | pass, pass | 0.97%, pass, pass | r14, r22 |
| partition utilization after routing | at most 70% | bank 62.9%, refill 62.1% | bank 63.1% | r24 |
| outline (`die_area_um2`) | 81,630 / 11,665 / 6,369 um2 | 81,629 / 11,664 / 6,368.5 um2 | same | r24 |
| sign-off verdict, `wqu` | SIGNOFF PASS | FAIL: electrical alone (2 pins over the slew limit at SS, on the refill's output `fill_wr_data[44]`); 28 checks pass | FAIL: the same item alone; 29 checks pass, frozen included | r24 |
| sign-off setup / hold slack, `wqu` | at least 0 | +25.2 / +7.2 ps | +25.2 / +7.2 ps | r24 |
| static IR drop, `wqu` / the top's own cells | at most 2% | 1.20% VDD, 1.65% VSS / 0.36%, 1.01% | 1.20% VDD, 1.65% VSS / 0.36%, 1.01% | r24 |
| DRC, LVS and router violations, `wqu` | clean | pass, pass, 0 | pass, pass, 0 | r24 |
| slew and ports, `wqu` | Liberty limits, a buffer at each port | 2 pins at SS (`u_refill/fill_wr_data[44]` 0.3235 ns, its channel repeater 0.3281 ns); every port buffered | the same pins | r24 |
| power on the workload, `wqu` | recorded | 173.54 mW | 173.58 mW | r24 |
| scan shift, four-state reset | every chain, no unknown | 89 of 89, 22 of 22 | 89 of 89, 22 of 22 | r24 |
| SLVT share, whole block | at most 32% | 12.9% | 12.8% | r24 |
| flat timing, setup / hold | at least 0 | +18.6 ps (SS) / +7.2 ps (FF) | +19.3 ps (SS) / +7.2 ps (FF) | r24 |
| clock insertion delay / core-domain skew, flat | at most 600 / 100 ps | 500.7 / 77.6 ps | 500.7 / 77.6 ps | r24 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package `rumur`.

## Test command

    make test

It runs `signoff run --only lock,design,bench` and `--only coverage` on every
level, the mutants on the top, the flow through global placement of
`wqu_bank` with the checks that stop it (an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply) and
their bad-input cases, `signoff run --early` on every level, the floorplan
check with its bad-input cases, and the top's own IR check on its bad input.
CI runs it through `.ci/run`.

## Other targets

| command | what it does |
|---|---|
| `make bank-place`, `refill-place`, `top-place` | one level through detailed placement, under `build/LEVEL/` |
| `make bank-cts`, `-grt`, `-route`, `-final`, `-gds` (and `refill-`, `top-`) | one level through its clock tree, global route, detailed route, the routed ECO, fill and extraction, and GDS |
| `make bank-abstract`, `refill-abstract` | the routed partition's LEF and Liberty views, one corner a session |
| `make b0-sources`, `b0-bank`, `b0-bank-abstract` | revision b0: the patched sources in `build/b0/`, the bank's ECO on its routed database, and its views |
| `make signoff` | every level of both revisions to GDS, `signoff run` on all five configurations, the own checks on both revisions and the hand-off views (hours); it lists each configuration's verdict at its end, and exits with an error unless all five are SIGNOFF PASS. `RUN=rNN` names the run in the hand-off views (the checkout's commit if not given), and `SIGNOFF_RECORD=--record` writes each run's figures to `runs/signoff.csv` |
| `make release` | the release bars on every configuration, after `make signoff` |
| `make handoff` | GDS, netlist, DEF, SPEF per corner, flat SDC per mode, LEF and Liberty of every level of both revisions in `build/handoff/` |
| `make check-scan-shift`, `check-four-state` | shift through every scan chain, and a four-state reset simulation, on the final netlists |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-vt-share` | flat timing across the hierarchy, insertion delay and skew, partition utilization and the SLVT share |
| `make check-ir-top` | the top's static IR drop over its own cells, from the top's sign-off run |
| `make check-...-bad` | each own check on its bad input from `tests/cases/`, which it must reject |
| `make model` | the Murphi models of the claim protocol and the bank pipeline, both revisions |
