# aradec

aradec is a four-core decoder for a rate-1/2 accumulate-repeat-accumulate (ARA)
telemetry code with 1,024-bit blocks, in IHP SG13G2 at 115.2 MHz. Each core
(`aradec_core`, hardened once and placed four times) decodes whole frames with
sixteen lanes of layered normalized min-sum over five two-port SRAMs. The top
(`aradec_top`) holds the soft-symbol loader, frame dispatch, the in-order
output merger, an AHB-Lite register slave, the memory BIST controller and a
JTAG TAP.

![Routed partition](runs/aradec_core_routed.png)

The design is not signed off, and release 1.0 has not been made. Both
levels were taken to a routed, filled GDS and judged by `signoff` in five
passes. The latest (record "Closure pass, runs 27 and 28") gave the
partition's ECO a second round, which buffers the register clock pins over
the slew limit and routes only the nets that it touches (run 28: setup
-0.076 ns against -0.250 ns, hold and clocks pass, every group run), and
built the top again with a wider merger stretch, its ECO's test-mode hold
session on and the partitions' earliest output times annotated in its
sessions (run 27: setup -0.217 ns at the loader's `sym_ready` against
-0.537 ns, antennas, static drop and capture hold pass, and flat timing
no longer misses hold). The late change (a saturating frame-error counter)
is built as a metal-only ECO on spare cells of run 27 with its own sign-off
configuration, and its base layers are unchanged. The checks that still
miss are listed in `signoff/pending` with their figures. The RTL is frozen
(section below).

## Targets and results

Partition figures are from the full sign-off run of run 28 (every group,
DRC with the kit's extra rules included; flow commit `d7b4643`, first ECO
round of commit `fc1d8d7`, second of commit `e73b5ae`); top figures are
from the sign-off of run 27 (flow commit `e3ffcf2`, ECO stage of commit
`03a1d14` on run 28's views, every group but DRC), and those of the late
change from its own sign-off on run 27. The RTL bench, coverage and mutant
figures are the sign-offs' of runs 28 and 27 and the clean-checkout CI run
of the commit named. The run table in `runs/` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame interval, 4 cores, 10 iterations | <= 1,600 cycles | 1,293 cycles | bench `workload`, `FIGURE frame_cycles`, sign-offs of runs 28 and 27 and CI at `5a5441e` |
| Iteration | <= 520 cycles | 398 cycles | bench `workload`, `FIGURE iteration_cycles`, sign-offs of runs 28 and 27 and CI at `5a5441e` |
| Decoded throughput | >= 73.7 Mb/s | 91.2 Mb/s | 1,024 bits / 1,293 cycles at 115.2 MHz |
| Memory BIST from the TAP | <= 50,000 cycles | 10,332 cycles | bench `bist`, `FIGURE mbist_cycles`, sign-offs of runs 28 and 27 and CI at `5a5441e` |
| Bench runs on RTL, both levels | all pass | 17 of 17 (top), 15 of 15 (partition) | sign-off `bench`, runs 27 and 28; `make ci` at `5a5441e` |
| RTL coverage, lines and branches | >= 90% | 100% / 100% (top bench) | `make ci` at `5a5441e` |
| Mutants caught, top / partition | 26 of 30 all, 14 of 20 control | 29, 20 / 29, 19; the three survivors are proved to change no port | sign-off `mutants`, runs 27 and 28; `make proofs` at `5a5441e` |
| Gate-level bench, top / partition | all pass | 24 of 24 / 24 of 24 | sign-off `gatesim`, runs 27 and 28 |
| Partition synthesized cells | <= 51,000 (1.5 x 34,000) | 36,865 (run 17b: 36,853) | sign-off `size`, run 28 |
| Partition setup WNS, slow corner | >= 0 | -0.076 ns, 6 endpoints, TNS -0.225 ns (open; run 26: -0.250 ns at 20) | sign-off `slack`, run 28 |
| Partition hold WNS, all corners | >= 0 | pass in every mode and corner (run 26: -0.024 ns at 2 endpoints) | sign-off `slack`, run 28 |
| Partition slew / capacitance | within limits | one pin at 305.9 fF against 300 fF (`u_app/_182_/Y`, slow corner, open; run 26 passed); slew passes | sign-off `electrical`, run 28 |
| Partition clocks | pass | pass: the five clock pins over 165 ps at the slow corner got a buffer each (run 26: 153.6 ps typical at one pin) | sign-off `clocks`, run 28 |
| Partition power, static drop | reported; drop within limit | 74.5 mW on the workload; static drop 0.022% (VSS) against 0.64% | sign-off `power`, `ir`, run 28 |
| Partition outline and utilization | 1.5:1 at 50% | 1.500:1, 51.4% of the rows | `make check-clock-tree-core`, run 28 |
| Partition routing and antennas | clean | clean | sign-off `routing`, `antenna`, run 28 |
| Partition parasitics | every loaded net | one tie net of a spare group with partial parasitics, where the database wire is whole, also after run 28 routed it again (open, a `tool:` row) | sign-off `parasitics`, runs 26 and 28 |
| Partition density | every density rule | pass (run 28, the command's density rules); run 23's deck run: Activ 36.10%, TopMetal2 38.28%, TopMetal1 29.91%, Metal1 45.01% | sign-off `drc`, run 28; kit's density deck, run 23 |
| Partition DRC / LVS | clean | DRC clean with the kit's main, density and extra rules (862 rules, 6,433 s); LVS clean (11 of 11 items) | sign-off `drc`, `lvs`, run 28 |
| Top setup / hold WNS | >= 0 | setup -0.217 ns (2 endpoints, `sym_valid` into the loader's `sym_ready`, whose clock sits 0.75 ns before the input budget's reference at the slow corner); functional and capture hold pass; shift hold -0.108 ns (fast) at `scan_en` into `u_run_sync`'s first stage (open; run 25: setup -0.537 ns, shift hold -0.149 ns, capture hold -0.081 ns) | sign-off `slack`, run 27 |
| Top clocks | pass | pass: port skew 0.239 ns (decode clock, limit 0.5), 0.753 ns (test clock in shift, limit 1.5), clock-pin slew 68 ps | sign-off `clocks`, run 27 |
| Top slew, capacitance, static drop | within limits | pass; static drop VSS 0.937% and VDD 0.820% against 0.96%, with the partitions' power from run 28 (309.7 mW on the workload; run 25: VSS 0.966%) | sign-off `electrical`, run 27; `power`, `ir`, run 27p |
| Top structure, crossings, macros, routing | pass | pass (crossings after the chain ends in the configuration were renamed to run 27's, run 27c) | sign-off, runs 27 and 27c |
| Top antennas | clean | clean after one repair round of the ECO route (run 25: one net at ratio 390.69) | sign-off `antenna`, run 27 |
| Top DRC / LVS | clean | DRC: no verdict from the command (open, a `tool:` row: its extra deck does not fit this machine); the own stand-in on run 21 (not run on runs 25 and 27): extra deck with each partition as its outline and pins, 292 rules, no marker; main and density decks on the merged GDS (4.1 h), 3 of 598 rules broken, Activ 32.50% (AFil.g, with run 17b's partitions) and 32 off-grid TopMetal2 shapes of the supply, whose coordinates are now on the 5 nm grid. LVS: the top compares clean; the partition waits for its own PASS | `make check-drc-top-main` and `check-drc-top-extra` (run 21), sign-off `lvs` (run 27) |
| Late change, base layers | no difference | none on 256 layers (a moved cell fails) | `make check-eco-xor`, run 27 |
| Late change sign-off | SIGNOFF PASS | 25 groups pass (frozen layers, equivalence with the patched RTL and the patched bench among them); slack, LVS and levels stay open as run 27's, and the antenna, static-drop and record rows of run 25 were removed, since nothing fails under them; DRC not run | `signoff/aradec_top_eco.toml` on run 27 |
| Hand-off views | every view loads | runs 17b and 21: pass, setup and hold equal sign-off's. Run 28: fails, 5 of 17 read-back sessions pass; the 12 timing sessions stop on the SPEF, which leaves `spare_98_low` partly annotated as sign-off's extraction does; the top's views were therefore not built on run 27 | `make handoff`, runs 17b/21 and 28 |
| Decap share, both levels | >= 4% of cell area | 4.48% (partition), 4.39% (top) | `make check-decap`, runs 28 and 27 |
| Spare groups, one per 150 um square | every square served | 131 (partition), 24 (top), all served | `make check-spares`, runs 28 and 27 |
| TopMetal2 spacing and fill | TM2.bR, fill under lines | no violation; the partition's fill: 12,880 squares, none within 3 um of a line inside the partition, and at the top all 51,520 under a line | `make check-tm2`, runs 28 and 27 |
| Flat timing across the hierarchy | >= 0 | 3 of 8 sessions fail, on the top's own misses: setup -0.217 ns (`sym_ready`) and shift hold -0.109 ns (`scan_en`); worst functional hold +0.032 ns (fast), so the partitions' outputs into the merger no longer miss (open; runs 25 and 26: hold -0.188 ns flat only) | `make check-flat-timing`, runs 28 and 27 |
| Scan shift through every chain | all chains | 20 chains, 46,785 flops, pass (a cut chain in each partition fails) | `make scan-sim-top`, runs 28 and 27 (after the late change) |
| Four-state reset, final netlists | no unknown control output | 27 outputs known | `make reset-sim-netlist`, runs 28 and 27 (after the late change) |
| BIST from the TAP, final netlists | passes, <= 50,000 cycles | pass, 10,332 cycles; a stuck bit in one memory reported alone, and memories that never write fail | `make bist-netlist`, runs 28 and 27 (after the late change) |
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
both levels, the ECO stages of both levels, the partition's density fill
with TopMetal2 under the top's lines, a partition abstract that does not
change with the partition's routing, the top's [[allow]] and [[crossing]]
lists, the metal-only ECO of the late change with its XOR of the base
layers, the hand-off views with their read-back, the integration notes
(`doc/integration.rst`), proofs for the three mutants that change no port,
and the project's own checks (below), each with a target that must fail on
a damaged input. The partition's DRC is clean with the kit's main, density and
extra rules (run 28). Its hold and clock-pin slew pass (run 28), and the
top's antennas, static drop, capture hold and crossings pass (run 27).

Open (each is a row of `signoff/pending`, with its figures): the
partition's setup (-0.076 ns at 6 endpoints) and one driver 2% over the
capacitance limit (305.9 fF, run 28), and its one tie net whose extraction
drops a segment that the database has (a `tool:` row, which routing the
net again did not change); at the top (run 27), setup from `sym_valid`
into the loader's `sym_ready` (-0.217 ns), whose clock sits 0.75 ns before
the input budget's reference at the slow corner and 0.35 ns after it at
the fast one, and shift hold at `scan_en` into the run synchronizer's
first stage (-0.108 ns); the top's DRC, which the command cannot finish on
this machine (its extra deck needs more than the 48 GB of memory both flat
and split), so that item is a `tool:` row; the top's levels and LVS items,
which wait for the partition's own sign-off; flat timing, which reads the
top's two misses; the hand-off views of run 28, whose SPEF read-back stops
on the same tie net; and the late change's sign-off, which carries the top's
misses. Release 1.0 (a clean-checkout `make signoff` with every level
signed off) is not made.

Known weaknesses: the partition's worst setup path runs from a zero-flag
copy through the variable unit's about 5 ns of logic and the crossbar into
a lane, and stays the longest after the fan-out was removed; each ECO round
loses setup in its route in proportion to the nets it routes again (0.17
ns for 98 nets in run 28). Run 27's flow ran on run 26's views and only its
ECO on run 28's (the abstracts are equal, the timing views are not), and
run 28 took run 26's first ECO round as it was, so a clean build need not
give runs 27 and 28's figures. The partition's timing views give each
output one arc, its latest time; the partitions' earliest output times
reach only the top's ECO sessions (a file beside the views), so the top's
sign-off, which reads the views alone, does not judge hold on the
partitions' outputs, and flat timing does. The annotation applies the 5%
early derate to the partition's whole latency, which reads the merger's
hold up to 0.3 ns worse than flat timing does. The parasitics stand-in is
the command's own LVS, not an own check. The top's test-mode hold session
repeats the shared repair's loop over the nets of new cells.
The top's static drop passes by 0.02 points of 0.96%.
The partition's TopMetal2 fill lies under the top's supply lines, which the
kit's deck accepts and a stricter deck may not. The late change still
wraps when a write of 0xFFFF meets an increment in the same cycle. The
partition BIST bench that catches the collar's range flip is an extra
bench, which the sign-off's bench group does not run. The DRC stand-in's
extra deck runs on the top with each partition's interior replaced by its
outline and pins, so shapes of the top near a partition's interior are
checked by the main deck only. The DRC stand-in's time-out lives in its
own process. The top's gate-level runs simulate the partitions by their
RTL; the partition's own gate-level runs cover its netlist. The netlist
benches repeat declarations of the main bench, and the proofs' harnesses
repeat the port and register declarations of the units they copy. The ECO's sign-off
configuration copies the top's and must be kept with it.

## Mutants and proofs

Two mutants that survived the top-level bench are now caught: a row-map slot
bit by a check of the repetition rows' read order in the SRAM model, and the
BIST collar's range flip by a partition bench that drives `bist_cmd`
directly. Three change no port, which SymbiYosys proofs on the real and the
patched unit show (`make proofs`; details in `formal/proofs.rst`). The
following table gives what each proves and under which assumptions.

| Proof | Change | Proved equal | Assumptions |
|---|---|---|---|
| `cfg_sync_hold` | CTRL hold register of MAX_ITER without reset | `cfg_max_iter`, `cfg_early_stop` | `test_mode` static |
| `sched_write_group` | APP write group of the scheduler without reset | every output; `app_write_group` wherever `app_write` is high | none |
| `load_shift` | loader's shift register loaded on every read-clock edge | every output; `llr_q_prev` wherever a lane takes it | `dec_rst_n` at power-up, `scan_en` low |

The readers named in the last two (the APP array's write-gated clock gates,
the lanes' chain-input registers) are taken from the RTL, not proved.

## Use

The one test command, which CI runs, is

    make ci

It runs three lanes side by side at pinned thread counts, each target
logged apart: the model's files regenerated and compared, the sign-off
command's `lock`, `design`, `bench` and `coverage` groups on both levels,
the four-state reset simulation and its fault case, and the proofs
(`make proofs`, `make proofs-fault`); the `mutants` group on both levels;
and the partition placed, its floorplan and scan checks with their fault
cases, the placed partition's chains simulated and `signoff run --early`
on both levels. A clean checkout of commit `80dd37c` with an empty HOME
passed 13 of 13 targets in 2,116 s, beside two sign-off runs of four jobs
and the hand-off build (commit `773e8d1`: 1,693 s with the machine
otherwise idle; the serial run of commit `3a93e40` took about 3,100 s).

    make signoff

rebuilds both levels to GDS with their ECO stages (hours), runs `signoff`
on each, builds the metal-only ECO of the late change and runs its own
sign-off and the base-layer XOR with its fault case, then the project's own
checks: decap share, spare groups, outline and clock figures, TopMetal2
spacing, flat timing across the hierarchy, scan shift through every chain,
the four-state reset simulation on the netlists and BIST from the TAP on
the netlists of all levels. Stages rerun when the content of their inputs
changes. Other targets: `make place-core`, `make gds-core`, `make eco-core`
(the partition's ECO stage, whose final database and GDS the views, the top
and sign-off read), `make views-core`, `make gds-top`, `make eco-top` (the
top's ECO stage, whose results are the top's final ones; `TOP_ECO_TEST_HOLD=0`
leaves out its test-mode hold session, which is on by default), `make eco-metal`
(the late change on spare cells), `make check-eco-xor`, `make handoff` (the
hand-off views of both levels, each read back, with a manifest),
`make check-drc-top-main` and `make check-drc-top-extra` (the own DRC
stand-in of the top), `make proofs` and `make images`.

The project needs the tools of this machine: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result
and is not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact Python model, row-map generator, vector generator |
| `rtl/` | SystemVerilog: `lib/` wrappers, `core/` partition, `top/` top level |
| `tb/` | self-checking testbench, SRAM models, netlist simulations |
| `tests/cases/` | reference vectors written by `model/make_cases.py` and `model/make_boundary_case.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-block flow settings, ECO stages, hand-off, own checks |
| `eco/` | the late change as a patch of the frozen RTL and bench |
| `formal/` | proofs that three mutations change no port, with their harnesses |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
