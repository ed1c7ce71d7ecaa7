==================================================
Partition-edge diodes in the top's ECO, trial 44t
==================================================

The strict reading of the kit's antenna deck (record "SRAM input diodes,
runs 42, 43 and 43L, and release 1.1") marks two gates in the GDS of top
run 43 and of its late change 43L, with the partitions' metal and gates
merged in:

==========================  ===============  ======================  =====
Gate                        Net              Layer                   Ratio
==========================  ===============  ======================  =====
``u_dispatch/hold2005/A``   ``ld_ready[3]``  Metal4                  709
``u_dispatch/hold2015/A``   ``ld_ready[1]``  Metal4                  706
==========================  ===============  ======================  =====

The limit is 200. Both gates are hold cells of the top's ECO stage on
nets that a partition output drives. The placement puts a diode beside
every partition input and every gate that a partition drives
(``antennas.tcl``, after detailed placement and again before global
routing), but the ECO stage's hold repair adds its cells later, and the
router's antenna repair cannot see these nets break the rule, since the
partition's abstract carries no antenna figures.

Fix
===

The diode step is now a procedure (``flow/aradec_top/diodes.tcl``) that
the placement's hooks, the ECO's test-mode hold session
(``eco_test_hold.tcl``, after the reset repeaters) and the ECO repair's
room step (``eco_room.tcl``, ahead of the legalization, so that decap cells
beside the diodes make way too) all call. The ECO's legalization moves
only new cells, and the nets of new cells are routed again. A gate whose
diode was left on another net, when a new cell took the gate's place on
the partition's net, gets a second diode with a numbered name.

Trial 44t
=========

Trial 44t is the top on views of the partition's clock-tree stage (the
clean rebuild's base database, ``VIEWS_SOURCE=4_cts``), at 4 threads with
the ECO at 4, with the partition's GDS replaced by an empty cell, so the
strict reading sees the top's metal and gates only. The step added these
diodes (``FLW-0940``):

===================================  ======
Stage                                Diodes
===================================  ======
Placement, after detailed placement  272
Placement, before global routing     37
ECO, test-mode hold session          46
ECO repair                           0
ECO trim                             0
===================================  ======

The strict reading of the trial's final GDS found no marker (about one
minute at 3 threads). The same ECO stage run with the scripts of commit
``35e6cfe`` on the same base database (no diode step in the ECO) found no
marker either. The trial therefore shows that the step runs in every ECO
session and where it adds diodes, but not that it mends run 43's two
gates: without the partitions' content, and on another layout, no net of
the trial reached the limit in either case.

Not done
========

The full top has not been built again with the step, so top run 43 and
late change 43L keep their markers, and ``signoff/pending`` lists them.
The late change is metal-only and cannot add a diode; its cone (the
frame-error counter of the AHB slave) joins no spare gate to a
partition's net.
