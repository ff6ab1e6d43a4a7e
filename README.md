# Aracari-WQU

Aracari-WQU is the work queue unit of a data-center GPU: an atomic claim engine
over banked cursor SRAM. Eight GPC ports claim and publish entries of 512
descriptor queues, four cursor banks decide up to four merged claims to a queue
in one cursor update a cycle, and a refill partition prefetches descriptor lines
over a 256-bit AXI4 read master so that a claim can return its first descriptor
directly. Configuration and counters sit on a 16-bit register ring. The block is
one top level (`wqu`) with two hardened partitions, `wqu_bank` (placed four
times) and `wqu_refill` (placed once), with 20 SRAMs, closed in ASAP7 at
900 MHz (1.111 ns at SS, 0.63 V, 100 C).

![Routed bank partition, run r14](runs/pictures/wqu_bank_final.png)

The specification is in `doc/`: the interface document (Aracari-WQU
interface), the design plan (Aracari-WQU design plan) and the design review
table (Aracari-WQU design review). Run records and the runs table are in
`runs/`.

## Status

First full pass, fifth round. Every level has reached GDS and a full
`signoff run` (run r12). Both partitions are signed off: `signoff run` gives
SIGNOFF PASS for `wqu_bank` and `wqu_refill` (run r11, on the same RTL and
GDS). The top is routed, and its sign-off run gives SIGNOFF OPEN (run r12):
24 checks pass, and routing, ir, slack, clocks and electrical are open, each
with its rows in `signoff/pending`. Open, each with its run:

* the top's routed timing: setup -73.9 ps, hold -2.4 ps, 477 pins over the
  slew limit and 9 clock pins over the clock slew limit (run r12);
* the top's static IR drop: 5.63% on VDD and 7.85% on VSS against 2% (run
  r12). The worst nodes are the partitions' own terminals, where the solver
  draws each partition's current at the centres of its supply pins; the
  top's own cells, judged alone by `make check-ir-top`, reach 1.88% on VDD
  and 4.32% on VSS, along a rail that the grid did not reach;
* three router spacing markers at `u_bank1`'s edge by the channel (run r12);
* flat timing (func mode: setup -205.3 ps on a scan input into the refill
  whose pin saw 918 ps of slew; hold -1.5 ps) and flat clock skew (100.7 ps
  against 100, from the refill's own tree), run r12.

Run r13 mends the top's grid (core straps that cross the rail beside each
partition, M9 under every bump), puts the slew limit on every pin of the top
(the partitions' views carry none), repairs slew again after the global
route's incremental route, and moves registers far from their clock leaf
before the tree's repair. Its first attempt, with a 16 ps hold margin, stopped
at global route (568 overflow, setup -102.0 ps, hold -55.3 ps); a second,
with the margin back at 10 ps, is not routed yet. None of these changes has
been judged by signoff on a routed top.

The scan shift, four-state, Vt share and utilization checks pass on the
final netlists (run r12).

RTL freeze is not declared: the top's routed timing and the flat timing
misses are open. Their causes so far lie in the layout and constraints (weak
drivers on long wires, the missing slew limit at the partitions' pins, the
refill's tree), not in the RTL.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| hot-queue claims per 1,000 cycles (`bench_hot_claims_per_kcycle`) | at least 1,990 | 2,000 | r05, r06 |
| uniform claims per 1,000 cycles (`bench_uniform_claims_per_kcycle`) | at least 3,980 | 4,883 | r05, r06 |
| uncontended claim latency (`bench_claim_latency_cycles`) | at most 12 cycles | 11 cycles | r05, r06 |
| mutants caught, top draw, all / control | 85% / 70% | 27 of 30 / 20 of 20 | r05 |
| mutants caught, refill draw, all / control | 85% / 70% | 28 of 30 / 18 of 20 | r06 |
| mutants caught, bank draw, all / control | 85% / 70% | 27 of 30 / 20 of 20 | r07 |
| line and branch coverage, top / bank / refill | 90% | 99.4 / 98.7%, 99.9 / 99.6%, 99.2 / 99.1% | r06 |
| placed worst setup slack at SS, every level | no worse than -55 ps | bank +3.3, refill +9.8, top +24.9 ps | r11 |
| sign-off verdict, `wqu_refill` / `wqu_bank` | SIGNOFF PASS | PASS / PASS | r14 |
| sign-off setup / hold slack, `wqu_refill`, every corner and mode | at least 0 | +49.7 / +11.6 ps | r14 |
| sign-off setup / hold slack, `wqu_bank`, every corner and mode | at least 0 | +15.0 / +7.7 ps | r14 |
| cursor loop setup slack at SS, `wqu_bank` | 100 ps at sign-off | +160.4 ps (routed, the flow's extracted report) | r09 |
| static IR drop, `wqu_bank` / `wqu_refill` | at most 1% | passed / passed | r14 |
| DRC and LVS (metal traced to pins), bank / refill | clean | passed / passed | r14 |
| power on the workload, bank / refill | recorded | 35.0 / 28.3 mW | r14 |
| routing violations, bank / refill | 0 | 0 / 0 | r14 |
| partition utilization after routing | at most 70% | bank 63.0%, refill 61.1% | r11 |
| partition clock latency at SS (mean) | feeds the top's budget | bank 239.9 ps, refill 231.6 ps | r14 |
| cells, whole block | about 113,000 planned | 173,182 at synthesis (planned size corrected); 158,978 over all levels in the sign-off run | r01, r12 |
| outline at 52% partition utilization | to be derived | 233.28 x 349.92 um (81,629 um2), derived in the design plan (Floorplan) | r10, plan |
| sign-off verdict, `wqu` | SIGNOFF PASS | OPEN: routing, ir, slack, clocks, electrical (each pending) | r12 |
| sign-off setup / hold slack, `wqu`, every corner and mode | at least 0 | -73.9 / -2.4 ps | r12 |
| top global route: overflow, setup / hold | 0 overflow, timing nearly met | 218; +3.4 / +3.5 ps | r12 |
| static IR drop, `wqu` | at most 2% | 5.63% VDD, 7.85% VSS | r12 |
| static IR drop over the top's own cells (`make check-ir-top`) | at most 2% | 1.88% VDD, 4.32% VSS | r12 |
| top global route after the grid and slew changes, hold margin 16 ps | 0 overflow, timing nearly met | 568; -102.0 / -55.3 ps (stopped before detailed routing) | r13 |
| DRC and LVS, `wqu` | clean | drc and LVS passed (drc on 168 of the die's 840 windows); the router left 3 spacing markers | r12 |
| power on the workload, `wqu` | recorded | 173.5 mW, 168.3 of it in the partitions | r12 |
| scan shift, every chain on the final netlists | every chain | 89 of 89 | r12 |
| four-state reset simulation | no unknown control output | 22 of 22 known | r12 |
| SLVT share, whole block | at most 32% | 13.1% | r12 |
| flat timing, func / shift | at least 0 | func: setup -205.3 ps at SS, hold -1.5 ps at FF; shift: +432.9 / +5.4 ps | r12 |
| clock insertion delay / core-domain skew, flat | at most 600 / 100 ps | 530.0 / 100.7 ps | r12 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package `rumur`.

## Test command

    make test

It runs `signoff run --only lock,design,bench` and `--only coverage` on every
level, the mutants on the top, the flow through global placement of `wqu_bank` with the checks that
stop it (an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply) and their bad-input cases, `signoff run
--early` on every level, the floorplan check with its bad-input case, and the
top's own IR check on its bad input. CI
runs it through `.ci/run`.

## Other targets

| command | what it does |
|---|---|
| `make bank-place`, `make refill-place`, `make top-place` | one level through detailed placement, under `build/LEVEL/` |
| `make bank-cts`, `-grt`, `-route`, `-final`, `-gds` (and `refill-`, `top-`) | one level through its clock tree, global route, detailed route, the routed ECO, fill and extraction, and GDS |
| `make bank-abstract`, `make refill-abstract` | the routed partition's LEF and Liberty views, one corner a session (`-grt-abstract` and `-early-abstract` for the earlier views) |
| `make handoff` | GDS, DEF, netlist, SPEF, SDC, LEF and Liberty of every level in `build/handoff/` |
| `make signoff` | the hand-off views, then a full `signoff run` of each level, partitions first (hours) |
| `make check-scan-shift`, `check-four-state` | shift through every scan chain, and a four-state reset simulation, on the final netlists |
| `make check-flat-timing`, `check-clock-tree`, `check-utilization`, `check-vt-share` | flat timing across the hierarchy, insertion delay and skew, partition utilization and the SLVT share |
| `make check-ir-top` | the top's static IR drop over its own cells, from the top's sign-off run, with the partitions' terminals left out |
| `make check-...-bad` | each own check on its bad input from `tests/cases/`, which it must reject |
| `make model` | the Murphi models of the claim protocol and the bank pipeline |
| `python3 rtl/gen_srams.py` | writes the SRAM wrappers and macro models (committed) |

Inputs with several loads are buffered at placement, so the routed ECO stage
normally finds nothing and keeps the routed database (`ECO_PORT_BUFFERS=0`
skips its search). `flow/wqu/bumps.tcl` writes the top's bump feed points
in `signoff/wqu.toml` (generated; rerun it when the top's grid changes).
