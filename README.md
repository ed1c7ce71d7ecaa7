# aradec

aradec is a four-core decoder for a rate-1/2 accumulate-repeat-accumulate (ARA)
telemetry code with 1,024-bit blocks, in IHP SG13G2 at 115.2 MHz. Each core
(`aradec_core`, hardened once and placed four times) decodes whole frames with
sixteen lanes of layered normalized min-sum over five two-port SRAMs. The top
(`aradec_top`) holds the soft-symbol loader, frame dispatch, the in-order
output merger, an AHB-Lite register slave, the memory BIST controller and a
JTAG TAP.

![Routed partition](runs/aradec_core_routed.png)

The design is not signed off. Both levels were taken to a routed, filled GDS
in a first full pass (runs 11 and 12) and judged by `signoff`. Since then the
partition has been repaired on its routed database by an ECO stage and
filled to the kit's densities on Metal1 to Metal5 (runs 13 and 15), and the
top has been built again with single-clock scan chains, new test-mode
constraints (run 14), clock latency trims, a partition abstract that no
longer follows the partition's routing, and a wider supply in its vertical
channel (run 16). A second partition pass on the frozen outline (run 17)
reached routing but no GDS, and a trial top with new trims and hold repair
(run 18) was judged for timing only. The checks that still miss are listed
in `signoff/pending` with their figures. The RTL is frozen (section below).

## Targets and results

Bench and mutant figures are from the clean-checkout CI run of commit
`c958e40` (11 of 11 targets passed, the same survivors as at `0571248`). Layout and sign-off figures of record
are from runs 15 (partition, commit `1d5cb56`) and 16 (top, commits
`1b3cfc7` and `9f40fe4`) of the run table in `runs/`; rows that name other
runs say so. Runs 17 (partition, `15f9d30`) and 18 (top, `7414c8c`) are
partial and do not replace them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame interval, 4 cores, 10 iterations | <= 1,600 cycles | 1,293 cycles | bench `workload`, `FIGURE frame_cycles` |
| Iteration | <= 520 cycles | 398 cycles | bench `workload`, `FIGURE iteration_cycles` |
| Decoded throughput | >= 73.7 Mb/s | 91.2 Mb/s | 1,024 bits / 1,293 cycles at 115.2 MHz |
| Memory BIST from the TAP | <= 50,000 cycles | 10,332 cycles | bench `bist`, `FIGURE mbist_cycles` |
| Bench runs on RTL, both levels | all pass | 17 of 17 (top), 15 of 15 (partition) | `make ci` |
| RTL coverage, lines and branches | >= 90% | 100% / 100% (top bench) | `make ci` |
| Mutants caught, top / partition | 26 of 30 all, 14 of 20 control | 29, 20 / 27, 19 | `make ci` |
| Gate-level bench, top / partition | all pass | 24 of 24 / 24 of 24 | sign-off `gatesim`, runs 16 and 15 |
| Partition synthesized cells | <= 51,000 (1.5 x 34,000) | 36,853 | sign-off `size`, run 15 |
| Partition setup WNS, slow corner | >= 0 | -0.319 ns, 47 endpoints (open) | sign-off `slack`, run 15 |
| Partition hold WNS, all corners | >= 0 | -0.015 ns, 1 endpoint (open) | sign-off `slack`, run 15 |
| Partition slew / capacitance | within limits | 7 / 8 pins over (open) | sign-off `electrical`, run 15 |
| Partition outline and utilization | 1.5:1 at 50% | 1.500:1, 59.2% of the rows (open); the frozen outline placed at 41.7%, final not measured | `make check-clock-tree`, run 15; `make check-floorplan`, run 17 |
| Partition routing and antennas | clean | clean (patch wires kept; antennas clean) | sign-off `routing`, `antenna`, run 15 |
| Partition DRC / LVS | clean | TopMetal1/2 under their 25% global density (open), every other rule clean; LVS clean | sign-off `drc`, `lvs`, run 15 |
| Top setup / hold WNS | >= 0 | -0.930 ns / -0.613 ns (open; -3.394 / -1.430 in run 14); trial run 18: -0.812 / -0.351 ns | sign-off `slack`, runs 16 and 18 |
| Top clocks | pass | test-mode port skew 1.178 ns (pass, was 5.068); decode port skew 0.761 ns and clock-pin slew 403 ps (open); trial run 18: port skew 0.50003 ns at one register, clock-pin slew 57.5 ps | sign-off `clocks`, runs 16 and 18 |
| Top slew, capacitance, static drop | within limits | pass; drop 0.87% VDD, 0.91% VSS (limit 0.96%) | sign-off `electrical`, `ir`, run 16 |
| Top structure, crossings, macros, routing | pass | pass | sign-off, run 16 |
| Top DRC / LVS | clean | DRC of run 16: density deck fails Activ (33.85% against 35%, AFil.g) and TopMetal1 (19.17% against 25%, TM1.c), well deck clean; the kit's extra deck, which the command runs flat, was killed for memory at 38.3 GB beside the front-end deck, so there is no verdict (open, a `tool:` row; no own check stands in yet); LVS: the top compares clean (67,888 instances), the partition not yet shown clean (open) | sign-off `drc` runs 14 and 16, `lvs` run 16 |
| Decap share, both levels | >= 4% of cell area | 4.47% (partition), 4.51% (top) | `make check-decap`, runs 15 and 16 |
| Spare groups, one per 150 um square | every square served | 110 (partition), 21 (top), all served | `make check-spares`, runs 15 and 16 |
| TopMetal2 side-by-side spacing (TM2.bR) | >= 5 um | no violation | `make check-tm2`, runs 15 and 16 |
| Flat timing across the hierarchy | >= 0 | setup -0.311 ns, hold -0.966 ns (func, slow), hold -1.006 ns (shift, slow) (open) | `make check-flat-timing`, runs 15 and 16 |
| Scan shift through every chain | all chains | 20 chains, 46,597 flops, pass | `make scan-sim-top`, runs 15 and 16 |
| Four-state reset, final netlists | no unknown control output | 27 outputs known | `make reset-sim-netlist`, runs 15 and 16 |
| BIST from the TAP, final netlists | passes, <= 50,000 cycles | pass, 10,332 cycles | `make bist-netlist`, runs 15 and 16 |
| Sign-off, every level | SIGNOFF PASS | not reached | `make signoff` |

## RTL freeze

The RTL is frozen at commit `47a4180`. Later RTL changes need a reason from a
report, a review or a failing test; the freeze record in `runs/` lists them
(one so far: the CTRL shadow is cleared by the fabric reset asynchronously).
The outlines below are derived in the same record from run 11, whose
partition filled 58.9% of its placement rows; the frozen ones give 50% and
are the flow's from run 17 on.

| Level | Run 11 to 16 outline (um) | Die (mm2) | Frozen outline, from run 17 (um) | Die (mm2) |
|---|---|---|---|---|
| `aradec_core` | 2109.60 x 1406.16 | 2.966 | 2245.44 x 1496.88 | 3.361 |
| `aradec_top` | 4269.60 x 2952.18 | 12.605 | 4541.28 x 3133.62 | 14.231 |

## Closed and open

Closed: the specification and interface documents, the reference model and
its vectors, the RTL of every unit, the testbench and its coverage, the
constraints of all four modes at both levels, scan stitching with one clock
per chain, clock trees with latency trims at the top, routing and GDS of
both levels, the partition's ECO stage and its density fill, a partition
abstract that does not change with the partition's routing, the top's
[[allow]] and [[crossing]] lists, the top's slew, capacitance, static drop,
routing and gate-level runs, and the project's own checks (below), each
with a target that must fail on a damaged input.

Open (each is a row of `signoff/pending`): the partition's last setup,
hold, slew and capacitance misses after one ECO round (a second round from
the extracted wires made setup worse, -0.78 ns, since its full route moved
every other net); run 17 showed that the flow's hold repair undoes its setup
repair (-1.40 ns routed where global route had met its margin), and the flow
now repairs setup again after hold (run 17b: -0.12 ns of setup and +0.01 ns
of hold at global route, not yet routed); its TopMetal densities (TopMetal2 belongs to the top's supply lines
over it, and the partition's TopMetal1 straps are now 6 um wide, which gives
30% but has not yet reached a GDS); the partition's utilization (59.2%
against 50%, which the frozen outline, in use from run 17, fixes); at the
top, a setup miss on an input path into the merger, hold misses from the
partitions and the AHB inputs, a shift-mode hold miss on a synchronizer's
scan enable, and the decode port skew at its bar (trial run 18); the top's
Activ and TopMetal1 densities and the rest of its DRC, which the command
cannot finish on this machine (it runs the kit's extra deck flat over the
whole die, which took more than the 48 GB of memory at two jobs, and the
decks add up to more than eight hours at one), so that item is a `tool:` row and
an own run of the kit's decks in hierarchical mode is still to be written
to stand in; the top's levels and LVS
items, which wait for the partition's own sign-off; flat timing across both
levels, whose port-path hold misses come from a reference mean that counts
the partitions' registers; and the metal-only ECO of the late change, which
is not started.

Known weaknesses: four partition mutants survive (a BIST collar range flip,
which moves D's sweep by 256 steps with the same operations, reads and
fail bit at the top's ports, and three, a row-map slot bit, the APP write
group's reset and the LLR loader's shift enable, that lockstep runs of the
whole bench found to change no port, which is evidence, not a proof), and
one top mutant (the CTRL hold register's reset): a formal equivalence run
of the real and mutated `cfg_sync` (SymbiYosys, PDR), made outside the
repository, proved them equal while `test_mode` is constant and found a
difference only when `test_mode` toggles during a reset, which the
interface forbids. The top's gate-level runs simulate the partitions by
their RTL, since the partition has no netlist model in the top's sign-off
configuration; the partition's own gate-level runs cover its netlist. The
netlist benches repeat declarations of the main bench.

## Use

The one test command, which CI runs, is

    make ci

It regenerates the model's files and compares them, runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` groups on both
levels, the four-state reset simulation, takes the partition through global
placement, checks the floorplan and the scan chains, simulates the placed
partition's chains, and runs `signoff run --early` on both levels.

    make signoff

rebuilds both levels to GDS (hours), runs `signoff` on each, then the
project's own checks: decap share, spare groups, outline and clock figures,
TopMetal2 spacing, flat timing across the hierarchy, scan shift through
every chain, the four-state reset simulation on the netlists and BIST from
the TAP on the netlists of all levels. Stages rerun when the content of
their inputs changes. Other targets: `make place-core`, `make gds-core`,
`make eco-core` (the partition's ECO stage, whose final database and GDS
the views, the top and sign-off read), `make views-core`, `make gds-top`,
`make images`.

The project needs the tools of this machine: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is not
committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact Python model, row-map generator, vector generator |
| `rtl/` | SystemVerilog: `lib/` wrappers, `core/` partition, `top/` top level |
| `tb/` | self-checking testbench, SRAM models, netlist simulations |
| `tests/cases/` | reference vectors written by `model/make_cases.py` and `model/make_boundary_case.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-block flow settings, ECO stage, own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
