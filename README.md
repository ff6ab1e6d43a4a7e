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

The design is not signed off, and release 1.0 has not been made. The figures
below come from run r24, the clean `make signoff RUN=r24` from a fresh clone
of commit b4bf108 with an empty build folder (5 h 38 min), unless a row names
another run.

* `wqu_bank`, `wqu_refill` and `wqu_bank_b0` give SIGNOFF PASS, and pass
  `signoff run --release` too (run r24).
* Both tops (`wqu`, `wqu_b0`) fail one check, `electrical`: the refill's
  output `fill_wr_data[44]` reads 323.5 ps at its pin and 328.1 ps at its
  channel repeater at SS, against 320 ps. Inside the refill an INVx1 sized
  for the 3 fF output budget drives 24.0 fF of the top's wire. The fix, a
  35 fF budget on the refill's outputs that cross the south channel, has
  landed (commit 42be374); a refill built with it passes its timing checks
  and drives that pin by an INVx2, and it has not yet run at the top. Every
  other check of both tops passes (setup +25.2 ps, hold +7.2 ps). The item
  is on its rows in `signoff/pending`.
* The own checks pass on both revisions (run r24).
* Next: the clean `make signoff` with the fix, then `make release`.

## Targets and results

| target | limit | a0 | b0 | run |
|---|---|---|---|---|
| hot-queue claims per 1,000 cycles (`bench_hot_claims_per_kcycle`) | at least 1,990 | 2,000 | 2,000 | r05, r18 |
| uniform claims per 1,000 cycles (`bench_uniform_claims_per_kcycle`) | at least 3,980 | 4,883 | 4,883 | r05, r18 |
| uncontended claim latency (`bench_claim_latency_cycles`) | at most 12 cycles | 11 | 11 | r05, r18 |
| mutants caught, bank draw, all / control | 85% / 70% | 27 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | r07, r18 |
| mutants caught, top and refill draws, all / control | 85% / 70% | 27 of 30 / 20 of 20, 28 of 30 / 18 of 20 | as a0 (refill and top unchanged) | r05, r06 |
| line and branch coverage, top / bank / refill | 90% | 99.4 / 98.7%, 99.9 / 99.6%, 99.2 / 99.1% | bank 99.85 / 99.60% | r06, r18 |
| sign-off verdict, `wqu_bank` / `wqu_refill` | SIGNOFF PASS | PASS / PASS, and with `--release` | PASS / refill as a0, and with `--release` | r24 |
| sign-off setup / hold slack, `wqu_bank` | at least 0 | +15.0 / +7.7 ps | +15.7 / +7.9 ps | r24 |
| sign-off setup / hold slack, `wqu_refill` | at least 0 | +49.7 / +11.6 ps (+17.9 / +12.7 ps with the 35 fF budget, timing checks only, r24b) | as a0 | r24 |
| cursor loop setup slack at SS, `wqu_bank` | 100 ps (design plan) | +170.4 ps | +148.3 ps | r14, r22 |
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
| window depth 4 (bench only) | \- | hot 2,000, uniform 3,930 | \- | r20 |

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
| `make signoff RUN=rNN` | every level of both revisions to GDS, `signoff run` on all five configurations, the own checks on both revisions and the hand-off views (hours) |
| `make release` | the release bars on every configuration, after `make signoff` |
| `make handoff` | GDS, netlist, DEF, SPEF per corner, flat SDC per mode, LEF and Liberty of every level of both revisions in `build/handoff/` |
| `make check-scan-shift`, `check-four-state` | shift through every scan chain, and a four-state reset simulation, on the final netlists |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-vt-share` | flat timing across the hierarchy, insertion delay and skew, partition utilization and the SLVT share |
| `make check-ir-top` | the top's static IR drop over its own cells, from the top's sign-off run |
| `make check-...-bad` | each own check on its bad input from `tests/cases/`, which it must reject |
| `make model` | the Murphi models of the claim protocol and the bank pipeline, both revisions |
