=========================================
Closure pass, runs 29 and 30
=========================================

Runs 29 and 30 are the partition's third and fourth ECO rounds, each on
the last one's final database (8 threads; run 29 at commit fa66c53, run
30 at commit 710cc96). The top's ECO stage was tried six times on top run
27's routed database with run 28's views (trials, 4 to 6 threads) while
the partition's rounds went on, and then ran for the record on run 30's
views (top run 29). Each figure names the run and the tool that gave it.

Partition
=========

Run 29: the lane inputs' clock
------------------------------

Every path that missed setup in run 28 (six endpoints, worst -0.076 ns),
and every path within 0.35 ns of missing it but one, ends at a lane's
input register (``lane_input``), launched from a variable unit's zero
flag and carried across the crossbar. Sign-off's report of run 28 shows
why the path is short of time: its launch clock reaches
``g_slot[7].u_var/zero_stored`` at 3.98 ns (slow corner), through the
registers' tree behind nineteen delay buffers, and its capture clock
reaches ``g_lane[5].u_lane/lane_input[1]`` at 3.27 ns, through the lanes'
clock gate and two delay buffers. The longest path of the partition has
0.70 ns of skew against it. The paths that leave the lane inputs had 2.2
ns or more to spare, and their data inputs held by 0.45 ns or more at the
fast corner (sessions on run 28's sign-off parasitics).

The third round (``flow/aradec_core/eco_round3.tcl``) gives every register
whose setup slack is under 0.25 ns, and whose outgoing paths keep 1 ns, a
delay cell of its own in front of its clock pin. Trials on run 28's
sign-off parasitics, before the round, compared the cells:

==========================  ===============  ===============  ===============
Clock-pin cell (27 regs.)   worst setup      worst scan-data  clock-pin slew
                            (slow)           hold (fast)      (slow)
==========================  ===============  ===============  ===============
none (run 28)               -0.076 ns        +0.073 ns        35 to 82 ps
one sg13g2_buf_1            +0.014 ns        +0.034 ns        35 ps
two sg13g2_buf_1            +0.096 ns        -0.005 ns        35 ps
one sg13g2_dlygate4sd2_1    +0.191 ns        -0.051 ns        41 ps
one sg13g2_dlygate4sd3_1    +0.463 ns        -0.283 ns        58 ps
==========================  ===============  ===============  ===============

The route that follows each round had taken 0.17 to 0.48 ns from the
repair's setup figure in runs 26 to 28, so the round uses the
``sg13g2_dlygate4sd2_1`` (about 0.27 ns at the slow corner, 0.13 ns at the
fast one), and the round's hold repair takes up the scan-data inputs.

The same round gives the spare flop of group 98 a tie cell of its own
(``spare_98_tie_flop``). OpenRCX had read ``spare_98_low`` partly
annotated in runs 23, 26 and 28, and routing the same pins again in run
28 drew the same shape. The ECO's extraction now counts the drivers
without and with partial parasitics (``report_parasitic_annotation``).

========================================  ==============
Run 29, third round                       Figure
========================================  ==============
setup before repair (extracted, slow)     -0.08 ns, TNS -0.23 ns
lane input clock pins delayed             44
setup of those registers, repair's view   +0.19 to +0.49 ns
hold buffers inserted                     26
nets routed again                         126
setup after route (extracted, slow)       +0.10 ns, TNS 0
hold after route                          +0.03 ns
drivers with partial parasitics           0 (run 28: 1)
capacitance after route                   ``u_app/_182_/Y`` at the limit
========================================  ==============

The route took 0.09 ns from the repair's setup figure. The one pin over
its capacitance limit in run 28 stayed there: ``u_app/_182_``, a
``sg13g2_nor2_2`` at x 985.9, y 1054.6 um, drives the enable of the APP
array's group-51 clock gate at x 1521.6, y 574.6 um, about 1 mm of wire,
and the round's ``repair_design`` counted the net as repaired without
adding or resizing a cell.

Run 30: the enable wire
-----------------------

The fourth round (``flow/aradec_core/eco_round4.tcl``) puts a
``sg13g2_buf_4`` (1.2 pF) at that driver, which then drives the buffer
alone; the path had 2.38 ns of setup slack in run 28. Its first start
inserted nothing, since the database's escaped instance names matched no
timer pin, and the edit now finds the loads through the timer and stops
with an error when a load stays on the old net.

Top
===

Three causes
------------

Reading top run 27's sign-off paths again gave three causes, two of them
in the ECO stage itself:

* Input budgets. Each input's budget counts from the register nearest the
  mean clock arrival (``at_mean_arrival``, a ``-reference_pin``): the
  launch takes that register's late clock arrival with the 5% late
  derate, and the capture takes the capturing register's early arrival
  with the 5% early derate, and OpenSTA gives no common-path credit
  between the two (``clock reconvergence pessimism 0.0000`` on a path
  whose clocks share 7.1 ns of tree). At the slow corner, where the tree
  is 7.7 ns long, that is 0.75 ns against every input path at setup, and
  0.35 ns at hold at the fast corner. The earlier record's reading, that
  the loader's clock sits 0.75 ns before the reference because delay
  buffers and wire scale differently, was wrong: the loader's
  ``sym_ready`` and the reference register ``beat_count[4]`` both sit at
  about 7.7 ns midway between early and late. The budgets are the
  specification's and stay as they are.
* Capture's case analysis in the shift repair. The test-mode hold session
  reads the capture constraints and then the shift ones; capture holds
  ``scan_en`` at 0, and reading shift over it did not free the pin, so
  the session saw no path from ``scan_en``, while sign-off found shift
  hold missed by up to 0.108 ns at ten scan-enable pins (``u_run_sync``,
  ``u_mbist``, ``u_ahb``). ``flow/aradec_top/eco_test_hold.tcl`` now frees
  ``scan_en`` before it reads the shift constraints; the first trial then
  saw -0.077 ns there and repaired it.
* Unrouted test-mode cells. The test-mode session's new cells had only
  global routes when the functional repair read the extracted wires, so
  their nets had no parasitics there; the functional session read
  ``sym_valid``'s path 0.98 ns better than the route that followed. The
  test-mode session's cells are now routed (``flow/eco/route.tcl``)
  before the functional repair (``flow/aradec_top/top.mk``).

``sym_valid`` reached ``u_loader/sym_ready`` through a 0.73 ns hold cell
at the port (``hold1974``), an input pad and the input buffer, whose net
also feeds ``u_loader/pin_valid``, the load that needs the padding. The
ECO's edits now move a failing path's load off such a branch onto a cell
of its own, driven from the first pad's input net, through buffers only
(``flow/aradec_top/eco_edits.tcl``, "Bypass of a kept pad").

ECO trials
----------

Each trial ran the ECO on top run 27's base database with run 28's views,
and was judged by its route's own extraction (slow corner for setup):

=====  ========  =============================================  ===========  ===========
Trial  Commit    Change                                         Setup        Hold
                                                                after route  after route
=====  ========  =============================================  ===========  ===========
1      e5303f9   scan_en freed; bypass of a kept pad            not routed   \-
2      2c9829b   path pins read from the start                  -0.84 ns     +0.13 ns
3      253e41b   pads taken in path order                       -0.43 ns     +0.13 ns
4      8108645   test-mode cells routed before the repair       -0.42 ns     +0.11 ns
5      46f0399   0.30 ns of hold left at the moved load         +0.01 ns     +0.11 ns
6      8ef1407   0.24 ns of hold left, each cell logged         +0.14 ns     +0.12 ns
=====  ========  =============================================  ===========  ===========

Trial 1 read the path's pins from the end and moved ``input176/A`` onto a
buffer of the loader's ``ready_next``, a change of function that the
repair's figures did not show; it was stopped before its route, and the
bypass now walks the path from its start and through buffers only. In
trial 2 the bypass left from the second pad and kept ``hold1974``
(0.71 ns). Trial 3 bypassed the whole chain, but the functional session,
which saw the test-mode cells without wire, read +0.54 ns where the route
gave -0.42 ns. In trial 4, with those cells routed, the bypass
(``sg13g2_buf_1``) left 0.19 ns of hold; the setup repair then sized the
test-mode cell after the branch down (``u_loader/hold1975``, 0.24 ns less
at the fast corner), and the hold repair put a 0.90 ns delay cell back on
``sym_valid``'s path. Trial 5 asked for 0.30 ns and got a
``sg13g2_dlygate4sd3_1``: setup +0.008 ns and hold 0.255 ns
(``sym_valid``) and 0.136 ns (``sym_sof``) at ``sym_ready`` after the
route.
Trial 6 asked for 0.24 ns: the candidates read, on the routed test-mode
cells, 0.19, 0.23 and 0.27 ns of hold and +0.21, +0.10 and +0.02 ns of
setup (``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``),
and it took the last. After the route the worst setup was +0.14 ns
(``sym_data[2]`` into ``u_loader/pin_data[2]``), the worst hold +0.12 ns,
and ``sym_ready`` held by 0.130 ns from ``sym_valid`` and 0.143 ns from
``sym_sof`` at the fast corner (sessions on the trial's extraction).

Sign-off
========

Partition, runs 29 and 30
-------------------------

Run 29's sign-off (``signoff run signoff/aradec_core.toml -D
core=build/aradec_core_29 -j 6 --record``) passed every group that it
finished but electrical: setup and hold in every mode and corner, clocks,
LVS, bench, gatesim, mutants, power and static drop, and parasitics, whose
``tool:`` row had stood since run 23 (``spare_98_low`` now reads whole).
One pin stayed over its capacitance limit (``u_app/_182_/Y``, slow corner,
every mode). Its DRC was stopped when run 30 was ready, so the run wrote no
report.

Run 30's first sign-off run passed setup, hold, electrical and parasitics
and failed only on the three rows of ``signoff/pending`` under which
nothing failed any more (slack, electrical, parasitics); it was stopped,
the rows removed, and the full run started again with 8 jobs
(``--record``):

==============================  ==================  ==================
Sign-off item                   run 28              run 30
==============================  ==================  ==================
setup, slow (func and bist)     -0.076 ns, 6 ends   +0.044 ns
setup TNS                       -0.225 ns           0
hold (every mode and corner)    pass                +0.049 ns (fast)
capacitance, slow               305.9 fF, 1 pin     pass (53.1 of 64 fF
                                                    at an SRAM pin)
parasitics                      ``spare_98_low``    every net whole
clocks                          pass                pass
DRC (main, density, extra)      clean, 6,433 s      clean, 5,761 s
LVS                             11 of 11            11 of 11
power, static drop (VSS)        74.5 mW, 0.022%     74.6 mW, 0.022%
bench / gatesim                 15 / 24 pass        15 / 24 pass
mutants (all, control)          29/30, 19/20        29/30, 19/20
verdict                         FAIL                SIGNOFF PASS
==============================  ==================  ==================

The worst setup path is still a variable unit's zero flag into a lane
input (``g_slot[7].u_var/zero_stored`` into
``g_lane[0].u_lane/lane_input[2]``), now with the lane inputs' delayed
clock; the route of run 30 took 0.06 ns from run 29's +0.10 ns. The partition
is signed off: 29 groups pass, and frozen, rebuilt, levels, faults and
record have nothing to judge at this level.

Top, run 29
-----------

Every group but DRC (``signoff run signoff/aradec_top.toml -D
top=build/aradec_top_29 -D core=build/aradec_core_30 -D
views=build/aradec_core_30_views -D core_signoff=build/signoff/aradec_core_30
-j 5 --only ... --record``); the levels, LVS, power and static-drop groups,
which read the partition's own run, ran again once that run had ended (run
29L):

==============================  ====================  ====================
Sign-off item                   run 27                run 29
==============================  ====================  ====================
setup, slow (func and bist)     -0.217 ns, 2 ends     +0.107 ns
shift hold, fast                -0.108 ns, 10 ends    +0.113 ns (``scan_en``
                                                      into ``u_run_sync``)
capture hold, fast              pass                  +0.082 ns (``sym_sof``
                                                      into ``sym_ready``)
functional hold                 pass                  +0.117 ns (fast)
clocks                          pass                  pass (port skew 0.238
                                                      ns decode, 0.758 ns
                                                      test in shift)
electrical, antenna, routing    pass                  pass
crossings, structure, macros    pass                  pass
bench / gatesim / mutants       17 / 24 / 29+20       17 / 24 / 29+20
levels (29L)                    wait for partition    pass (run 30 PASS)
LVS (29L)                       10 of 11              10 of 10
power, static drop (29L)        309.7 mW, VSS 0.937%  310.1 mW, VSS 0.937%
                                (27p)                 VDD 0.821%
==============================  ====================  ====================

Setup passes by 0.107 ns, now at ``sym_data[2]`` into
``u_loader/pin_data[2]``; ``sym_ready`` passes in every mode and corner.
The shift-hold miss at ``scan_en`` is closed by the test-mode session that
now sees it.

The top's sign-off configurations now name the partition's sign-off report
(``core_signoff``), so that levels, LVS and power read the run that judged
the GDS that the top merges.

Late change on run 29
---------------------

``make eco-metal`` on run 29 mapped the patched counter onto free spare
cells (48 NAND2, 48 NOR2, 48 inverters and 24 multiplexers free), routed
55 nets again, and its own timing session read the touched paths at 9.204
ns of setup (slow) and 0.224 ns of hold (fast). ``make check-eco-xor``
found no difference on 256 layers against run 29's GDS, and the moved-cell
case failed as it must. Its sign-off:

every group but DRC, as the top's (``signoff run
signoff/aradec_top_eco.toml -D top=build/aradec_top_29 ... --only ...
--record``, and levels, LVS, power and static drop again as run 29L):
every group run passes; levels, LVS (10 of 10), power (310.1 mW) and
static drop (VSS 0.937%) pass with run 30; the frozen database comparison found no change to the base
layers, placement, pins or outline (11 of 11 items), equivalence between
the patched RTL and the changed netlist holds (6 of 6), and setup and hold
equal the top's (+0.107 and +0.082 ns).

Hand-off
========

``make handoff`` (as ``handoff-core`` and ``handoff-top``, into one folder)
on run 30 and the late change on run 29 read every view back: 17 sessions
for each level, each manifest with 21 read-back verdicts (15 views of the
partition, 17 of the top). The partition's SPEF, which stopped 12 sessions
on ``spare_98_low`` in run 28, is read whole. The timing sessions agree
with sign-off: setup +0.044 ns (partition, func, slow) and +0.107 ns (top,
with the late change as without it), hold +0.082 ns at the top (capture,
fast). ``make handoff-fault`` damaged the top's SPEF, LEF
and GDS in turn, and each read-back failed on its view. The top's views
come from the late change's database by default now
(``HANDOFF_TOP_VARIANT``); those of the top before the change also read
back (17 sessions).

Own checks
==========

On runs 30 and 29 (the late change's netlist for the top's simulations):

==================================  ==============================================
Check                               Result
==================================  ==============================================
decap share                         4.48% (partition), 4.39% (top); fault fails
spare groups                        131 (partition), 24 (top); fault fails
outline and clock tree              limits met at slow and fast at both levels;
                                    fault fails
TopMetal2 spacing                   pass at both levels; fault fails
flat timing                         2 of 8 sessions fail (below); fault fails
scan shift                          4 chains, 11,596 flops (partition); 20 chains,
                                    46,785 flops (top); cut chains fail
four-state reset, netlists          27 control outputs known; fault fails
BIST from the TAP, netlists         pass, 10,332 cycles; memories that never
                                    write fail
==================================  ==============================================

Flat timing passes shift and capture at both corners and the functional
and BIST modes at the fast corner; every hold check passes (worst +0.045
ns, fast). At the slow corner the functional and BIST modes miss recovery
at the variable units' reset pins in ``u_core0`` by 0.065 ns: the reset
leaves the top's synchronizer (``u_dec_rst_sync``, clock at 8.18 ns),
reaches ``u_core0``'s ``rst_n`` pin at 12.18 ns through the top's reset
fan-out, and the registers' ``RESET_B`` at 14.33 ns through the
partition's own buffers, the last two of them ``sg13g2_buf_1`` (0.46 and
0.74 ns, 0.75 ns of slew at the pin), against a required 14.27 ns. Neither
level's sign-off reads this path whole: the partition's times ``rst_n``
from its input budget (+0.89 ns at the same pins in run 28), and the
top's times the partition's pin by its timing view. Flat timing of runs 28
and 27 passed recovery at the same pins by 0.05 ns, with the reset at the
registers 0.10 ns earlier (14.23 ns); the cause of the later arrival was
not traced in this pass.

Commands and tools
==================

* ``tool:`` rows. The partition's parasitics row is closed by a change of
  the layout, not of the command: with the spare flop of group 98 on a tie
  of its own, both OpenRCX extractions (sign-off's and the hand-off's) read
  every loaded net whole (runs 29 and 30). The top's DRC row was not tried
  again: the command is the same version (1.6d) as the tries at two, four
  and one job recorded in its row, this machine's memory is unchanged, and
  the own stand-in's main decks alone took 4.1 h on run 21, longer than the
  session had beside the sign-off runs.
* The ECO's extraction reports partly annotated drivers now
  (``report_parasitic_annotation``): run 28's ``spare_98_low`` read 1, runs
  29 and 30 read 0.

Left
====

* Flat timing fails in the functional and BIST modes at the slow corner on
  recovery at the partitions' reset (-0.065 ns), a miss that neither
  level's sign-off shows: the partition's own run times ``rst_n`` against
  its input budget, and the top's against the partition's timing view.
  The path runs from the top's reset synchronizer through 4.0 ns of the
  top's reset fan-out and 2.15 ns inside the partition, whose last two
  stages are ``sg13g2_buf_1`` (0.46 and 0.74 ns). Not fixed in this pass.
* The top's DRC (``tool:`` row) and release 1.0.
* The bypass's hold target (0.24 ns) was set from this top's trials, on one
  path; the setup repair's later sizing is what it covers.
