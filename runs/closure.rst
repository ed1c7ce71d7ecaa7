=========================================
Closure pass, runs 22 to 24
=========================================

The closure pass takes the frozen design of partition run 17b and top run
21 through one more build of each level, with every fix aimed at the cause
that the sign-off reports of those runs name. Run 22 is the top on run
17b's views with the top's fixes, and its ECO a trial of the new top ECO
stage. Run 23 is the partition built again from synthesis with the fixes
below (commits 877b5ff to d7b4643 for its stages to the routed database,
and the ECO scripts of commit 5a5441e). Run 24 is the top on run 23's
views. Each was made on this machine at a pinned thread count (8 for the
partition, 4 for the top).

Partition
=========

Setup
-----

Every failing endpoint of run 17b (84, worst -0.297 ns) started at
``u_sched/var_zero``, one register of the scheduler's row pipeline that fed
the sixteen variable units across the partition. Its Q pin drove a 374 fF
net through a 16x buffer, and the first two stages of the path took 1.07 ns
before any arithmetic. Each variable unit now registers its own copy of the
three stage-1 flags from stage 0, on the row pipeline's ungated clock and
reset, so that the copy always equals the shared stage (record "RTL
freeze"). Before repair at the clock tree, run 23 read -0.61 ns against
run 17b's -1.35 ns.

The path itself stays the longest of the partition: from the flag copy
through the variable unit's subtract, saturate and select into the
crossbar and a lane's input register it has about 5 ns of logic. After the
tree and at global route it is still the worst path, now starting at a
flag copy (``g_slot[7].u_var/zero_stored`` at global route, -0.54 ns).

Estimates against extraction
----------------------------

Global route read run 17b's worst path 0.76 ns better than extraction. The
record "Partition wire estimates, run 17b" fits the layer and via values
of ``flow/aradec_core/rc.tcl`` to extraction, which brings the mean gap of
the 20 worst paths from 1.175 ns to 0.331 ns; the platform's vias were a
tenth of the kit's 20 ohm a cut. The setup margin is 0.3 ns for the
residual 0.26 ns. In run 23 the global-route estimate read -0.54 ns and
extraction of the routed database -0.76 ns (TNS -22.17 ns against
-57.29 ns in run 17b), a gap of 0.22 ns.

Hold buffers
------------

Run 17b's tree took 2,442 hold buffers and its global route 955 more. With
the fitted values the estimates see the vias' delay on the short paths as
extraction does, and run 23's tree took 74 hold buffers and its global
route one. The tree was not changed for hold, since the count fell at its
cause.

Clocks
------

One leaf of the APP array's write group 51 drove 210 fF of routed wire to
163 ps of clock-pin slew at the typical corner (limit 150 ps). The group's
112 registers spread over the partition, and the tree ended each of its
branches on a net of seven sinks. ``repair_clock_nets -max_wire_length
400`` after the tree splits clock wires over 400 um: on run 17b's tree it
took 256 buffers on 213 nets and left no clock pin over 150 ps in the slow
estimate; in run 23 it took 197 on 184.

The port register 0.657 ns ahead of the mean in run 17b,
``g_slot[5].u_var/held[13]``, is the first register of scan chain 2, which
makes it a port register through ``scan_in[2]``. The ECO edit that trimmed
one named register in run 11 now finds the port registers as sign-off
does (596 on run 17b's routed database, as sign-off counts) and puts a
delay cell ahead of every one more than 0.45 ns early whose launch has
room for it.

Electrical
----------

The ECO's new cells were judged without wire (``EST-0027``), so its fanout
buffers routed to 390 fF against 300 fF. The ECO now repairs slew,
capacitance and fanout once more on placement estimates after its timing
repair, with 20% margins.

Density
-------

Activ was 33.67% against 35% (AFil.g). Of the partition's filler cells
326,709 were ``sg13g2_fill_2``, whose Activ covers 29% of its area. The
platform's filler list leaves out ``sg13g2_fill_4`` and ``sg13g2_fill_8``
(34% and 37%), which its LEF and GDS hold. On run 17b's rows the wide
fillers would have given 36.07%, counted from the rows' gaps; run 23
places them.

TopMetal2 was 0% (TM2.c). The top's supply lines run 12 um wide on the
partition's 20 um strap pitch, so a lane of a line and the TM2.bR spacing
on either side is 22 um and no fill fits beside the lines. The fill goes
under them instead: a column of 10 um squares on each TopMetal1 strap,
which the top's line covers whole and merges (``flow/eco/fill_clear.tcl``).
On a copy of run 17b's ECO database this gave TopMetal2 38.28% in the
kit's density deck, and ``make check-tm2`` checks that at the top every
fill square lies wholly under a line. The kit's deck does not flag fill
that overlaps drawn metal, and a stricter deck may, which is a listed
weakness.

Run 23
------

Run 23 was built from synthesis to GDS on 8 threads. Its ECO ran with the
ECO scripts of commit 5a5441e, after a first ECO with a trim threshold of
0.35 ns was stopped (it delayed the zero-flag copies, which launch the
worst path). The following table compares its stages with run 17b. Slack is
at the slow corner for setup and the worst corner for hold, with placement
estimates after the tree, global-route estimates at global route and
OpenRCX extraction scaled per corner once routed.

=================================  ==================  ==================
Stage                              Run 17b             Run 23
=================================  ==================  ==================
Tree, before repair                -1.35 / -0.89 ns    -0.61 / -1.04 ns
Hold buffers after the tree        2,442               74
Global route, after repair         +0.20 / +0.05 ns    -0.54 / -0.03 ns
Hold buffers at global route       955                 1
Routed and extracted               -0.88 / -0.28 ns    -0.76 / -0.07 ns
Setup TNS, routed                  -57.29 ns           -22.17 ns
ECO repair, before its reroute     +0.02 / +0.05 ns    +0.10 / +0.05 ns
ECO, rerouted and extracted        \-                  -0.39 / -0.05 ns
Sign-off                           -0.297 / +0.017 ns  -0.393 / -0.045 ns
=================================  ==================  ==================

The ECO trimmed one port register (``e_word[38]``, 3.414 ns against a mean
of 4.121 ns), repaired 21 setup cells and 8 pin swaps, added 144 hold
buffers and, on the placement estimates of its new nets, 53 slew and
capacitance buffers. Its full reroute needed three rounds of antenna
repair (119, 6 and no diodes) and took setup from +0.10 ns on the
repaired database back to -0.39 ns, as run 17b's did. Detailed routing of
the base database took 126 minutes with its three rounds of antenna repair
(26, 5 and 1 diodes), on 8 threads beside the top's runs.

Sign-off (every group but bench, coverage, mutants, gatesim, rtl and drc,
which CI covers or was left for time): the clocks and electrical groups now
pass, and their pending rows are removed; structure, crossings,
equivalence, placement, macros, grid, routing, antenna, power (74.5 mW),
static drop (0.02%), LVS (11 of 11 items), corners, constraints,
exceptions and the die-area goal pass as well. Slack misses setup by 0.393 ns at 28 endpoints (TNS -5.06 ns),
all from a zero-flag copy into a lane input, and hold by 0.045 ns at 24
endpoints from the LLR loader into the APP array. Parasitics fails on one
net, ``spare_98_low``, the tie net of a spare group, which has a wire in
the database but partial parasitics; its cause is not yet traced.

The kit's density deck on run 23's GDS (deep mode, 14 minutes) passes
every rule: Activ 36.10%, GatPoly 23.77%, Metal1 45.01%, TopMetal1 29.91%
and TopMetal2 38.28%.

Top
===

Loader
------

Run 21 missed setup by 0.021 ns and hold by 0.131 ns at
``u_loader/sym_ready``, from ``sym_valid`` through nine levels. The three
outcomes of the ready decision now come from registers alone, and
``sym_valid`` and ``sym_sof`` select among them through two
``sg13g2_mux2_1`` cells. Run 22 had the outcomes as kept wires, which
synthesis tied off and merged into the selection again (nine levels,
setup -0.393 ns after its ECO), so run 24 has the cells. A skid stage, which
would register the bus and decide ready from registers only, was not used:
``sym_ready`` would then fall one cycle after a frame's last beat, and the
interface document (section 3) says it never falls inside a frame and is
low between frames while no core is free.

Scan enable
-----------

Run 21 missed shift hold by 0.107 ns at the fast corner from ``scan_en``
into ``u_mbist/idle_seen[3]`` SCE. The shift session after the tree now
repairs scan_en's paths to 0.5 ns more hold, since shift gives scan_en a
whole 50 ns test-clock cycle for setup.

Antenna
-------

Run 21's one antenna net (``u_merger/net1362``, ratio 249) did not come
back in run 22, whose router's repair left none; the pending row was
removed for that reason, and no diode ECO was written.

Top ECO
-------

The routed top had no repair on extracted wires. It now has an ECO stage
like the partition's (``make eco-top``): a session repairs hold in scan
capture and shift on the extracted wires, then the shared repair, reroute
and fill. On run 22 (a trial on run 17b's views) it took setup from
-0.514 ns (``out_ready`` into the merger's write pointer) to -0.393 ns (the
loader, unchanged in that run), functional hold from -0.151 ns
(``ld_ready`` into the dispatcher) to -0.016 ns and capture hold from
-0.172 ns to -0.082 ns. The full reroute after the repair moved shift hold
by up to 0.11 ns (eight endpoints at scan_en into the AHB counter,
-0.062 ns), so the ECO's hold margins are now 0.15 ns in the test modes and
0.1 ns in the functional repair.

Flat timing
-----------

``make check-flat-timing`` now counts port budgets from the top's own
registers, as sign-off does. On runs 17b and 21 its means equal sign-off's
clock arrivals (decode clock 7.641 ns against 7.645 ns, slow), and the
loader's hold misses shrink from -1.062 ns to what the top's sign-off
shows (-0.088 ns, slow). One miss shows in the flat run alone: the east
partitions' output queue into the merger's ``in_beat`` registers misses
hold by up to 0.053 ns at the fast corner, because the partition's timing
view has one clock-to-output arc for both setup and hold.
