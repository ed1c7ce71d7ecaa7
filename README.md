# aradec

aradec is a four-core decoder for a rate-1/2 accumulate-repeat-accumulate (ARA)
telemetry code with 1,024-bit blocks, in IHP SG13G2 at 115.2 MHz. Each core
(`aradec_core`, hardened once and placed four times) decodes whole frames with
sixteen lanes of layered normalized min-sum over five two-port SRAMs. The top
(`aradec_top`) holds the soft-symbol loader, frame dispatch, the in-order
output merger, an AHB-Lite register slave, the memory BIST controller and a
JTAG TAP.

![Routed partition](runs/aradec_core_routed.png)

The design is not signed off. Both levels have been taken to a routed, filled
GDS once (the first full pass) and `signoff` has been run on them; the checks
that miss are listed in `signoff/pending` with their figures. The RTL is
frozen (section below).

## Targets and results

Bench figures are from `signoff run --only bench` on commit `47a4180`; layout
and sign-off figures are from runs 11 (partition, commit `7e87d6c`) and 12
(top, commit `63c375e`) of the run table in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame interval, 4 cores, 10 iterations | <= 1,600 cycles | 1,293 cycles | bench `workload`, `FIGURE frame_cycles` |
| Iteration | <= 520 cycles | 398 cycles | bench `workload`, `FIGURE iteration_cycles` |
| Decoded throughput | >= 73.7 Mb/s | 91.2 Mb/s | 1,024 bits / 1,293 cycles at 115.2 MHz |
| Memory BIST from the TAP | <= 50,000 cycles | 10,332 cycles | bench `bist`, `FIGURE mbist_cycles` |
| Bench runs on RTL, both levels | all pass | 12 of 12 | `make bench` |
| RTL coverage, lines and branches | >= 90% | 100% / 100% (top bench) | `make bench` |
| Mutants caught, top / partition | 26 of 30 all, 14 of 20 control | 29, 20 / 26, 19 | `make mutants` |
| Partition synthesized cells | <= 51,000 (1.5 x 34,000) | 36,858 | sign-off `size`, run 11 |
| Partition setup WNS, slow corner | >= 0 | -0.769 ns (open) | sign-off `slack`, run 11 |
| Partition hold WNS, all corners | >= 0 | -0.188 ns (open) | sign-off `slack`, run 11 |
| Partition outline and utilization | 1.5:1 at 50% | 1.500:1, 58.9% of the rows (open) | `make check-clock-tree`, run 11 |
| Partition routing and antennas | clean | 0 router violations, 0 antenna faults | run 11 |
| Partition DRC / LVS | clean | DRC: density rules only (M1 to M5 under 35%); LVS clean | sign-off `drc`, `lvs`, run 11 |
| Top setup / hold WNS | >= 0 | -9.19 ns / -2.96 ns (open) | sign-off `slack`, run 12 |
| Top DRC / LVS | clean | not finished when these figures were taken | sign-off `drc`, `lvs`, run 12 |
| Decap share, both levels | >= 4% of cell area | 4.50% (partition), 4.49% (top) | `make check-decap`, runs 11 and 12 |
| Spare groups, one per 150 um square | every square served | 110 (partition), 21 (top), all served | `make check-spares` |
| TopMetal2 side-by-side spacing (TM2.bR) | >= 5 um | no violation | `make check-tm2`, run 12 |
| Flat timing across the hierarchy | >= 0 | setup -9.19 ns, hold -0.99 ns (func, slow) | `make check-flat-timing`, runs 11 and 12 |
| Scan shift through every chain | all chains | 20 chains through the top, 46,597 flops, pass | `make scan-sim-top`, runs 11 and 12 |
| Four-state reset, final netlists | no unknown control output | 27 outputs known | `make reset-sim-netlist`, runs 11 and 12 |
| BIST from the TAP, final netlists | passes, <= 50,000 cycles | pass, 10,332 cycles | `make bist-netlist`, runs 11 and 12 |
| Sign-off, every level | SIGNOFF PASS | not reached | `make signoff` |

## RTL freeze

The RTL is frozen at commit `47a4180`. Later RTL changes need a reason from a
report, a review or a failing test. The outlines below are derived in the
RTL freeze record in `runs/` from run 11, whose partition filled 58.9% of its
placement rows; the frozen ones give 50% and replace run 11's at the start of
the next pass.

| Level | Run 11 and 12 outline (um) | Die (mm2) | Frozen outline (um) | Die (mm2) |
|---|---|---|---|---|
| `aradec_core` | 2109.60 x 1406.16 | 2.966 | 2245.44 x 1496.88 | 3.361 |
| `aradec_top` | 4269.60 x 2952.18 | 12.605 | 4541.28 x 3133.62 | 14.231 |

## Closed and open

Closed: the specification and interface documents, the reference model and
its vectors, the RTL of every unit, the testbench and its coverage, the
constraints of all four modes at both levels, scan stitching, clock trees,
routing and GDS of both levels, and the project's own checks (below),
each with a target that must fail on a damaged input.

Open (each is a row of `signoff/pending`): setup and hold
misses of the partition after extraction, which need an ECO stage on the
routed database; slew and capacitance on a few partition nets; the skew
between the partition's gated clock branches (1.7 to 4.7 ns of latency);
the partition's density fill, which misses the kit's 35% global metal
density; the top's timing (a scan link between clock domains, input hold,
shift hold), its electrical misses on the BIST broadcast nets and its
[[allow]] and [[crossing]] lists; the partition's utilization (58.9%
against 50%, which the frozen outline fixes); and the metal-only ECO of the
late change, which is not started. The top's sign-off decks (DRC and LVS)
had not finished when these figures were taken.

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
`make views-core`, `make gds-top`, `make images`.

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
| `tests/cases/` | reference vectors written by `model/make_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-block flow settings, own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
