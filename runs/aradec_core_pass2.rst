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

Left
====

The next pass runs the partition again with the second setup repair at both
stages, then the ECO stage, views and sign-off. The partition's TopMetal1
density with 6 um straps and its Activ density on the larger outline were
not measured, since the run has no GDS.
