=========================================
Release 1.0: clean rebuild, runs 33 to 36
=========================================

Release 1.0 is a clean checkout's ``make signoff``: every level rebuilt to
GDS from the committed files, the late change included, judged by
``signoff run --release`` on each of the three configurations, and every
own check. This record follows that rebuild. It is not finished: the
release is not made yet (section "Left"). Each figure names the run and
the tool that gave it.

The release target
==================

``make signoff`` (``checks.mk``) now builds the partition and its views,
then runs the partition's sign-off with the release bars beside the top's
build and the late change (7 jobs and 8 threads), then the top's and the
late change's sign-offs beside the own checks (6, 4 and 4), and flat
timing after the top's sign-off, whose parasitics it reads. Each target's
output goes to its own log in ``build/checks/release``; a failing target
does not stop the others, and the summary counts them. The flow's thread
counts are pinned in the Makefile: eight for the partition's flow and ECO
rounds and for the top's flow, four for the top's ECO and the late change.

The release bars
================

A release run (``signoff help``) runs every check, leaves out the kit's
extra DRC rules on designs of over 10,000 cells (the partition; the top,
with 4,946 placed cells of its own, still ran them in run 33c), counts no
``[[extra_bench]]``, and allows no open item. The partition's one extra
bench is its BIST bench (``aradec_core_bist_tb``). Its sign-off groups
``design``, ``bench``, ``coverage`` and ``mutants`` were run without it
(a scratch copy of the configuration, ``--only``, sources of commit
``2785eee``): design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2
of 2 items. Without the BIST bench mutant 10 (``bist_collar.sv:83``,
``g_collar[4].u_collar.in_range`` inverted) survives beside mutants 27 and
98, which survive with it too; the BIST bench kills mutant 10 in every run
that counts it (run 30). The bars (26 of 30, 14 of 20) still hold; the
survivor is listed here and among the README's known weaknesses.

The partition's clean rebuild (run 34)
======================================

A clean clone of commit ``2785eee``, with a new work folder for the
partition, ran the partition from synthesis at eight threads. Synthesis, floorplan, placement, clock
tree and global route gave run 30's figures: the same netlist but for its
source-path attributes, 5,231,757 um of global routes, the same guides
(``route.guide`` byte for byte), -0.54 ns setup and -0.03 ns hold after
global-route repair. Detailed routing did not repeat run 30: from the same
guides its track assignment made 43,090 vertical and 38,864 horizontal
wires against run 30's 42,956 and 38,775, its first iteration left 21,528
violations against 21,334, and the route ended clean with 4,002,751 um of
wire and 436,926 vias (run 30: 4,002,726 um, 437,120 vias). Run 30's stages
up to detailed routing were built before commit ``65f3f97``, which dropped
the flow's run-time copy of the cell LEF (it defined the two wide fillers
twice); the release reads the platform's LEF. The release's partition is
thus a new run, 34, which the four committed ECO rounds take on. Its base
database read -0.86 ns of setup at the flow's final report (run 30's base:
-0.76 ns). On each round's own extraction after its route:

=====  ======================================  ======================================
Round  Run 34 (setup, TNS, hold in ns)         Run 30 (setup, TNS, hold in ns)
=====  ======================================  ======================================
1      -0.27, -1.78, -0.02                     -0.25, -1.78, -0.02
2      -0.38, -2.85, +0.02                     -0.08, -0.23, +0.04
3      +0.04, 0.00, +0.04                      not kept
4      +0.05, 0.00, +0.04                      +0.044 (sign-off), +0.049 hold
=====  ======================================  ======================================

The second round left run 34 further from closure than run 30, and the
third closed it: its clock-pin delay cells went in front of 60 lane input
registers (the round's script takes each one under 0.25 ns of setup slack
whose outgoing paths keep 1 ns), its repair estimated +0.11 ns and +0.05
ns, and 146 nets were routed again. The fourth round put the long enable
wire of ``u_app/_182_`` behind its buffer and routed 15 nets (estimate
+0.13 ns and +0.05 ns). The rounds ran at eight threads in the clean
clone, from round 2's result onwards in one ``make eco-core``.

Top run 33 on run 30's views
============================

A clean top needs the partition's final views, which the release's
partition does not have yet. Run 33 is the committed top flow from
synthesis on run 30's views and final database (commit ``89115dc``, eight
threads to the final stage, four in the ECO), run from a clean clone: the
first top built from synthesis since run 27, whose base runs 29 to 32
reused. Its base stages ended as run 27's did (global route 841,190 um
against 840,405 um, -0.00 ns hold after global-route repair, setup +0.40
ns at that stage).

ECO trials on its base, each an ``eco-top`` of its own build folder:

==========  =================================================  ==============================
Run         Change                                             Result
==========  =================================================  ==============================
33          commit ``89115dc``                                 the functional repair stopped
                                                               (FLW-0987): a hold cell inside
                                                               the merger's entry gates,
                                                               ``u_merger/gen_entry[0].u_entry_gate/...``,
                                                               was looked up by the timer's
                                                               name, which the database
                                                               spells with escaped brackets
33          commit ``0518e8c``: instances found by their       route: +0.05 ns setup, +0.03 ns
            escaped names too                                  hold (flow's timing); sign-off
                                                               with the release bars: slack
                                                               75 of 78 items, hold -0.019 ns
                                                               (func and bist) and -0.054 ns
                                                               (capture) from ``sym_valid`` into
                                                               ``u_loader/sym_ready``, fast
                                                               corner; every other group that
                                                               ended passed
33b         commit ``bd12c2e``: the bypass walk follows the    the bypass of ``hold1989`` found
            path without the pins of pads taken out before     ``u_ready_valid/S`` and was
            it                                                 undone: 0.157 ns of hold behind
                                                               the largest delay cell, under
                                                               the 0.24 ns it needs; stopped
33c         commit ``7cdfd2b``: two delay cells in a row       the bypass moved
            where one leaves too little hold                   ``u_ready_valid/S`` behind
                                                               ``sg13g2_dlygate4sd3_1`` and
                                                               ``sg13g2_dlygate4sd2_1`` (repair
                                                               estimate: setup -0.140 to
                                                               +0.043 ns, hold 0.266 ns);
                                                               repair +0.12 ns setup, +0.09 ns
                                                               hold; route -0.15 ns setup,
                                                               +0.09 ns hold (flow's timing);
                                                               sign-off: setup -0.086 ns at
                                                               ``u_loader/sym_ready`` through
                                                               the two cells (func and bist,
                                                               slow), hold passes
33d         commit ``2d9d6c9``: 0.10 ns of hold asked at the   the bypass moved
            moved load where no hold cell follows it on the    ``u_ready_valid/S`` behind one
            failing path (0.24 ns where one does)              ``sg13g2_dlygate4sd3_1``
                                                               (estimate: setup -0.140 to
                                                               +0.355 ns, hold 0.157 ns);
                                                               repair +0.12 ns setup, +0.09 ns
                                                               hold; route -0.01 ns setup,
                                                               +0.08 ns hold (flow's timing);
                                                               sign-off ``--only slack``: 78 of
                                                               78 items, setup +0.047 ns (func,
                                                               slow), hold +0.003 ns (capture,
                                                               fast, ``sym_sof`` into
                                                               ``sym_ready``); no other group
                                                               run
==========  =================================================  ==============================

Run 33's hold miss: the repair session took out ten of 32 hold cells on
failing setup paths, among them ``input_hold_11734`` between ``hold1989``
(a 0.266 ns delay cell on ``sym_valid``) and the input buffer
``input176``. The bypass that moves the failing path's load
(``u_loader/u_ready_valid/S``, the sym_ready path) off the padded chain
then walked the path as it was before that removal, ended at the removed
pad's pins, and moved nothing. The setup repair that followed sized
``hold1989`` down to a ``sg13g2_buf_1`` for sym_ready's setup, which left
``u_loader/sym_ready`` short of hold at the fast corner, most in scan
capture, which that repair does not see. In run 32 the bypass had moved the
same load behind one ``sg13g2_dlygate4sd2_1``.

Run 33c's setup miss: the two bypass cells were placed at the load and
legalized 120 and 156 um from it, since the loader's rows near
``u_ready_valid`` are full, so ``bypass_1_b`` (``sg13g2_dlygate4sd2_1``)
drives 40 fF and gives the mux a 0.26 ns slew: 0.68 + 0.50 + 0.40 ns at the
slow corner from ``sym_valid`` to ``sym_ready``'s D pin, 0.13 ns more than
the repair's estimate. The same register's hold is held to +0.035 ns
(func) and +0.015 ns (capture) by ``sym_sof``'s path at the fast corner.
``sym_ready`` is thus held between its inputs' setup at the slow corner
and their hold at the fast corner, with the top's 7.3 ns of clock latency
to the loader and the inputs' budgets of the interface; in run 32 (base of
run 27) the same load behind one ``sg13g2_dlygate4sd2_1`` passed sign-off,
whose worst setup (+0.105 ns, ``sym_data[2]``) and hold (+0.088 ns) lay
elsewhere. A query in the sign-off's own timing
session of run 33c (``report_checks`` from ``sym_valid`` to ``sym_ready``'s
D pin) read the bypass path's hold at +0.259 ns in scan capture and
+0.280 ns in the functional mode at the fast corner, against the repair's
estimate of 0.266 ns, while its setup was 0.13 ns below the estimate: the
hold figure was near, the setup figure optimistic. The bypass takes the
first candidate that reaches 0.24 ns of hold; a choice that weighs both
margins, each against its allowance (0.24 ns of hold, the script's 0.30 ns
of route loss for setup), would have taken the single
``sg13g2_dlygate4sd3_1`` (estimate: hold 0.157 ns, setup 0.354 ns), which
was not run, and in run 32's structure, where a test-mode hold cell after
the moved load is later sized down, it would have taken a
``sg13g2_buf_1``, the choice that run 29's trials showed to fail. Run 33d asks
0.10 ns of hold where no hold cell follows the moved load, as here, and
took the single ``sg13g2_dlygate4sd3_1``: its slack group passed (setup
+0.047 ns, hold +0.003 ns), the hold at ``sym_ready`` now bound by
``sym_sof``'s path (+0.015 ns in run 33c), which no bypass touches. Run
33d was judged by the slack group alone when this was written. The ECO's
handling of this register is not settled: a bypass whose last cell drives the load from next to it,
or a hold repair of the test modes after the functional repair, are the
next trials, on the release's own partition views.

Run 33c's full release run
==========================

``signoff run signoff/aradec_top.toml --release`` on run 33c (5 jobs,
partition judged by run 30's sign-off): SIGNOFF FAIL, 29 groups passed,
two failed. ``slack``: setup -0.086 ns at ``u_loader/sym_ready`` (func and
bist, slow); worst hold +0.015 ns (capture, fast) and +0.035 ns (func,
fast). ``record``: setup slack -0.086 ns against run 32's recorded +0.105
ns, and 1,081 excepted endpoints against 1,105. Every other group passed,
among them ``drc`` (862 rules and density, no marker, 5,161 s; the
partition not checked inside, judged by run 30's PASS), ``lvs`` (10 of
10), ``levels``, ``ir`` (drop 0.937%), ``power`` (310.2 mW),
``clocks``, ``electrical``, ``bench`` (17 of 17),
``gatesim`` (24 of 24) and ``mutants``. The late change on run 33c
(``make eco-metal``) kept its base layers (``make check-eco-xor``: no
difference); its release run is in the section below.

The late change on run 33c
==========================

``signoff run signoff/aradec_top_eco.toml --release`` on run 33c (2 jobs,
beside the top's run): SIGNOFF FAIL, 30 groups passed, two failed, as the
top's did: ``slack`` (the same ``sym_ready`` path, -0.086 ns; the late
change touches only ``ahb_regs``) and ``record`` (the same two figures
against run 32's). ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``bench`` 17
of 17, ``gatesim`` 24 of 24, ``lvs`` 10 of 10, ``drc`` (no marker, 6,756
s), ``levels``, ``mutants`` and the rest passed.

Run 35: a trial top on the third round's views
===============================================

Once round 3 had ended, its database gave trial views (``views.tcl`` by
hand, one corner a session, four threads) and a trial top (the committed
top flow of commit ``6e78c04`` from synthesis, six threads, four in the
ECO), beside round 4's run, to find the top's misses before the
partition's last round. The views' output windows were within 0.034 ns of
run 30's (``scan_out[2]`` at the fast corner; every other output within
0.014 ns). The ECO's bypass moved ``u_loader/u_ready_valid/S`` behind a
``sg13g2_buf_1`` (0.24 ns of hold asked, since a hold cell,
``u_loader/hold1988``, followed it), and the flow's route read -0.08 ns of
setup and +0.08 ns of hold. Sign-off's slack group (partition judged by
run 30's sign-off): FAIL, 75 of 78 items, setup -0.009 ns from ``sym_sof``
into ``u_loader/pin_sof`` (func and bist, slow) behind two
``sg13g2_dlygate4sd2_1`` pads whose hold slack was 0.21 ns, and hold
-0.014 ns from ``sym_valid`` into ``u_loader/sym_ready`` (capture, fast):
the setup repair had sized ``hold1988`` down to a ``sg13g2_buf_2`` for
``sym_sof``'s setup through the same mux, and the bypass's buffer, whose
setup slack was 0.48 ns, was left with too little hold. A query in
sign-off's timing sessions gave the two paths' windows: ``sym_valid`` into
``sym_ready`` 0.48 ns of setup against -0.014 ns of hold, ``sym_sof`` into
``pin_sof`` -0.009 ns against 0.21 ns. Both had room; neither the bypass
nor the repair judged the other side.

Names the top's ECO sessions could not read
===========================================

The top's ECO sessions logged 48 to 56 warnings on reading their own
extraction (STA-1648, STA-1650) in every run whose logs were read (the
repair sessions of runs 27, 29, 33d and 35, and every session of run 35): the cells
``clone_1_u_dec_clk_mux/u_cell`` and ``clone_2_u_dec_clk_mux/u_cell``, the
timing repair's copies of the decode clock's root mux, sit in the top
module with an unescaped divider, which the reader takes as a path into
the hierarchy. Their output nets carry the decode and test clocks to the
loader and the merger, and were timed without wire. The clock tree's own
cells in the top module carry the escaped form
(``clkbuf_0_u_ahb\/count_clk``), and the hand-off's sessions had escaped
every flat name for their own SPEF reads (``flow/handoff/names.tcl``). The
first ECO session of the top now renames the four top-module cells with
an unescaped divider (the two clones and two scan tie cells of ``u_tap``)
into that form (``flow/aradec_top/parasitics.tcl``), and no later session
of run 36 logs either warning. On run 35's routed top, with the names
escaped, the ECO's timing read the capture hold at ``sym_ready`` as
+0.003 ns against sign-off's -0.014 ns, where it had read no miss at all,
and the functional setup at ``pin_sof`` and ``sym_ready`` as -0.036 and
-0.011 ns against sign-off's -0.009 and +0.017 ns: 0.017 to 0.028 ns on
the side of caution.

The trim stage
==============

The last misses of the routed top are now mended by a scripted stage
between the ECO's route and its fill (``flow/aradec_top/eco_trim_test.tcl``
and ``eco_trim.tcl``, commit ``132686c``). A first session reads the
routed wires in scan capture and shift, and writes the endpoints within
0.03 ns of missing hold there, with their paths, and the test modes' worst
hold at the output of every buffer and delay cell. A second reads the
functional mode and, for each endpoint within 0.03 ns of failing (setup,
hold, or the test modes' hold), tries each buffer and delay cell on the
failing path as each cell of a ladder (``sg13g2_buf_4``, ``_2``, ``_1``,
``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``), and keeps the one swap
that leaves the most slack at that cell's output: the least of setup, hold
and test-mode hold over every path through it, the last taken as the
first session's figure moved by the functional hold's change. Only the
swapped cells move; their nets are routed again, and the whole top then
once more, as after every ECO round. On run 35 it made three swaps:
``u_loader/input_hold_59782`` from ``sg13g2_dlygate4sd2_1`` to
``sg13g2_buf_1`` (``pin_sof``: least slack -0.036 to +0.130 ns),
``input175`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` (``sym_ready``
from ``sym_sof``: -0.011 to +0.093 ns) and ``bypass_1`` from
``sg13g2_buf_1`` to ``sg13g2_dlygate4sd2_1`` (``sym_ready`` in capture:
+0.003 to +0.095 ns). After the route (flow: +0.14 ns setup, +0.07 ns
hold) sign-off's slack group passed 78 of 78 items: setup +0.150 ns, hold
+0.024 ns (capture, fast, ``u_loader/pin_data[2]``).

The partition's sign-off (run 34)
=================================

``signoff run signoff/aradec_core.toml --record`` on run 34's final
database (7 jobs, clean clone, commit ``132686c``, whose changes reach the
top's ECO only): SIGNOFF PASS, 29 groups passed; frozen, rebuilt, levels,
faults and record not applicable. Setup +0.054 ns
(``g_slot[7].u_var/zero_stored`` into ``g_lane[0].u_lane/lane_input[3]``,
func and bist, slow; run 30: +0.044 ns), hold +0.044 ns (shift, fast;
run 30: +0.049 ns), 84 of 84 slack items; DRC clean (862 rules and
density, 5,704 s); LVS 11 of 11; power 74.65 mW on the workload; static
drop 0.022%; bench 15 of 15; coverage 100% of lines and branches; mutants
29 of 30 and 19 of 20; gatesim 24 of 24. A run cannot both write the
record and apply the release bars (the command stops: "CI and releases
compare figures with the record; write it in a run of your own"), so this
run wrote the partition's figures to ``runs/signoff.csv`` without the
release bars, which the release's own run applies.

Run 36: the top on run 34's views
=================================

``make views-core eco-top eco-metal`` in the clean clone at commit
``132686c``: the partition's views of run 34 (one corner a session), the
top from synthesis (eight threads; 20 minutes to its final stage), its ECO
at four threads, with the escaped names and the trim, and the late change
on it. The bypass moved ``u_loader/u_ready_valid/S`` behind a
``sg13g2_buf_1`` again (0.24 ns of hold asked); the ECO's route read +0.05
ns of setup and +0.07 ns of hold, and the trim found no endpoint within
0.03 ns of failing in any mode it reads, swapped nothing, and the top was
routed once more (+0.04 ns, +0.08 ns). The whole ECO took 34 minutes, the
late change 4.

Its first sign-off run (``--record``, 4 jobs) was started while the
partition's was still running, whose output folder a run empties first,
so the five groups that read the partition's report (``drc``, ``lvs``,
``power``, ``ir``, ``levels``) stopped with an error; the other 25 groups
passed: slack 78 of 78, setup +0.123 ns (``u_dec_rst_sync/stage2`` into
``u_core0/rst_n``, func, slow), hold +0.025 ns (``sym_data[2]`` into
``u_loader/pin_data[2]``, capture, fast), bench 17 of 17, gatesim 24 of
24, mutants, clocks, electrical, crossings, equiv. The sign-off's hold
at ``pin_data[2]`` is under the trim's 0.03 ns margin, which the ECO's own
timing did not read there. The late change's first run stopped the same
way on the same five groups; its other 26 passed. Both were run again
once the partition's had ended, four jobs each: when this was written
every group of theirs that had ended passed (top: 26, among them power,
ir, lvs and gatesim; the late change: 27, among them frozen, power, ir,
lvs and gatesim), and their DRC and mutants were still running. Beside
them, on run 36's late change: ``make check-eco-xor``, no difference on
256 base layers (86 s); ``make bist-netlist``, the march test from the TAP
passes on the final netlists in 10,332 cycles, and a stuck bit in
``u_core2.u_l`` is reported alone.

Record runs and flat timing of run 36
======================================

Both record runs ended SIGNOFF PASS from full runs of every group: the top
(30 groups; setup +0.123 ns, hold +0.025 ns in capture at
``u_loader/pin_data[2]``, 310.26 mW over the whole workload, static drop
0.9375% against 0.96%, DRC clean in 5,514 s, levels and LVS with run 34's
PASS) and the late change on run 36 (31 groups; the same slack, frozen
database and equivalence pass, DRC clean in 5,515 s). Their figures were
written to ``runs/signoff.csv`` in the build's clone and were lost with the
build folder before they were committed, so the record holds run 34's rows
alone for this release.

The own checks ran on runs 34 and 36 beside them: decap share (4.48% and
4.39%), spare groups, the clock tree figures, TopMetal2 spacing, the
hand-off views, and the netlist simulations passed. ``make
check-flat-timing`` failed 2 of its 8 sessions (func and bist, slow):
recovery -0.117 ns at ``u_core0/u_sched/rows[117]``'s ``RESET_B``. In run
36 ``u_core0/rst_n`` hung on a net of 10 pins driven by a ``sg13g2_buf_8``
about 2.2 mm away, and the top's reset repeater stage put a repeater only on
a net of two pins (run 32 had one, on 3,729 um of routed wire), so it
reported "0 repeaters and 5 resized buffers". The top's own sign-off reads
the partition through its timing view and does not see this path. The
stage now moves one load of any net behind a repeater at the halfway point
of a route from the driver longer than 2,000 um (commit ``67151fc``).

Left
====

The release was overtaken by the repairs of record "Design repairs, run
37", which change the top's RTL after runs 34 and 36, so the release needs
the new top, its late change, their sign-offs and every own check, with the
partition's run 37 (its rebuild) signed off again.
