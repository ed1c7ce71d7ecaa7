=========================================
Closure pass, top runs 31 and 32
=========================================

Top runs 31 and 32 are new ECO stages on top run 27's routed base database
(the base of run 29), on partition run 30's views; the partition is
unchanged and keeps its SIGNOFF PASS (run 30). Run 31 (commit 5c005b7, 8
threads) closes the flat-timing miss at the partitions' reset; the
command's DRC of the top, tried again on run 29, now reaches a verdict,
and run 32 (commit f354120, 4 threads) mends the two rules it found broken.
Each figure names the run and the tool that gave it.

Flat timing: the partitions' reset
==================================

Flat timing of runs 30 and 29 (``make check-flat-timing``) missed recovery
by 0.065 ns at ``u_core0/g_slot[8].u_var/repetition`` in the functional and
BIST modes at the slow corner. The top's own sign-off read the same path
into ``u_core0/rst_n`` at +0.180 ns against the partition's timing view
(``sta`` session on run 29's sign-off netlist and parasitics). The two
differ by the derates: the view is written without them, while flat timing
derates the partition's 3.8 ns of clock latency to the register early and
its 2.15 ns of reset fan-out late, 0.245 ns on this path. Of the 4.0 ns
from the top's reset synchronizer (``u_dec_rst_sync``) to ``u_core0/rst_n``,
1.39 ns was one net: ``net1137``, 3.7 mm of routed wire (2.16 kOhm and 0.77
pF at the slow corner in sign-off's extraction) from the south band round
``u_core0`` through the vertical channel into the centre channel, on Metal4
and Metal5 for the most part, since the partitions block Metal1 to Metal5.

The ECO stage's test-mode session (``flow/aradec_top/eco_test_hold.tcl``)
now sources ``flow/aradec_top/eco_reset_repeaters.tcl``, which walks each
partition's reset pin back through its buffer chain, puts a
``sg13g2_buf_16`` halfway along the routed wire of every single-load net
longer than 2 mm, and makes every buffer of the chain at least a
``sg13g2_buf_8``. The session's legalization moves the new and resized
cells, and its route wires them before the functional repair reads the
extracted wires. Three tries on run 27's base:

==========  =================================================  ==============================
Try         Edit                                               Result
==========  =================================================  ==============================
31a         repeater inserted in the functional repair         route: -0.095 ns at
            session (``eco_edits.tcl``)                        ``u_core0/rst_n`` (flow's
                                                               timing); the new net had no
                                                               wire in that session, and the
                                                               repair left the chain's
                                                               buffers at their base sizes
                                                               (``buf_1``, ``buf_2``), where
                                                               run 29's repair had grown them
31b         repeater in the test-mode session, routed before   route: +0.14 ns worst setup,
            the repair                                         +0.174 ns at ``u_core0/rst_n``,
                                                               0.04 ns better than run 29: the
                                                               repair now sized the chain only
                                                               to its 0.10 ns margin on the
                                                               view
31          as 31b, and the chain's buffers made at least      route: +0.14 ns setup, +0.11 ns
            ``sg13g2_buf_8`` (five in ``u_core0``'s chain      hold (flow's timing)
            and one in ``u_core1``'s)
==========  =================================================  ==============================

The repeater of run 31 stands at (2257.9, 887.4) um, halfway along 3,729 um
of ``net1137``. Flat timing of run 31 on its sign-off netlist and
parasitics with partition run 30 passes all eight sessions; recovery at the
partitions' reset now passes by +0.350 ns (slow), and the worst setup is the
partition's own path (+0.040 ns, ``u_core1/g_slot[7].u_var/zero_stored``
into ``g_lane[0].u_lane/lane_input[2]``); run 32 gives +0.361 ns and the
same +0.040 ns.

The command's DRC at the top
============================

The top's DRC had been a ``tool:`` row since run 16: the command read the
merged top flat, four partitions included, and its extra deck did not fit
the machine's memory. Tried again on run 29 (``signoff run
signoff/aradec_top.toml --only drc -j 2``, with partition run 30's sign-off
named as ``core_signoff``), it reached a verdict in 4,558 s, holding at most
5.1 GB from its twentieth minute on (own log at one-minute steps; the first
twenty minutes counted the command's own process alone), while the machine
never had under 37 GB free beside the other runs: since the top's configuration
names the partition's own sign-off report (commit e2c3202), the command
takes each partition as a block that its own run has judged, notes it as
"not checked inside", and checks the top around it. Its decks: the extra
rules 1,664 s (flat, 1.5 GB), front end 126 s, back end 369 s, wells 182 s,
density 3,820 s. Two rules failed:

* AFil.g: global Activ density 34.926% against 35%, short by 10,488 um2.
  The top's Activ came from cells alone; its margins outside the
  placement rows (37.8 um north and south of the partitions, 10 um east
  and west) carried none.
* M4.b: one Metal4 space of 0.175 um against 0.21 um at (1659.1, 1561.4)
  um, between the top's wire of ``bist_fail[1]``, jogging north of
  ``u_core0``'s pin, and a via stack of ``u_core0``'s VSS grid. The
  partition's rails, via stacks and TopMetal1 straps are centred on its
  outline and reach up to 0.63 um past it, where its abstract, which ends
  on the outline, does not show them to the top's router (544 such supply
  shapes in run 30's database).

The extra deck also drew nine M2.d markers inside the partitions' outlines,
on Metal2 of the partition's via cells whose wires the command's view of a
judged block leaves out; the command did not count them (the partition's own
run 30 has its extra deck clean inside).

Run 32 mends both:

* ``flow/aradec_top/eco_partition_edges.tcl`` (sourced by the ECO's edits)
  reads the partition's final database and places each supply shape that
  crosses its outline as a routing obstruction of the top on its layers,
  per instance (2,176 obstructions); the ECO's route then keeps its wires
  clear of them.
* ``flow/aradec_top/activ_fill.py`` adds Activ:filler squares (5 um at a 6
  um pitch, 1.5 um from every cell instance, from the top's own front-end
  shapes and from the die's edge) to the top cell of the streamed GDS:
  7,620 squares, 190,500 um2, 1.336% of the die in run 32, and the late
  change copies them. Its first form kept 0.5 um from the die's edge (8,384
  squares), which would have asked the chip to keep its own front-end
  shapes up to 1.1 um from the block; 1.5 um is the largest of the kit's
  filler spacings. On a window of run 29's GDS filled in that first form (0
  to 700 by 0 to 110 um), the kit's runner found no marker of the
  Activ:filler table (AFil.c, c1, d, e, j) and the extra deck none of
  AFil.a, a1, b or i. The command's density deck reads 36.26% of Activ on
  run 32.

Sign-off of run 32
==================

A full run of every group (``signoff run signoff/aradec_top.toml -D
top=build/aradec_top_32 -D core=build/aradec_core_30 -D
views=build/aradec_core_30_views -D core_signoff=build/signoff/aradec_core_30
-j 6 --record``), with no pending row:

**SIGNOFF PASS aradec_top: 30 passed; not applicable: frozen, rebuilt,
faults, record.**

==============================  ====================  ====================
Sign-off item                   run 31                run 32
==============================  ====================  ====================
setup (func and bist, slow)     +0.106 ns             +0.105 ns
hold (capture, fast)            +0.089 ns             +0.088 ns
clocks                          pass                  pass: port skew 0.249 ns
                                                      (decode clock, slow),
                                                      clock-pin slew 66 ps
DRC (main, extra and density    AFil.g only (M4.b     pass: 862 rules and
rules; partitions judged by     did not recur in      density, 0 markers,
their own run)                  run 31's route),      4,984 s
                                5,232 s
LVS                             10 of 10              10 of 10
levels                          pass (run 30 PASS)    pass (run 30 PASS)
power, static drop              310.1 mW, VSS 0.938%  310.1 mW, VSS 0.938%,
                                                      VDD 0.821%
bench / gatesim / mutants       17 / 24 / 29+20       17 / 24 / 29+20
verdict                         OPEN (drc, on the     PASS
                                rows of that time)
==============================  ====================  ====================

Run 31's sign-off (every group, started while the DRC rows still stood)
ended OPEN on the DRC row alone. Run 32's worst setup path is the top's
own input path from ``sym_data[2]`` into ``u_loader/pin_data[2]``, as in
run 29; the reset's recovery paths into the top's own registers keep 2.69
ns.

Late change on run 32
=====================

``make eco-metal`` on run 32 mapped the patched counter onto free spare
cells as before, routed 55 nets again, and its own timing session read the
touched paths at 9.207 ns of setup (slow) and 0.223 ns of hold (fast). Its
GDS first got Activ fill computed afresh, which lost three squares near
the south edge to the keep-out round new vias, and ``make check-eco-xor``
failed on Activ.filler (three polygons, 75 um2); the late change now copies
the frozen top's Activ fill as it is (``activ_fill.py --copy-from``, commit
f88d487), and the XOR then found no difference on 256 layers, with the
moved-cell case failing as it must. Its sign-off, a full run of every group
(``signoff run signoff/aradec_top_eco.toml ... -j 3 --record``):

**SIGNOFF PASS aradec_top_eco: 31 passed; not applicable: rebuilt,
faults, record.** The frozen database comparison found no change to the
base layers, placement, pins or outline (11 of 11 items), equivalence
between the patched RTL and the changed netlist holds (6 of 6), the
patched bench passes (17 of 17), setup and hold equal the top's (+0.105 and
+0.088 ns), and DRC is clean (862 rules and density, no marker, 5,347 s at
three jobs); levels and LVS pass with run 30.

Own checks and hand-off
=======================

On partition run 30 and top run 32 (``make layout-checks``, ``make
netlist-sims``, ``make handoff handoff-fault``; the top's scan shift on its
netlists before and after the late change, its reset and BIST runs after
it):

==================================  ==============================================
Check                               Result
==================================  ==============================================
decap share                         4.48% (partition), 4.39% (top); fault fails
spare groups                        131 (partition), 24 (top); fault fails
outline and clock tree              limits met at slow and fast at both levels;
                                    fault fails
TopMetal2 spacing                   pass at both levels; fault fails
flat timing                         8 of 8 sessions pass: worst setup +0.040 ns
                                    (the partition's own path), worst hold
                                    +0.045 ns (fast), recovery at the
                                    partitions' reset +0.361 ns (slow); fault
                                    fails
scan shift                          4 chains, 11,596 flops (partition); 20 chains,
                                    46,785 flops (top); cut chains fail
four-state reset, netlists          27 control outputs known; fault fails
BIST from the TAP, netlists         pass, 10,332 cycles; memories that never
                                    write fail
hand-off                            17 read-back sessions for each level; the
                                    top's timing sessions give setup +0.105 ns
                                    and hold +0.088 ns (capture, fast); a damaged
                                    SPEF, LEF and GDS each fail on their view
==================================  ==============================================

Left
====

* Release 1.0: a clean-checkout ``make signoff`` rebuilds the partition
  (its flow and four ECO rounds) and the top before it runs the sign-offs
  one after another (1.6 h for the partition in run 30, 1.3 h for the top
  in run 32, and the late change's); that is longer than a working
  session, so the release run was not made.
* The reset repeater's rule follows the partitions' ``rst_n`` pins alone,
  by structure, and its sizes were set from the one path that flat timing
  found short.
* The own DRC stand-in of the top (``make check-drc-top-main``,
  ``check-drc-top-extra``) was not run on run 32, since the command's own
  DRC now judges the top.

Commands and tools
==================

* ``tool:`` rows. Both DRC rows (the top and the late change) are closed by
  the command's own runs: with the partition's sign-off named in the top's
  configuration, version 1.6d judges the top around the signed-off
  partitions in about 1.4 h and 5 GB, where it had read all four partitions
  flat and run out of memory (runs 16 to 29). No ``tool:`` row is left.
* A check that ran the extra deck on windows of the merged GDS around the
  command's M2.d markers (``flow/check/drc_windows.py``, commit 25fcea0)
  passed on the merged GDS and failed on the command's own checked copy;
  it was taken out again (commit ba117d3) once the command's verdict showed
  that it counts no marker inside a partition judged by its own run.
