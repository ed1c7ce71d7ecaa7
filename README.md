# aradec

aradec is a four-core decoder for a rate-1/2 accumulate-repeat-accumulate (ARA)
telemetry code with 1,024-bit blocks, in IHP SG13G2 at 115.2 MHz. Each core
(`aradec_core`, hardened once and placed four times) decodes whole frames with
sixteen lanes of layered normalized min-sum over five two-port SRAMs. The top
(`aradec_top`) holds the soft-symbol loader, frame dispatch, the in-order
output merger, an AHB-Lite register slave, the memory BIST controller and a
JTAG TAP.

![Routed partition, run 45 (`make images`)](runs/aradec_core_routed.png)

The top's supply is fed by five TopMetal2 taps per supply net, one in the
middle of each bar segment, and the static drop limit is shared as 0.32%
in the partition and 1.28% at the top. Power and the static drop are
judged over the workload's steady window, one turn of the four cores, at
every level. The late change ORs an all-ones detector into each count bit
at its register, from ten spare groups at the counter, and no new gate
drives more than the Liberty's fan-out limit of 8 (record "Five taps per
net and the late change, runs 39"). Every signal input of the partition's
SRAMs, 1,532 in all, has a protection diode beside it, since the router's
antenna check leaves out the metal inside an SRAM between its pin and its
gate; the release reads the kit's antenna deck strictly on the final GDS
of every level (record "SRAM input diodes, runs 42, 43 and 43L, and
release 1.1"). At the top, a diode stands beside each partition input and
beside each gate that a partition output drives; every session of the
top's flow that adds gates puts them in for its own (record "Release 1.1:
clock margin and trim, runs 45, 46, 46L").

The present layout is partition run 45, top run 46 on its final views,
and the late change 46L on run 46 (8 threads, ECO 4; record "Release 1.1:
clock margin and trim, runs 45, 46, 46L"), built by `make signoff` with
the flow of commit `c785a45`. The partition's seventh ECO round gives the
seven lane input registers within 0.15 ns of missing setup a second clock
delay, and the top's trim sizes gates as well as buffers and routes only
the nets of the cells that it swaps. The sign-off command's
release runs say SIGNOFF PASS on the partition, the top and the late
change, and every own check passes on them. `make signoff` itself, at
commit `566953f`, ended with 26 of its 31 targets: its three sign-offs
compared the figures with a record that the lengthened bench had
outgrown, and were run again once the record was renewed, as was flat
timing.

## Targets and results

The layout figures below come from partition run 45, top run 46 and late
change 46L, judged by `signoff run --release` on each configuration and by
the project's own checks on the same databases and on the sign-offs'
netlists and parasitics (`make signoff` at `566953f`, and the three sign-offs and flat timing run again after the record was renewed). The bench, coverage and mutant rows
are of the present RTL, from the same sign-off runs and the clean-checkout
CI run of commit `566953f`. The run table in `runs/` lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame interval, 4 cores, 10 iterations | <= 1,600 cycles | 1,293 cycles | bench `workload`, `FIGURE frame_cycles`, CI at `566953f` |
| Iteration | <= 520 cycles | 398 cycles | bench `workload`, `FIGURE iteration_cycles`, CI at `566953f` |
| Decoded throughput | >= 73.7 Mb/s | 91.2 Mb/s | 1,024 bits / 1,293 cycles at 115.2 MHz |
| Memory BIST from the TAP | <= 50,000 cycles | 10,332 cycles | bench `bist`, `FIGURE mbist_cycles`, CI at `566953f` |
| Bench runs on RTL, both levels | all pass | 17 of 17 (top), 15 of 15 (partition); the top's runs take about 45 s together; the `decode` and `workload` runs hold frames to the exact decode latency, 85 + 398 cycles an iteration, with each frame's iteration count from the model | sign-off `bench`, present RTL (`make ci` at `566953f`, and the release runs of runs 45, 46 and 46L) |
| RTL coverage, lines and branches | >= 90% | 100% / 100% (top bench: 1,258 lines, 746 branches) | sign-off `coverage`, present RTL (`make ci` at `566953f`) |
| Mutants caught, top / partition | 26 of 30 all, 14 of 20 control | 30, 20 / 29, 19; the two survivors (partition) are proved to change no port | sign-off `mutants`, present RTL; `make proofs` (`make ci` at `566953f`) |
| Gate-level bench, top / partition | all pass | 24 of 24 / 24 of 24 | sign-off `gatesim`, runs 46 and 45 |
| Partition synthesized cells | <= 51,000 (1.5 x 34,000) | 35,180, buffers and ties aside (36,865 with them) | sign-off `size`, run 45 |
| Partition setup WNS, slow corner | >= 0 | +0.074 ns (func and bist); every mode passes | sign-off `slack`, run 45 |
| Partition hold WNS, all corners | >= 0 | +0.044 ns (fast, shift); every mode and corner passes | sign-off `slack`, run 45 |
| Partition slew / capacitance | within limits | pass; worst capacitance 57.19 fF of 64 fF at an SRAM data pin (`u_d/u_macro/B_DOUT[15]`, slow), worst slew 0.549 ns of 0.595 ns at an SRAM enable (`u_e2/u_macro/A_MEN`, slow), fan-out at most 8 | sign-off `electrical`, run 45 |
| Partition clocks | pass | pass: port skew 0.396 ns (decode clock, slow, limit 0.5), clock-pin slew 127 ps (limit 150) | sign-off `clocks`, run 45 |
| Partition power, static drop, steady window | reported; drop within limit | 98.10 mW; static drop 0.025% (VSS) and 0.021% (VDD) against 0.32% | sign-off `power`, `ir`, run 45 |
| Partition outline and utilization | 1.5:1 at 50% | 1.500:1, limits met at slow and fast | `make check-clock-tree`, run 45 |
| Partition routing and antennas | clean; strict antenna reading, no ratio over 200 | clean by sign-off (51,360 signal nets, no open, short or rule violation), and the strict reading of the kit's antenna deck finds no marker; a copy without the SRAM input diodes gives 86 markers on 18 gate shapes, as the fault case must | sign-off `routing`, `antenna`, run 45; `make check-antenna-core`, `check-antenna-fault`, release run |
| Partition parasitics | every loaded net | all 51,359 loaded nets annotated at every corner | sign-off `parasitics`, run 45 |
| Partition DRC / LVS | clean | DRC clean (the kit's deck, 590 rules, and density); LVS clean (11 of 11 items) | sign-off `drc`, `lvs`, run 45 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (30 groups pass, `record` with them; frozen, rebuilt, levels and faults not applicable) | `signoff run signoff/aradec_core.toml --release`, run 45 |
| Top setup / hold WNS | >= 0 | setup +0.201 ns (slow, `sym_data[4]` into the loader), hold +0.045 ns (func, fast, `sym_data[0]`); every mode and corner passes | sign-off `slack`, run 46 (and 46L: the same) |
| Top clocks | pass | pass: port skew 0.088 ns (decode clock, slow, limit 0.5), clock-pin slew 72 ps | sign-off `clocks`, run 46 |
| Top slew, capacitance | within limits | pass; worst capacitance 198.5 fF of 300 fF at a hold buffer (slow), fan-out at most 8 | sign-off `electrical`, runs 46 and 46L |
| Top static drop, steady window | <= 1.28% | 1.102% (VSS, 13.2 mV) and 0.957% (VDD, 11.5 mV) with five taps per supply net, at 404.6 mW with the partitions' power of run 45 | sign-off `power`, `ir`, runs 46 and 46L |
| Top structure, crossings, macros, routing, antennas | pass | sign-off: pass (crossings 20 of 20). Strict antenna reading of the final GDS with the partitions' content merged: no marker, top and late change | sign-off, runs 46 and 46L; `make check-antenna-top`, `check-antenna-eco` |
| Top DRC / LVS | clean | DRC clean: the kit's main, extra and density rules (862 rules and density, no marker, 2,950 s at 7 jobs), with each partition judged by its own run 45. LVS: clean at the top, and the merged partition by its own run's PASS (10 of 10 items) | sign-off `drc`, `lvs`, run 46 (46L: 2,975 s at 6 jobs, the same) |
| Top levels | the partition's own PASS | pass: the partition's release report of run 45 says PASS | sign-off `levels`, runs 46 and 46L |
| Late change, base layers | no difference | none on 256 layers, Activ fill included (a moved cell fails) | `make check-eco-xor`, run 46L |
| Late change sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (32 groups): frozen database, equivalence with the patched RTL, the patched bench 17 of 17, electrical 37 of 37 (fan-out 8 at most), setup +0.201 ns and hold +0.045 ns, DRC clean, levels and LVS with run 45 | `signoff run signoff/aradec_top_eco.toml --release` on run 46 |
| Hand-off views | every view loads | both levels, 17 read-back sessions each; setup and hold equal sign-off's (top: +0.201 ns, +0.045 ns); a damaged SPEF, LEF and GDS each fail on their view | `make handoff`, `make handoff-fault`, runs 45 and 46L |
| Decap share, both levels | >= 4% of cell area | 4.45% (partition), 4.38% (top) | `make check-decap`, runs 45 and 46 |
| Spare groups, one per 150 um square | every square served | 131 (partition), 29 (top), all served | `make check-spares`, runs 45 and 46 |
| TopMetal2 spacing and fill | TM2.bR, fill under lines | no violation; the partition's fill: 12,880 squares, none under a line inside the partition, and at the top all 51,520 under a line | `make check-tm2`, runs 45 and 46 |
| Flat timing across the hierarchy | >= 0 | 8 of 8 sessions pass: worst setup +0.068 ns (the partition's own path, `u_core1/g_slot[7].u_var/zero_stored` into `g_lane[0].u_lane/lane_input[2]`), recovery at the partitions' reset +1.134 ns, worst hold +0.044 ns (fast) | `make check-flat-timing`, runs 45 and 46 |
| Scan shift through every chain | all chains | 20 chains, 46,789 flops, pass; 4 chains, 11,596 flops in the partition alone; a cut chain in each partition fails | `make scan-sim-core`, `scan-sim-top`, runs 45 and 46 (before and after the late change) |
| Four-state reset, final netlists | no unknown control output | 27 outputs known | `make reset-sim-netlist`, runs 45 and 46 (before and after the late change) |
| BIST from the TAP, final netlists | passes, <= 50,000 cycles | pass, 10,332 cycles; a stuck bit in one memory reported alone, and memories that never write fail | `make bist-netlist`, runs 45 and 46 (before and after the late change) |
| Port budgets, top | the locked budgets; `hresetn` as the AHB-Lite pins, 9.4 ns | every port path meets its budget, `hresetn` at 9.4 ns | sign-off `slack`, run 46 |
| Sign-off, every level | SIGNOFF PASS | SIGNOFF PASS with the release bars: partition run 45 (30 groups), top run 46 (31), late change 46L (32) | `signoff run --release` on each configuration, after the release run at `566953f` (record "Release 1.1: clock margin and trim, runs 45, 46, 46L") |

## RTL freeze

The RTL is frozen at commit `47a4180`. Later RTL changes need a reason from a
report, a review or a failing test; the freeze record in `runs/` lists them
(the CTRL shadow's fabric reset, first cleared asynchronously and since
commit `67151fc` loaded on `dec_clk`, with `hresetn`'s level taken up from an
`hclk` register; the scheduler's row flags; the loader's ready decision; the
TAP's refusal of BIST RUN while the decode domain settles; the frame-error
toggle's reset synchronizer held out of reset in test mode).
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
layers, the hand-off views of both levels with their read-back, the
integration notes (`doc/integration.rst`), proofs for the two mutants that
change no port, a listing of the reset-domain crossings (`make check-rdc`),
and the project's own checks (below), each with a target that must fail on
a damaged input, the protection diodes beside every SRAM input and the
strict reading of the kit's antenna deck on the final GDS of every level.
Release 1.1 (partition run 45, top run 46, late change 46L) is signed
off: SIGNOFF PASS with the release bars at every level, and the own
checks pass on the same layouts, among them the strict antenna readings
and their fault case, flat timing, and BIST, reset and scan on the final
netlists before and after the late change.

Open: `signoff/pending` is empty. No single run of `make signoff` has
passed all its 31 targets at once: at commit `566953f` the three
sign-offs failed on the recorded bench window alone and were run again by
their own targets, and flat timing by hand on copies of the sign-off
folders. Only the partition's bench figures were renewed in
`runs/signoff.csv`; its other recorded figures are run 39's, within the
check's 2% of run 45's. The weaknesses below are known and stand.

Known weaknesses: the partition's longest path (a zero-flag copy through
the variable unit's about 5 ns of logic and the crossbar into a lane)
passes by the clock skew that the third and seventh ECO rounds give the
lane inputs' registers (a delay cell at each of 60 clock pins, and a
second at 7 of them), not by a shorter path. Each of the partition's ECO
rounds routes every net again along the kept global routes, which moves
a path by up to 0.12 ns (the sixth round: +0.08 to -0.04 ns, in runs 42
and 45 alike), since a route that keeps the other nets' wires misreads
the partition's vias (record "Release 1.1: clock margin and trim, runs
45, 46, 46L"); a clean build of the partition runs all seven rounds, each
on the last one's database. The diodes of the fifth round stand in the first row beyond the SRAMs'
20 um halo, 20 to 64 um from their pins, and are joined wherever the
router chooses; in 7 of the 1,532 SRAM inputs (BIST and data inputs of
`u_d`, `u_e0`, `u_e1` and `u_e2`) the round's fan-out repair put a new
buffer between the pin and its diode, so those pins rely on the ratio
that the strict reading measures, not on a diode of their own. The router's
antenna check still leaves out the SRAMs' inner metal, so the strict
reading of the GDS, not the router, is what judges SRAM inputs. The
partition's GDS holds 24 SRAM cells, whose names the two SRAM GDS files
share with different content, with the shapes of both files (the flow
merges the files by cell name); the merged geometry equals the kit's (an
XOR of each SRAM against the kit's GDS finds no difference, record "SRAM
input diodes, runs 42, 43 and 43L, and release 1.1"), but a check that
counts shapes unmerged sees them twice. The top's reset repeater and chain
sizing follow the partitions' `rst_n` pins by structure (buffers only) and
were set from one path, the one that flat timing found short; flat timing,
not the top's own sign-off, is what reads that path whole. The top's
routing obstructions cover the partitions' supply shapes past their
outlines, read from the partition's database; signal shapes past an outline
would not be covered (run 30 has none). The Activ fill of the top's
margins is a plain grid of 5 um squares, kept from every cell instance by
its outline, so it is sparser than the kit's rules would allow. The top's bypass of a kept hold pad
asks a fixed hold at the moved load (0.24 ns where a hold cell follows it,
0.10 ns where none does), figures set from this top's trials. The trim
stage after the ECO's route mends what is left, one cell swap per
endpoint (a buffer or delay cell within the ladder, a gate within its
drive strengths), judged at the cell's output and at its drivers' outputs
on the ECO's own extraction, which read setup up to 0.028 ns below
sign-off's and scan-capture hold 0.017 ns above it on run 35; so an
endpoint that the ECO reads above the trim's 0.03 ns margin may pass
sign-off by less (run 36: hold +0.025 ns at `u_loader/pin_data[2]` in
scan capture), and its route, which keeps every wire but the swapped
cells' nets, moved the worst setup by about 0.01 ns on trial 44t. The
trim does not judge a gate swap in the test modes' setup. Each input budget counts from the
reference register's late clock arrival against the capture's early one
with no common-path credit, which costs about 0.75 ns at the slow corner
on the loader's paths. The partition's timing views give each output one
arc, its latest time; the partitions' earliest output times reach only the
top's ECO sessions (a file beside the views), so the top's sign-off, which
reads the views alone, does not judge hold on the partitions' outputs, and
flat timing does; the partitions' reset, too, is read whole by flat
timing alone, whose derates on the partition's own clock latency the views
leave out (0.245 ns on that path in run 29). The
scan-output entry of the top's [[crossing]] list names the last register
of each top chain, which the stitching by location chooses anew in each
layout, so a new layout can need that list edited (run 41:
`u_merger.out_beat[15]` in place of `out_beat[1]`). `make netlist-sims`
simulates the top's netlist before the late change; the late change's
netlist is simulated by the same targets with `TOP_NETLIST` and
`NETSIM_WORK` given (runs 41L and 46L; on 46L `bist-netlist`, `reset-sim-netlist` and `scan-sim-top`). The
partition's TopMetal2 fill lies under the top's supply lines, which the
kit's deck accepts and a stricter deck may not. A frame-error event is
lost when the decode reset asserts at the edge that takes the failed frame's
last beat (the own crossing listing, `make check-rdc`), as the frame itself
is. The partition BIST bench that catches the collar's range flip is an extra
bench, which a release run of the sign-off does not count: there mutant 10
(`g_collar[4].u_collar.in_range` inverted) survives, the bars still hold
(probe without that bench, record "Release 1.0: clean rebuild, runs 33 and
34"). The command's DRC
of the top judges each partition by its own run, and the copy of the GDS
that it checks holds only part of the partition's metal near its
outline; the own DRC stand-in of the top (which judged run 21) was not run
on runs 32 to 46. The top's gate-level runs simulate the partitions by their RTL; the
partition's own gate-level runs cover its netlist. The netlist benches
repeat declarations of the main bench, the proofs' harnesses repeat the
port and register declarations of the units they copy, the second, third
and seventh ECO rounds' edits repeat the buffering of a register's clock
pin,
the top's trim repeats the ECO repair's rerouting of changed cells'
nets (about 15 lines in three scripts), and the bench's placement of a
write against an increment repeats the fork of a frame release and a read
burst that finds the increment's cycle (6 lines), and the fifth ECO round's
legalization of its diodes repeats the ECO repair's halo blockages (7
lines).
The late change is metal-only and can add no diode, so a spare gate that
it joined to a partition's net would have none beside it; the present
change joins none. The bench holds a frame to the exact decode latency
(85 + 398 cycles an iteration, interface document, section 3) only where
the frame ahead of it has left before the frame's last iteration ends (21
of 27 frames in the `decode` run, the others being held only to leave no
earlier) and in the `workload` run's four frames on an idle decoder. No
run decodes with early stop off at an odd iteration limit, where a wrong
boundary check of the parity would show in `out_fail` and not in the
latency.
The ECO's sign-off configuration copies the top's and must be kept with
it.

## Mutants and proofs

Two mutants that survived the top-level bench are now caught: a row-map slot
bit by a check of the repetition rows' read order in the SRAM model, and the
BIST collar's range flip by a partition bench that drives `bist_cmd`
directly. The exact decode latency in the `decode` and `workload` runs
catches two one-line faults that every run had passed, since each leaves
the decided bits as they are: a lane that takes its boundary parity term
at every check instead of the first (one more iteration where the frame
converges in a forward iteration, 398 cycles) and a convergence snapshot
one cycle late (every frame one cycle late); each, applied to a copy of
the RTL, fails both runs. Two drawn mutants change no port, which
SymbiYosys proofs on the real and the patched unit show (`make proofs`; details in `formal/proofs.rst`). A third,
the CTRL hold register without its reset, is now the design, since the
fabric reset must not change the hold registers while the decode domain may
load them. The following table gives what each proof shows and under which
assumptions.

| Proof | Change | Proved equal | Assumptions |
|---|---|---|---|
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
the four-state reset simulation and its fault case, the proofs
(`make proofs`, `make proofs-fault`) and the reset-domain crossing listing
(`make check-rdc`, `make check-rdc-fault`); the `mutants` group on both levels;
and the partition placed, its floorplan and scan checks with their fault
cases, the placed partition's chains simulated and `signoff run --early`
on both levels. A clean checkout of commit `566953f` with an empty HOME
passed 15 of 15 targets in 1,164 s, beside the release's sign-off runs;
later commits change documents, records and recorded figures only.

    make signoff

is the release: it rebuilds both levels to GDS with their ECO stages and
the late change (hours), runs `signoff run --release` on each of the three
configurations (every check, with the release bars, and no open item), and
the project's own checks: the reset-domain crossing listing, the base-layer
XOR with its fault case, decap
share, spare groups, outline and clock figures, TopMetal2 spacing, flat
timing across the hierarchy, scan shift through every chain, the
four-state reset simulation on the netlists, BIST from the TAP on the
netlists of all levels, the proofs and the hand-off views with their
read-back, and the strict reading of the kit's antenna deck on the final
GDS of every level, each check with its fault case. The partition's
sign-off runs beside the top's build, and the top's and the late change's
beside the own checks, each target logged apart in `build/checks/release`.
At commit `566953f` it built the partition's seventh ECO round, the top
and the late change, and took 5,727 s: 26 of its 31 targets passed, the
three sign-offs failed on the recorded bench window (and two of them were
stopped, with flat timing), and those were run again once the figures
were renewed (record "Release 1.1: clock margin and trim, runs 45, 46,
46L"). The flow's
thread counts are pinned in the Makefile (`CORE_THREADS`, `TOP_THREADS`
and `TOP_ECO_THREADS`), since a run repeats exactly only at the same
thread count. Stages rerun
when the content of their inputs changes. Other targets: `make place-core`, `make gds-core`, `make eco-core`
(the partition's seven ECO rounds, whose last final database and GDS the views, the top
and sign-off read), `make views-core`, `make gds-top`, `make eco-top` (the
top's ECO stage, whose results are the top's final ones; `TOP_ECO_TEST_HOLD=0`
leaves out its test-mode hold session, which is on by default), `make eco-metal`
(the late change on spare cells), `make check-eco-xor`, `make handoff` (the
hand-off views of both levels, each read back, with a manifest),
`make check-antenna-core`, `check-antenna-top`, `check-antenna-eco` and
`check-antenna-fault` (the strict antenna reading of each level's final
GDS, and its fault case; `make check-antenna-strict` reads the GDS that
`ANTENNA_GDS` names), `make check-drc-top-main` and
`make check-drc-top-extra` (the own DRC
stand-in of the top, from the time when the command could not run the top's
DRC; last run on run 21), `make proofs` and `make images`.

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
| `tests/cases/` | reference vectors written by `model/make_cases.py` and `model/make_boundary_case.py`, and their iteration counts by `model/make_iterations.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library, per-block flow settings, ECO stages, hand-off, own checks |
| `eco/` | the late change as a patch of the frozen RTL and bench |
| `formal/` | proofs that three mutations change no port, with their harnesses |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
