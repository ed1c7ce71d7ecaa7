=========================================
Closure pass, runs 27 and 28
=========================================

Run 28 is the partition's second ECO round on run 26's final database
(scripts of commit e73b5ae, 8 threads). Run 27 is, for the partition, a
second round that was tried first and is not kept (commit d5e13ec, 6
threads), and for the top, the top built again from synthesis with a
wider merger stretch (flow at commit e3ffcf2 on run 26's views, 8 threads)
whose ECO stage ran four times on run 26's views while the partition's
round went on, and then on run 28's views for the record. Each figure
names the run and the tool that gave it.

Partition
=========

A second ECO round
------------------

Run 26 left setup at -0.250 ns, hold at -0.024 ns at two endpoints and
one clock pin over the slew limit, and its repair had read +0.10 ns on the
extracted wires before its route. The ECO now runs two rounds, the second
from the first round's final database (Makefile, variants ``eco1`` and
``eco``); the first round is run 26's ECO, whose results run 28 took over
as they were (hard links), and the second reads them.

Run 27: output hold window, not kept
------------------------------------

The partition's timing views give each output one arc, its latest
clock-to-output time (``write_timing_model``). In run 26 the earliest
arrival at ``dq_data[8]`` was 1.93 ns at the fast corner against a latest
of 2.59 ns, and flat timing of top run 25 missed hold by up to 0.19 ns at
the merger's ``in_beat`` registers, where the top's own timing, on the
arc, passed them by about 0.5 ns. Run 27's second round therefore gave
each of the 30 outputs a minimum output delay that held its earliest
arrival within 0.10 ns of its latest (plus the repair's 0.05 ns hold
margin), and routed the spare tie net ``spare_98_low`` again (below).

========================================  ==============
Run 27, second round                      Figure
========================================  ==============
setup before repair (extracted, slow)     -0.25 ns
repair's figures                          +0.09 / +0.05 ns
hold buffers inserted                     161
nets routed again                         340
router passes, antenna nets repaired      5, 7
setup after route (extracted, slow)       -0.39 ns, TNS -4.33 ns
output dq_data[8], setup after route      -0.20 ns
hold after route                          +0.04 ns
========================================  ==============

Hold repair put the padding on the outputs' shared last stages, so the
latest arrival moved too and ``dq_data[8]`` missed its output budget, and
the route of 340 nets took 0.48 ns from the repair's setup figure at the
lanes' ``lane_input[3]`` registers. Run 27 was not judged by sign-off; the
window is not part of the flow, and the early data is given to the top
instead (section "Partition outputs' earliest times").

Run 28: clock-pin slew and a tie net
------------------------------------

Run 28's second round makes two edits before the repair
(``flow/aradec_core/eco_round2.tcl``):

* Clock-pin slew. Run 26's pin at 153.6 ps (typical) was the far end of a
  leaf of the APP array's group 63: one buffer driving seven registers
  spread over 300 um on 170 fF of wire. The session loads the slow and
  fast corners, and the slow one, with sign-off's 12% more wire
  capacitance, read 190.2 ps on that pin, 24% above the typical. Every
  register clock pin over 165 ps at the slow corner (about 133 ps typical)
  gets a buffer of its own at its register: five pins on three leaves
  (groups 39, 43 and 63), each then at 27 to 29 ps before its wire.
* ``spare_98_low``. OpenRCX writes the spare flop's SCD pin of this tie
  net as an island in runs 23 and 26, where the database wire joins it to
  the D pin by a Metal2 segment. The net is routed again, and the repair
  script now routes any net that a level's edits name.

========================================  ==============
Run 28, second round                      Figure
========================================  ==============
setup before repair (extracted, slow)     -0.25 ns
repair's figures                          +0.09 / +0.05 ns
hold buffers inserted                     34
nets routed again                         98
antenna nets repaired                     5
setup after route (extracted, slow)       -0.08 ns, TNS -0.23 ns
hold after route                          +0.04 ns
========================================  ==============

In runs 26, 27 and 28 the route took back 0.35, 0.48 and 0.17 ns from the
repair's setup figure, while the round routed 517, 340 and 98 nets again
(run 23, which routed every net again, lost 0.49 ns). The repair judges
the nets that it touches on placement estimates, which read shorter than
their routes, so the fewer nets a round touches, the less it loses.

Top
===

Merger stretch
--------------

In run 25 the merger's 500 um stretch of the centre channel held its
cells at about 0.9 of the rows after the tree, and the ECO's test-mode hold
session found no site there for 32 of its 74 cells; sized by area (981 um,
run 25a) it had overflowed global routing by 407. Run 27 gives it 650 um
(``flow/aradec_top/regions.tcl``), on run 26's views, from synthesis:

=================================  ==============  ==============
Top flow (8 threads)               run 25          run 27
=================================  ==============  ==============
merger stretch                     500 um          650 um
global route overflow              0               0
global route wire                  839,368 um      840,405 um
detailed route violations          0               0
=================================  ==============  ==============

The flow from synthesis to the filled database took 23 minutes.

Partition outputs' earliest times
---------------------------------

The views step now writes, beside each corner's Liberty, each output's
earliest and latest arrival from the clock port (``aradec_core_CORNER.windows``,
``flow/aradec_core/views.tcl``), and both of the top's ECO sessions take
the earliest as the minimum delay of that output's arc on all four
partition instances at each corner they load (``set_assigned_delay -min``,
``flow/aradec_top/windows.tcl``; 240 arcs). On run 26's windows the
fast-corner arc of ``dq_data[8]`` reads 1.93 ns early against 2.58 ns
late, and the slow one 4.43 against 6.11 ns. On trial 2's routed top the
annotation turned the merger's ``in_beat[8]`` hold from +0.28 ns to
-0.30 ns, and the worst hold from +0.11 to -0.52 ns (``in_beat[11]``,
slow), which flat timing had read as -0.19 ns: the annotated arc takes the
5% early derate on the whole of the partition's latency. Sign-off, which
reads the views alone, does not see these arcs; flat timing judges them.

Hold cells on setup paths
-------------------------

The tree step pads the input ports' short paths, and in run 25 two such
pads (0.46 and 0.56 ns) sat on ``out_ready``'s path into the merger's entry
clock gate, which missed setup by 0.54 ns. The ECO's edits
(``flow/aradec_top/eco_edits.tcl``) take a hold cell out of a path within
0.3 ns of failing setup where the hold slack at its output exceeds its
fast-corner delay by 0.25 ns, and route its input net again.

ECO trials
----------

The ECO stage ran four times on run 27's routed top with run 26's views
while the partition's round went on, each judged by the ECO route's own
extraction (slow corner for setup, view arcs for hold):

=====  ========  =====================================  ===========  ===========  =========
Trial  Commit    Change                                 Test-mode    Setup        Hold
                                                        hold cells   after route  after route
=====  ========  =====================================  ===========  ===========  =========
1      d5e13ec   test-mode session on                   78           -0.21 ns     +0.11 ns
2      78bd746   hold cells out of failing paths (1)    78           -0.17 ns     +0.11 ns
3      00535ce   partitions' earliest times             143          -0.35 ns     +0.13 ns
4      03a1d14   paths within 0.3 ns count (2 out)      143          -0.21 ns     +0.13 ns
=====  ========  =====================================  ===========  ===========  =========

Every trial placed all of its test-mode cells and ended with no antenna
net after one repair round. In trial 3 the worst path was again
``out_ready`` into the merger's entry clock gate (-0.35 ns), through a
0.66 ns hold cell at the port whose hold slack was 0.54 ns, which the edit
did not take out because the path still passed at the repair; trial 4
counts paths within 0.3 ns and took it out. What is left in trial 4 is one
endpoint, ``u_loader/sym_ready`` (-0.18 to -0.21 ns in trials 2 to 4), fed
from ``sym_valid`` through three hold cells. At the slow corner the
loader's registers are clocked 0.75 ns before the mean that the input
budget counts from, and at the fast corner 0.35 ns after it, because the
reference register's branch runs through long chains of delay buffers,
which scale with the corner, and the loader's through wire, which scales
less. The window is too narrow for both: taking the hold cells out leaves
0.04 ns of functional hold and less than the 0.2 ns that scan capture
needs at the loader. The cause is the tree's balance across corners, which
this pass did not change.

Sign-off
========

Partition, run 28
-----------------

A full run of every group (``signoff run signoff/aradec_core.toml -D
core=build/aradec_core_28 -j 6 --record``):

==============================  ==================  ==================
Sign-off item                   run 26              run 28
==============================  ==================  ==================
setup, slow (func and bist)     -0.250 ns, 20 ends  -0.076 ns, 6 ends
setup TNS                       -1.78 ns            -0.225 ns
hold (every mode and corner)    -0.024 ns, 2 ends   pass
clock-pin slew, typical         153.6 ps, 1 pin     pass
capacitance, slow               pass                305.9 fF, 1 pin
parasitics                      spare_98_low        spare_98_low
LVS                             11 of 11            11 of 11
bench / gatesim                 15 / 24 pass        15 / 24 pass
==============================  ==================  ==================

The worst setup path is still a variable unit's zero-flag copy
(``g_slot[7].u_var/zero_stored``) through its logic and the crossbar into
a lane input (``g_lane[5].u_lane/lane_input[1]``). The capacitance miss is
one driver of the APP array (``u_app/_182_/Y``, 305.9 fF against 300 fF),
which passed in run 26 and which the round's repair judged on estimates.
Routed again, ``spare_98_low`` is still read apart by the command's
extraction, as in runs 23 and 26, so its ``tool:`` row stays, with the
command's own LVS (clean) standing in.

Top, run 27
-----------

Every group but DRC (``signoff run signoff/aradec_top.toml -D
top=build/aradec_top_27 -D core=build/aradec_core_28 -D
views=build/aradec_core_28_views -j 5 --only ... --record``), and the
crossings group again after the configuration's scan-chain ends were
renamed to run 27's (run 27c):

==============================  ====================  ====================
Sign-off item                   run 25                run 27
==============================  ====================  ====================
setup, slow (func and bist)     -0.537 ns, 4 ends     -0.217 ns, 2 ends
shift hold, fast                -0.149 ns, 19 ends    -0.108 ns, 10 ends
capture hold, fast              -0.081 ns, 2 ends     pass
functional hold                 pass                  pass
antenna                         1 net, ratio 390.69   pass
static drop, VSS                0.966%                0.937% (27p)
clocks                          pass                  pass
crossings                       pass (25r)            pass (27c)
bench / gatesim / mutants       17 / 24 / 29+20       17 / 24 / 29+20
==============================  ====================  ====================

The setup miss is ``sym_valid`` into ``u_loader/sym_ready`` (section "ECO
trials"). The shift-hold miss moved from the BIST controller's
``fail_seen`` registers to ``scan_en`` into the first stage of the run
synchronizer (``u_run_sync/u_run_sync/stage1``), which the ECO's test-mode
session, at its 0.15 ns margin, read as passing. Its cause was not traced
in this pass. The clock figures: port skew 0.239 ns (decode clock, limit
0.5 ns), 0.753 ns (test clock in shift, limit 1.5 ns), clock-pin slew 68 ps.

The top's first run read the power and static drop while the partition's
run was still going, so they counted the top's own cells alone (11.6 mW).
Run 27p is the power and ir groups again once the partition's run had
ended: 309.7 mW on the workload with the four partitions, static drop
0.937% on VSS at ``delaybuf_115_dec_clk`` (3811.44, 1579.65 um, the
merger's end of the channel) and 0.820% on VDD, against 0.96% (run 25:
0.966% on VSS). Its power figure replaced the first in
``runs/signoff.csv``, for the top and the late change alike.

The late change on run 27 (``make eco-metal``, commit 79c3048) was judged
by its own configuration in the same way: 25 groups pass, and slack, LVS
and levels are open as run 27's. The base-layer XOR finds no difference
on 256 layers, and the moved-cell case fails.

Own checks
==========

On runs 28 and 27 (the late change's netlist for the top's simulations):

==================================  ==============================================
Check                               Result
==================================  ==============================================
decap share                         4.48% (partition), 4.39% (top); fault fails
spare groups                        131 (partition), 24 (top); fault fails
outline and clock tree              1.500:1, 51.4% of the rows; limits met at slow
                                    and fast at both levels; fault fails
TopMetal2 spacing                   pass at both levels; fault fails
flat timing                         3 of 8 sessions fail (below); fault fails
scan shift                          4 chains, 11,596 flops (partition); 20 chains,
                                    46,785 flops (top); cut chains fail
four-state reset, netlists          27 control outputs known; fault fails
BIST from the TAP, netlists         pass, 10,332 cycles; memories that never
                                    write fail
==================================  ==============================================

Flat timing reads the top's own two misses (setup -0.217 ns at
``sym_ready`` in func and bist at the slow corner, shift hold -0.109 ns at
``scan_en`` at the fast corner) and no other: its worst functional hold
is +0.032 ns (fast) and +0.179 ns (slow). The partitions' outputs into the
merger's ``in_beat`` registers, which missed hold by up to 0.188 ns in
flat timing alone in runs 25 and 26, pass, since the top's ECO now takes
the partitions' earliest output times.

Commands and tools
==================

* ``tool:`` rows. The partition's parasitics row was tried again by
  routing the net again in run 28: the command's extraction reads it apart
  as before. The top's DRC row was not tried again: the command is the
  same version (1.6d) as the tries at two, four and one job recorded in
  its row, and this machine's memory is unchanged.
* The partition's views are written one corner a session and from an SDC
  without a driving cell on the clock port, as they have been since run
  17b; each corner's fast, typical and slow clock-to-output differ (for
  ``dq_fail``, 2.06, 3.01 and 4.77 ns at the smallest load in run 26's
  views).

Left
====

* Partition setup, -0.076 ns at 6 endpoints: a third ECO round on run 28,
  touching as few nets as the second, is the next step; the capacitance
  pin (305.9 fF) goes into the same round.
* Top setup at ``sym_ready``: the window between setup at the slow corner
  and hold at the fast one lies in the tree's balance of the loader's
  branch against the reference across corners.
* Top shift hold at ``scan_en`` into ``u_run_sync``'s first stage: the ECO's
  test-mode session read it as passing at its margin; not traced.
* Hand-off views: ``make handoff`` on run 28 fails. The LEF, the three
  Liberty views, the netlist and the GDS read back, and the 12 timing
  sessions stop on the SPEF, in which ``spare_98_low`` is partly annotated,
  as in sign-off's extraction; the top's views wait on the partition's and
  were not built on run 27. The net's parasitics are the next thing to
  settle: both extractions are OpenRCX, and LVS of the same GDS is clean.
