# aradec

aradec is a four-core decoder for a rate-1/2 accumulate-repeat-accumulate (ARA)
telemetry code with 1,024-bit blocks, in IHP SG13G2 at 115.2 MHz. Each core
(`aradec_core`, hardened once and placed four times) decodes whole frames with
sixteen lanes of layered normalized min-sum over five two-port SRAMs. The top
(`aradec_top`) holds the soft-symbol loader, frame dispatch, the in-order
output merger, an AHB-Lite register slave, the memory BIST controller and a
JTAG TAP.

![Routed partition](runs/aradec_core_routed.png)

The partition is signed off (run 30: SIGNOFF PASS, every group run); the top and the late change are not, and release 1.0 has not been made. Both levels were taken to a routed, filled GDS and judged by
`signoff` in six passes. The latest (record "Closure pass, runs 29 and 30")
gave the partition's ECO a third round, which delays the clock of the lane
input registers that ended every failing path (their clock came 0.70 ns
before the variable units' that feed them) and gives one spare flop a tie
of its own, so that extraction reads every net whole, and a fourth, which
buffers a 1 mm enable wire over its driver's capacitance limit (run 30:
SIGNOFF PASS, setup +0.044 ns, hold +0.049 ns, DRC clean with the kit's extra rules). At the top, the ECO's test-mode hold session now sees
`scan_en` in shift (capture's case analysis had hidden it), its cells are
routed before the functional repair reads the wires, and a failing path's
load leaves a hold pad that another load needs (run 29 on run 30's views:
setup +0.107 ns, hold +0.082 ns, every group but DRC passes; levels, LVS, power and static drop pass with the partition's PASS).
The late change (a saturating frame-error counter) is built as a metal-only
ECO on spare cells of run 29, its base layers are unchanged, and it passes
its own sign-off's groups as the top does. The hand-off views of both
levels read back. What still misses is listed in `signoff/pending` with
its figures: the top's DRC, which the command cannot run on this machine
(a `tool:` row), and flat timing, which misses recovery at the partitions'
reset by 0.065 ns. The RTL is frozen (section below).

## Targets and results

Partition figures are from the full sign-off run of run 30 (every group,
DRC with the kit's extra rules included; ECO rounds 3 and 4 of commits
`fa66c53` and `710cc96` on run 28); top figures are from the sign-off of
run 29 (run 27's base database, ECO stage of commit `8ef1407` on run 30's
views, every group but DRC; levels, LVS, power and static drop again once
the partition's run had ended, run 29L), and those of the late change from
its own sign-off on run 29. The own checks ran on the same databases and
the sign-offs' netlists and parasitics. The RTL bench, coverage and mutant
figures are the sign-offs' of runs 30 and 29 and the clean-checkout CI run
of the commit named. The run table in `runs/` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame interval, 4 cores, 10 iterations | <= 1,600 cycles | 1,293 cycles | bench `workload`, `FIGURE frame_cycles`, sign-offs of runs 30 and 29 and CI at `1f81e54` |
| Iteration | <= 520 cycles | 398 cycles | bench `workload`, `FIGURE iteration_cycles`, sign-offs of runs 30 and 29 and CI at `1f81e54` |
| Decoded throughput | >= 73.7 Mb/s | 91.2 Mb/s | 1,024 bits / 1,293 cycles at 115.2 MHz |
| Memory BIST from the TAP | <= 50,000 cycles | 10,332 cycles | bench `bist`, `FIGURE mbist_cycles`, sign-offs of runs 30 and 29 and CI at `1f81e54` |
| Bench runs on RTL, both levels | all pass | 17 of 17 (top), 15 of 15 (partition) | sign-off `bench`, runs 29 and 30; `make ci` at `1f81e54` |
| RTL coverage, lines and branches | >= 90% | 100% / 100% (top bench) | sign-off `coverage`, run 29; `make ci` at `1f81e54` |
| Mutants caught, top / partition | 26 of 30 all, 14 of 20 control | 29, 20 / 29, 19; the three survivors are proved to change no port | sign-off `mutants`, runs 29 and 30; `make proofs` at `1f81e54` |
| Gate-level bench, top / partition | all pass | 24 of 24 / 24 of 24 | sign-off `gatesim`, runs 29 and 30 |
| Partition synthesized cells | <= 51,000 (1.5 x 34,000) | 36,865 (run 17b: 36,853) | sign-off `size`, run 30 |
| Partition setup WNS, slow corner | >= 0 | +0.044 ns (`g_slot[7].u_var/zero_stored` into `g_lane[0].u_lane/lane_input[2]`) (run 28: -0.076 ns at 6 endpoints) | sign-off `slack`, run 30 |
| Partition hold WNS, all corners | >= 0 | +0.049 ns (fast, func and shift); every mode and corner passes | sign-off `slack`, run 30 |
| Partition slew / capacitance | within limits | pass; worst capacitance 53.1 fF of 64 fF at an SRAM data pin (slow corner) (run 28: 305.9 fF at `u_app/_182_/Y`, now behind a buffer) | sign-off `electrical`, run 30 |
| Partition clocks | pass | pass (clock-pin slew, port skew) | sign-off `clocks`, run 30 |
| Partition power, static drop | reported; drop within limit | 74.6 mW on the workload; static drop 0.022% (VSS) and 0.020% (VDD) against 0.64% | sign-off `power`, `ir`, run 30 |
| Partition outline and utilization | 1.5:1 at 50% | 1.500:1, limits met at slow and fast | `make check-clock-tree-core`, run 30 |
| Partition routing and antennas | clean | clean | sign-off `routing`, `antenna`, run 30 |
| Partition parasitics | every loaded net | every loaded net annotated at every corner (runs 23 to 28: `spare_98_low` partial; the spare flop of group 98 has a tie of its own since run 29) | sign-off `parasitics`, run 30 |
| Partition DRC / LVS | clean | DRC clean with the kit's main, density and extra rules (862 rules, 0 markers, 5,761 s at 8 jobs); LVS clean (11 of 11 items) | sign-off `drc`, `lvs`, run 30 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (29 groups pass; frozen, rebuilt, levels, faults and record not applicable) | `signoff run signoff/aradec_core.toml`, run 30 |
| Top setup / hold WNS | >= 0 | setup +0.107 ns (slow), hold +0.082 ns (capture, fast); every mode and corner passes (run 27: setup -0.217 ns at `sym_ready`, shift hold -0.108 ns at `scan_en`) | sign-off `slack`, run 29 |
| Top clocks | pass | pass: port skew 0.238 ns (decode clock, limit 0.5), 0.758 ns (test clock in shift, limit 1.5), clock-pin slew 67 ps | sign-off `clocks`, run 29 |
| Top slew, capacitance, static drop | within limits | pass; static drop VSS 0.937% and VDD 0.821% against 0.96%, with the partitions' power from run 30 (310.1 mW on the workload) | sign-off `electrical`, run 29; `power`, `ir`, run 29L |
| Top structure, crossings, macros, routing, antennas | pass | pass | sign-off, run 29 |
| Top DRC / LVS | clean | DRC: no verdict from the command (open, a `tool:` row: its extra deck does not fit this machine); the own stand-in on run 21 (not run since): extra deck with each partition as its outline and pins, 292 rules, no marker; main and density decks on the merged GDS (4.1 h), 3 of 598 rules broken, Activ 32.50% (AFil.g, with run 17b's partitions) and 32 off-grid TopMetal2 shapes of the supply, whose coordinates are now on the 5 nm grid. LVS: clean at the top, and the merged partition by its own run's PASS (10 of 10 items) | `make check-drc-top-main` and `check-drc-top-extra` (run 21), sign-off `lvs` (run 29L) |
| Top levels | the partition's own PASS | pass: the partition's run 30 says PASS on the GDS that the top merges | sign-off `levels`, run 29L |
| Late change, base layers | no difference | none on 256 layers (a moved cell fails) | `make check-eco-xor`, run 29 |
| Late change sign-off | SIGNOFF PASS | every group but DRC passes (frozen database 11 of 11, equivalence with the patched RTL, the patched bench, setup +0.107 ns and hold +0.082 ns as the top's, levels and LVS with run 30); DRC is the top's `tool:` row | `signoff/aradec_top_eco.toml` on run 29 |
| Hand-off views | every view loads | both levels, 17 read-back sessions each, manifests with 21 verdicts; setup and hold equal sign-off's; a damaged SPEF, LEF and GDS each fail on their view | `make handoff`, `make handoff-fault`, runs 30 and 29 (the late change) |
| Decap share, both levels | >= 4% of cell area | 4.48% (partition), 4.39% (top) | `make check-decap`, runs 30 and 29 |
| Spare groups, one per 150 um square | every square served | 131 (partition), 24 (top), all served | `make check-spares`, runs 30 and 29 |
| TopMetal2 spacing and fill | TM2.bR, fill under lines | no violation; the partition's fill: 12,880 squares, none under a line inside the partition, and at the top all 51,520 under a line | `make check-tm2`, runs 30 and 29 |
| Flat timing across the hierarchy | >= 0 | 6 of 8 sessions pass; func and bist at the slow corner miss recovery at the partitions' reset by 0.065 ns (flat only); worst hold +0.045 ns (fast) (open; runs 28 and 27: 3 of 8 failed on the top's own misses) | `make check-flat-timing`, runs 30 and 29 |
| Scan shift through every chain | all chains | 20 chains, 46,785 flops, pass; 4 chains, 11,596 flops in the partition alone; a cut chain in each partition fails | `make scan-sim-core`, `scan-sim-top`, runs 30 and 29 (after the late change) |
| Four-state reset, final netlists | no unknown control output | 27 outputs known | `make reset-sim-netlist`, runs 30 and 29 (after the late change) |
| BIST from the TAP, final netlists | passes, <= 50,000 cycles | pass, 10,332 cycles; a stuck bit in one memory reported alone, and memories that never write fail | `make bist-netlist`, runs 30 and 29 (after the late change) |
| Sign-off, every level | SIGNOFF PASS | partition: SIGNOFF PASS (run 30); top and late change: every group but DRC passes (runs 29 and 29L), DRC a `tool:` row; flat timing, an own check, misses | `make signoff` |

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
layers, the hand-off views of both levels with their read-back (runs 30
and 29), the integration notes (`doc/integration.rst`), proofs for the
three mutants that change no port, and the project's own checks (below),
each with a target that must fail on a damaged input. The partition is signed off (run 30, SIGNOFF PASS from a full run, DRC clean with the kit's main, density and extra rules). At the top (run 29, with 29L) and for the late change every sign-off group but DRC passes, levels and LVS with the partition's PASS.

Open (each is a row of `signoff/pending`, with its figures): the top's
DRC, which the command cannot finish on this machine (its extra deck needs
more than the 48 GB of memory both flat and split), so that item is a
`tool:` row at the top and for the late change, and the own stand-in last
ran on run 21; flat timing, which misses recovery at the partitions' reset
by 0.065 ns in the functional and BIST modes at the slow corner (runs 30
and 29), a path that neither level's sign-off reads whole. Release 1.0 (a
clean-checkout `make signoff` with every level signed off) is not made.

Known weaknesses: the partition's longest path (a zero-flag copy through
the variable unit's about 5 ns of logic and the crossbar into a lane)
passes by the clock skew that the third ECO round gives the lane inputs'
registers (one delay cell at each of 44 clock pins), not by a shorter
path. Each ECO round routes every net again along the kept global routes,
and the route moved setup by 0.06 to 0.48 ns from the repair's figure in
runs 26 to 30. The partition was built in four ECO rounds from run 23's
route, each on the last one's database, so a clean build runs all four
(hours) and need not give the same figures; the top's run 29 is run 27's
base database with a new ECO stage. The top's bypass of a kept hold pad
asks for 0.24 ns of hold at the moved load, a figure set from this top's
trials on one path, which covers the setup repair's later sizing of the
test-mode cell after the branch. Each input budget counts from the
reference register's late clock arrival against the capture's early one
with no common-path credit, which costs about 0.75 ns at the slow corner
on the loader's paths. The partition's timing views give each output one
arc, its latest time; the partitions' earliest output times reach only the
top's ECO sessions (a file beside the views), so the top's sign-off, which
reads the views alone, does not judge hold on the partitions' outputs, and
flat timing does; flat timing also finds a recovery miss at the
partitions' reset that neither level's sign-off reads whole. The top's
static drop passes by a small margin (section "Targets and results"). The
partition's TopMetal2 fill lies under the top's supply lines, which the
kit's deck accepts and a stricter deck may not. The late change still
wraps when a write of 0xFFFF meets an increment in the same cycle. The
partition BIST bench that catches the collar's range flip is an extra
bench, which the sign-off's bench group does not run. The DRC stand-in's
extra deck runs on the top with each partition's interior replaced by its
outline and pins, so shapes of the top near a partition's interior are
checked by the main deck only, and the stand-in last ran on run 21. The
top's gate-level runs simulate the partitions by their RTL; the
partition's own gate-level runs cover its netlist. The netlist benches
repeat declarations of the main bench, the proofs' harnesses repeat the
port and register declarations of the units they copy, and the second and
third ECO rounds' edits repeat the buffering of a register's clock pin.
The ECO's sign-off configuration copies the top's and must be kept with
it.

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
on both levels. A clean checkout of commit `1f81e54` with an empty HOME
passed 13 of 13 targets in 2,218 s, beside the partition's sign-off run
of eight jobs and the late change's of three, the flat timing sessions and
the netlist simulations (commit `80dd37c`: 2,116 s beside two sign-off
runs; commit `773e8d1`: 1,693 s with the machine otherwise idle).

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
