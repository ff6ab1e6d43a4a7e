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

![Routed bank partition, run r11](runs/pictures/wqu_bank_final.png)

The specification is in `doc/`: the interface document (Aracari-WQU
interface), the design plan (Aracari-WQU design plan) and the design review
table (Aracari-WQU design review). Run records and the runs table are in
`runs/`.

## Status

First full pass, third round. The machine's OpenROAD is now 26Q2, and every
level was rebuilt from the committed files (run r11). Both partitions are
signed off again: `signoff run` gives SIGNOFF PASS for `wqu_bank` and
`wqu_refill` (run r11). The refill keeps 30 ps of its AXI inputs' hold
budget for the top's tree, so that their hold buffers go inside it. The top's
tree stage now moves clock buffers that the tree builder left far from their
loads and evens out clock gates and leaves with delay buffers: after the tree
the top is at +3.6 ps setup and +10.0 ps hold (run r11). Open, each listed
in `signoff/pending` or below with its run:

* the top's global route: 351 overflow after 15 iterations, and hold at FF
  at -169.8 ps on its parasitics, from fill bus flops placed south of the
  bank row beside the refill, which share clock leaves with flops in the
  band (run r11);
* the top's detailed route, GDS and sign-off run;
* the flat timing, clock tree, four-state and Vt share checks, and the top's
  scan chains, which need the top's final netlist.

RTL freeze is not declared: the top has not been through its route.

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
| sign-off verdict, `wqu_refill` / `wqu_bank` | SIGNOFF PASS | PASS / PASS | r11 |
| sign-off setup / hold slack, `wqu_refill`, every corner and mode | at least 0 | +50.3 / +10.9 ps | r11 |
| sign-off setup / hold slack, `wqu_bank`, every corner and mode | at least 0 | +12.7 / +12.4 ps | r11 |
| cursor loop setup slack at SS, `wqu_bank` | 100 ps at sign-off | +160.4 ps (routed, the flow's extracted report) | r09 |
| static IR drop, `wqu_bank` / `wqu_refill` | at most 1% | passed / passed | r11 |
| DRC and LVS (metal traced to pins), bank / refill | clean | passed / passed | r11 |
| power on the workload, bank / refill | recorded | 35.0 / 28.3 mW | r11 |
| routing violations, bank / refill | 0 | 0 / 0 | r11 |
| partition utilization after routing | at most 70% | bank 63.0%, refill 61.1% | r11 |
| partition clock latency at SS (mean) | feeds the top's budget | bank 230.8 ps, refill 255.4 ps | r11 |
| cells, whole block | about 113,000 planned | 173,182 at synthesis (planned size corrected) | r01 |
| outline at 52% partition utilization | to be derived | 236.52 x 328.32 um (77,654 um2) | r02, plan |
| scan shift, partition chains | every chain | 20 of 20 pass on the first-pass netlists; not run on r09's | r07 |
| flat timing, insertion delay, skew, four-state, Vt share | see the specification | not run (no top layout) | r09 |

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
--early` on every level, and the floorplan check with its bad-input case. CI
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
| `make check-...-bad` | each own check on its bad input from `tests/cases/`, which it must reject |
| `make model` | the Murphi models of the claim protocol and the bank pipeline |
| `python3 rtl/gen_srams.py` | writes the SRAM wrappers and macro models (committed) |

Inputs with several loads are buffered at placement, so the routed ECO stage
normally finds nothing and keeps the routed database (`ECO_PORT_BUFFERS=0`
skips its search). `flow/wqu/bumps.tcl` writes the top's bump feed points
in `signoff/wqu.toml` (generated; rerun it when the top's grid changes).
