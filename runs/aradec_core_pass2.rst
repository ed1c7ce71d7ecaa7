================================
Partition second pass, run 17
================================

Run 17 is the partition built again from synthesis at commit 15f9d30 with
the outline frozen at the RTL freeze (2245.44 x 1496.88 um), placement and
global-route estimates whose wire capacitance is scaled per corner as
sign-off scales it (``flow/aradec_core/rc.tcl``: 1.12 at the slow corner,
0.88 at the fast one), repair margins of 0.2 ns for setup and 0.05 ns for
hold, and TopMetal1 straps of 6 um in place of 4 um. It was made on 8
threads and reached a routed, extracted database. Its ECO stage repaired
that database, but the ECO's detailed route was killed by the kernel for
memory while the top's DRC deck ran beside it, so the run has no final GDS
and no sign-off.

Results
=======

The placed cells fill 41.7% of the rows beside the SRAMs and their halos
(1,092,635 of 2,621,621 um2), within the floorplan check's 41.5% and 3
points. Global routing had no overflow, with Metal2 at 54.4% of its
capacity. Detailed routing took 61 minutes to no violation, with one round
of antenna repair.

The following table compares the stages with run 11, which was built the
same way on the old outline. Slack is at the slow corner for setup and the
worst corner for hold, with placement estimates after the tree, global-route
estimates at global route and OpenRCX extraction scaled per corner once
routed.

=============================  ==================  ==================
Stage                          Run 11              Run 17
=============================  ==================  ==================
Tree, before repair            -0.87 / -0.95 ns    -1.35 / -0.89 ns
Tree, after setup repair       \-                  +0.21 ns
Tree, after hold repair        -0.03 / +0.03 ns    -1.00 / +0.05 ns
Hold buffers after the tree    2,001               2,442
Global route, after repair     +0.077 / +0.03 ns   +0.20 / +0.05 ns
Hold buffers at global route   238                 955
Routed and extracted           -0.769 / -0.188 ns  -1.40 / -0.27 ns
Setup TNS, routed              -15.87 ns           -177.28 ns
=============================  ==================  ==================

Routed, 14 nets miss their slew limit (``RSZ-0034``). All but one are the
enables of the APP memory's write-group clock gates
(``u_app/g_group[60].u_gate``, 3.21 ns against 2.51 ns), whose nets carry
antenna diodes as well. The other is L's read enable (0.41 ns against
0.38 ns).

Cause
=====

The flow repairs setup first and hold after it, in one call. Setup met its
margin after the tree (+0.21 ns) and at global route (+0.20 ns), and each
time the hold buffers that followed took it back down, by 1.21 ns after
the tree. The worst path runs from ``u_sched/var_zero`` across the sixteen
variable slots to the lane inputs, the same path as in runs 11 to 15. On
run 17's tree database, a second setup repair after the hold repair
reached +0.18 ns with hold still at +0.05 ns at both corners. The clock
tree step now repairs setup once more after hold, and a global-route hook
(``flow/aradec_core/global_route.tcl``) does the same after the flow's own
repair there. Run again with both steps (run 17b, from run 17's
placement, at commit c01df42), the tree stage ended at -0.49 ns after
legalization, where run 17 ended at -1.00 ns. At global route the flow's
repair met its margin (+0.204 ns) and its 986 hold buffers left 327
endpoints short of setup again; the hook's second pass (22 buffers, 19
cells resized) and the incremental route that follows ended global routing
at -0.12 ns of setup and +0.01 ns of hold, with global-route estimates.

ECO stage
=========

The ECO session read the routed database as in the table above and
repaired it to +0.051 ns of setup (44 cells resized, 36 pin swaps, one
endpoint left) and +0.05 ns of hold (209 delay cells), judged with the new
cells' nets unrouted. Its full detailed route was killed for memory after
13 minutes (``Error 137``), so nothing after the repair was measured.

Run 17b
=======

Run 17b continued from run 17's placement at commit c01df42, with the
second setup repair after the tree and at global route, on 6 threads to
global route and 8 from detailed routing on. Detailed routing took 95
minutes to no violation, with three rounds of antenna repair. The ECO stage
then repaired the extracted database once, routed again and streamed the
GDS.

The following table adds run 17b to the stages of the table above. Routed
figures are from OpenRCX extraction, scaled per corner.

=============================  ==================  ==================
Stage                          Run 17              Run 17b
=============================  ==================  ==================
Tree, after hold repair        -1.00 / +0.05 ns    -0.49 / +0.05 ns
Global route, end of stage     +0.20 / +0.05 ns    -0.12 / +0.01 ns
Routed and extracted           -1.40 / -0.27 ns    -0.88 / -0.28 ns
Setup TNS, routed              -177.28 ns          -57.29 ns
ECO repair, unrouted new nets  +0.051 / +0.05 ns   +0.02 / +0.05 ns
ECO, routed and extracted      not reached         -0.30 / +0.02 ns
Setup TNS after the ECO        not reached         -10.27 ns
=============================  ==================  ==================

Setup again read worse once extracted than at global route (by 0.76 ns),
on the same path from ``u_sched/var_zero`` into the lane inputs. The ECO
session resized 29 cells, swapped 34 pin pairs, added 19 buffers for slew
and fanout and 219 hold buffers, and rerouted 571 nets; its full detailed
route took 31 minutes and three more antenna rounds. After it, two fanout
buffers of the ECO miss their capacitance limit (0.39 pF against 0.30 pF),
E1's ``A_DIN[13]`` its slew limit (0.65 ns against 0.60 ns) and three
write-group clock-gate enables theirs by 0.02 ns, in the ECO session's own
report. Sign-off's figures of run 17b are in the run table.

Sign-off ran every group on run 17b but the RTL and bench groups, the
mutants and the DRC deck. Setup missed by 0.297 ns at 84 endpoints and
hold was met (+0.017 ns at the fast corner); the ECO's pins above missed
their slew and capacitance limits; one port register sat 0.657 ns before
its clock's mean (limit 0.5 ns) and six clock pins of the APP memory's
write group 51 had 163 ps of slew at the typical corner (limit 150 ps),
where run 15 passed both. Placement, grid, routing, antennas, LVS, static
drop (0.024%), power (72.9 mW on the workload), equivalence and crossings
passed. The kit's density deck, run on the GDS by the kit's own runner,
read TopMetal1 at 29.91% (19.9% in run 15), Activ at 33.67% against its
35% minimum and TopMetal2 at 0%; Metal1 to Metal5 and GatPoly met theirs.
The rows fill 51.3% of their area.

Left
====

The Activ shortfall comes from the larger outline, whose rows hold more
fill cells, and those carry less Activ than the logic; decap cells in the
empty rows before detailed routing would raise it. Setup inside the
partition still misses by 0.30 ns after one ECO round,
on the path that every pass has left last. The global-route estimates read
0.76 ns better than extraction on it, which a setup margin of 0.2 ns does
not cover.
