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
in a first full pass (runs 11 and 12) and judged by `signoff`. A second pass
on the outlines frozen at the RTL freeze built the partition again with
corner-scaled wire estimates and a second setup repair after hold, then its
ECO stage (run 17b), and the top again on that partition's views with
corner-scaled estimates after its clock tree, input hold pads sized from
fresh slack, wider side margins and a lower placement density (run 20), and
with one test-clock offset at every copy of the decode clock's root mux
(run 21).
The checks that still miss are listed in `signoff/pending` with their
figures. The RTL is frozen (section below).

## Targets and results

Bench and mutant figures are from the clean-checkout CI run of commit
`3a93e40` (11 of 11 targets passed; mutants caught 29 of 30 and 20 of 20 at the top, 27 of 30 and 19 of 20 in the partition, with the same survivors as at `c958e40`). Layout and sign-off figures of record are from runs 17b
(partition, commit `c01df42`) and 21 (top, commit `fdc4981`, on run 17b's
views) of the run table in `runs/`; their sign-off runs left out the RTL and
bench groups, the mutants and the DRC deck, which run 15 and 16 figures
cover where a row says so.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame interval, 4 cores, 10 iterations | <= 1,600 cycles | 1,293 cycles | bench `workload`, `FIGURE frame_cycles` |
| Iteration | <= 520 cycles | 398 cycles | bench `workload`, `FIGURE iteration_cycles` |
| Decoded throughput | >= 73.7 Mb/s | 91.2 Mb/s | 1,024 bits / 1,293 cycles at 115.2 MHz |
| Memory BIST from the TAP | <= 50,000 cycles | 10,332 cycles | bench `bist`, `FIGURE mbist_cycles` |
| Bench runs on RTL, both levels | all pass | 17 of 17 (top), 15 of 15 (partition) | `make ci` |
| RTL coverage, lines and branches | >= 90% | 100% / 100% (top bench) | `make ci` |
| Mutants caught, top / partition | 26 of 30 all, 14 of 20 control | 29, 20 / 27, 19 | `make ci` |
| Gate-level bench, top / partition | all pass | 24 of 24 / 24 of 24 | sign-off `gatesim`, runs 16 and 15 (not run on 17b and 20) |
| Partition synthesized cells | <= 51,000 (1.5 x 34,000) | 36,853 | sign-off `size`, run 17b |
| Partition setup WNS, slow corner | >= 0 | -0.297 ns, 84 endpoints (open; run 15: -0.319 ns) | sign-off `slack`, run 17b |
| Partition hold WNS, all corners | >= 0 | +0.017 ns (run 15: -0.015 ns) | sign-off `slack`, run 17b |
| Partition slew / capacitance | within limits | 4 / 3 pins over (open; run 15: 7 / 8) | sign-off `electrical`, run 17b |
| Partition clocks | pass | port skew 0.657 ns at one of 596 port registers, clock-pin slew 163 ps at 6 pins (open; run 15 passed) | sign-off `clocks`, run 17b |
| Partition power, static drop | reported; drop within limit | 72.9 mW on the workload; drop 0.024% | sign-off `power`, `ir`, run 17b |
| Partition outline and utilization | 1.5:1 at 50% | 1.500:1, 51.3% of the rows (run 15 on the old outline: 59.2%) | `make check-clock-tree`, run 17b |
| Partition routing and antennas | clean | clean | sign-off `routing`, `antenna`, run 17b |
| Partition DRC / LVS | clean | density deck of run 17b: Activ 33.67% against 35% and TopMetal2 0% (open), TopMetal1 29.91% and Metal1 to Metal5 met; every other rule clean in run 15; LVS clean | kit's density deck, sign-off `lvs`, run 17b; sign-off `drc`, run 15 |
| Top setup / hold WNS | >= 0 | -0.021 ns / -0.177 ns, both at the loader's ready register (open; run 20: -0.064 / -1.058 ns, run 16: -0.930 / -0.613 ns) | sign-off `slack`, run 21 |
| Top clocks | pass | pass: port skew 0.318 ns (decode clock, limit 0.5), 0.526 ns (test clock, limit 1.5), clock-pin slew 111 ps (run 20: test-clock skew 2.284 ns) | sign-off `clocks`, run 21 |
| Top slew, capacitance, static drop | within limits | pass; static drop 0.45% (limit 0.96%) | sign-off `electrical`, `ir`, run 21 |
| Top structure, crossings, macros, routing | pass | pass | sign-off, run 21 |
| Top antennas | clean | one net at ratio 249 against 200 (open; run 20 clean) | sign-off `antenna`, run 21 |
| Top DRC / LVS | clean | DRC: no verdict (open, a `tool:` row: the command's extra deck does not fit this machine, flat at two jobs or split at four); density deck of run 16 fails Activ 33.85% and TopMetal1 19.17%, well deck clean; the own stand-in `make check-drc-top` (the kit's decks in deep mode) was not run on the top. LVS: the top compares clean (71,754 instances); the partition not yet shown clean (open) | sign-off `drc` run 16, `lvs` run 21 |
| Decap share, both levels | >= 4% of cell area | 4.48% (partition), 4.49% (top) | `make check-decap`, runs 17b and 21 |
| Spare groups, one per 150 um square | every square served | 131 (partition), 24 (top), all served | `make check-spares`, runs 17b and 21 |
| TopMetal2 side-by-side spacing (TM2.bR) | >= 5 um | no violation | `make check-tm2`, runs 17b and 21 |
| Flat timing across the hierarchy | >= 0 | setup -0.317 ns, hold -1.062 ns (func, slow), hold -0.870 ns (shift, slow) (open) | `make check-flat-timing`, runs 17b and 21 |
| Scan shift through every chain | all chains | 20 chains, 46,597 flops, pass | `make scan-sim-top`, runs 17b and 21 |
| Four-state reset, final netlists | no unknown control output | 27 outputs known | `make reset-sim-netlist`, runs 17b and 21 |
| BIST from the TAP, final netlists | passes, <= 50,000 cycles | pass, 10,332 cycles | `make bist-netlist`, runs 17b and 21 |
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
| `aradec_top` | 4269.60 x 2952.18 | 12.605 | 4550.88 x 3133.62 (margins widened after the freeze) | 14.261 |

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

Open (each is a row of `signoff/pending`): the partition's last setup
miss (-0.297 ns after one ECO round, on the path from the scheduler's zero
flag into the lane inputs, which the global-route estimates read 0.76 ns
too well), a few slew and capacitance pins of the ECO, one port register's
skew and six clock pins' slew, and its Activ (33.67%) and TopMetal2
densities (TopMetal2 belongs to the top's supply lines over it); at the
top, setup and hold at the loader's ready register, whose input budget
leaves a narrow window, a shift-mode hold miss on a BIST scan enable and
one antenna net (figures of the run of record in the table); the top's DRC, which the
command cannot finish on this machine (its extra deck took more than the
48 GB of memory both flat and split), so that item is a `tool:` row, and
whose own stand-in (`make check-drc-top`, the kit's runner in deep mode,
seen to fail on a damaged case) agreed with the command on the partition's
main and density decks but had not finished the extra deck there after 5
hours and was not run on the top; the top's levels and LVS items, which
wait for the partition's own sign-off; flat timing across both levels,
whose port-path hold misses come from a reference mean that counts the
partitions' registers; and the metal-only ECO of the late change, which is
not started.

Known weaknesses: four partition mutants survive (a BIST collar range flip,
which moves D's sweep by 256 steps with the same operations, reads and
fail bit at the top's ports, and three, a row-map slot bit, the APP write
group's reset and the LLR loader's shift enable, that lockstep runs of the
whole bench found to change no port, which is evidence, not a proof), and
one top mutant (the CTRL hold register's reset): a formal equivalence run
of the real and mutated `cfg_sync` (SymbiYosys, PDR), made outside the
repository, proved them equal while `test_mode` is constant and found a
difference only when `test_mode` toggles during a reset, which the
interface forbids. The DRC stand-in's time-out lives in its own process: when that process
was killed from outside, the kit's runner went on until it was stopped by
hand. The top's gate-level runs simulate the partitions by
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
