==========================================
Release 1.0: clean rebuild, runs 33 and 34
==========================================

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
=====  ======================================  ======================================

The second round thus left run 34 further from closure than run 30; the
third round's repair estimated +0.11 ns setup and +0.05 ns hold, and its
route had not ended when this was written.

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

Left
====

- The partition's rebuild (run 34): ECO rounds 2 to 4 and its views, then
  its release run. Its rounds were written against run 30's misses, and a
  route that differs may leave others.
- The top on run 34's views, with an ECO that closes the loader's
  ``sym_ready`` (run 33c), then the late change, both release runs, and
  the own checks: one clean checkout's ``make signoff``, whose stages keep
  from one working session to the next by their content stamps.
- The verdict lines, this record's end, and the release's mark in the
  README and the run table.
