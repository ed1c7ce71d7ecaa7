=====================================================
Release 1.1: clock margin and trim, runs 45, 46, 46L
=====================================================

Release 1.1's first layout (record "SRAM input diodes, runs 42, 43 and
43L, and release 1.1") missed setup at both levels and, at the top, the
strict antenna reading: partition run 42 by 0.038 ns into
``g_lane[9].u_lane/lane_input[3]``, top run 43 and late change 43L by
0.049 ns from the port ``out_ready`` into the merger's entry clock gate
``u_merger/gen_entry[2].u_entry_gate``, and two hold cells of the top's
ECO stage on partition outputs read 709 and 706 against 200 (release run
at commit ``10b3447``). This record gives the new layout: partition run
45, top run 46 on its final views, and late change 46L.

Partition: a seventh ECO round
==============================

Run 45 is the partition's clean rebuild (8 threads) through the six ECO
rounds of run 42, with the flow of commit ``c785a45``. Its sixth round
read +0.08 ns on the extracted wires of the fifth and -0.04 ns after its
route, as run 42's did: the round routes every net again along the kept
global routes, and the detailed route does not repeat the last one's
wires.

A route of only the touched nets was tried first, on the sixth round's
repaired database (``flow/eco/route_touched.tcl``). The router stopped at
once with ``DRT-1010`` (a slanted segment) on 21 nets: it misreads a kept
turn whose next point carries a wire extension, and joins the segment's
start to that point. The router's own wires have such turns at off-grid
SRAM pins, 527 nets in all, found by decoding each wire. With those nets'
wires taken off as well, the route ran, but its first iteration counted
599,104 violations against the kept wires, at their vias (Metal2 spacing
and shorts in 0.2 um squares, and minimum area on Metal2 to Metal4 at via
pads), and its second 596,994. The partition therefore keeps the full
route, as run 13 had found.

The seventh round (``flow/aradec_core/eco_round7.tcl``) gives setup
margin from the clock instead, on the path that the third round's clock
delay already carries. Each register whose setup slack on the sixth
round's extracted wires is under 0.15 ns, whose outgoing paths keep 1 ns
and whose data hold keeps 0.2 ns at the fast corner gets a second
``sg13g2_dlygate4sd2_1`` in front of its clock pin. Seven lane input
registers qualified (``FLW-1063``, setup and hold in ns at the register's
data pin, before and after the cell):

=======================================  ================  ==============
Register                                 Setup             Hold
=======================================  ================  ==============
``g_lane[0].u_lane/lane_input[3]``       -0.004 to 0.243   0.441 to 0.323
``g_lane[1].u_lane/lane_input[3]``       0.007 to 0.255    0.402 to 0.284
``g_lane[2].u_lane/lane_input[3]``       0.011 to 0.259    0.403 to 0.286
``g_lane[9].u_lane/lane_input[3]``       -0.038 to 0.212   0.426 to 0.308
``g_lane[10].u_lane/lane_input[3]``      0.067 to 0.314    0.387 to 0.270
``g_lane[14].u_lane/lane_input[3]``      0.113 to 0.361    0.388 to 0.271
``g_lane[15].u_lane/lane_input[3]``      0.015 to 0.263    0.423 to 0.305
=======================================  ================  ==============

The round's repair then put 7 hold buffers in and found no setup
violation; 28 nets were routed again with the rest (17 minutes at 8
threads, no violation after the sixth iteration, no antenna violation).
The flow's reading after the route: setup +0.07 ns, hold +0.04 ns.

Top: trim by gate size, and its route
=====================================

On trial 44t (record "Partition-edge diodes in the top's ECO, trial
44t") the trim stage read setup -0.214 ns from ``out_ready`` into
``u_merger/gen_entry[0].u_entry_gate`` after the ECO's route, with no
buffer or delay cell on the path whose swap helped. The path ran through
``bypass_2`` (a buffer), a ``sg13g2_nor2_2`` (0.73 ns), two inverters, an
``sg13g2_a21oi_1`` and a ``sg13g2_nor3_1`` (1.13 ns) into the gate. The
trim (``flow/aradec_top/trim.tcl``, ``eco_trim.tcl``) now also swaps each
gate on a failing path within its family of drive strengths that the
flow may use, and judges every swap at the cell's output and at the
outputs that drive its inputs, since a larger gate slows its drivers'
other paths. Its last route keeps every wire but those of the swapped
cells' nets (``route_touched.tcl``), so that its figures hold. Repeated
on trial 44t's routed ECO database, the trim swapped the ``nor3_1`` for a
``sg13g2_nor3_2`` (least slack at the cell -0.214 to +0.228 ns, setup
+0.377 ns) and three more cells; its route kept every other wire (48
violations in the first iteration, none at the end) and read worst setup
-0.00 ns and hold +0.01 ns after it.

Every session of the top's flow that adds gates calls the diode step
(``flow/aradec_top/diodes.tcl``): the placement after detailed placement
and before global routing (the clock tree and the shift-mode hold repair
come between the two), the ECO's test-mode hold session, and the room
step of the ECO's repair and of the trim. The late change can add no
diode; the strict reading of its GDS is what would show a spare gate
joined to a partition net.

Results
=======

``make signoff`` at commit ``566953f`` (the flow of ``c785a45``) built
the partition's seventh round, the views, top run 46 (its flow and ECO
stage 1,684 s) and late change 46L (163 s), and passed every own check it
ran: the strict antenna reading of the partition's GDS (no marker, 1,145
s; its fault case, a copy without the SRAM input diodes, 86 markers on 18
gate shapes, ratios up to 223.3), of the top's GDS with the partitions'
content merged (no marker, 1,705 s) and of the late change's (no marker,
1,664 s); the base-layer XOR of the late change (256 layers, no
difference) and its fault case; decap, spares, outline and clock figures,
TopMetal2 spacing, each with its fault case; the model's files, the
proofs and the reset-domain listing; the netlist simulations (scan, reset
and BIST, 2,132 s) and the hand-off views with their fault case. The
partition's sign-off there failed ``record`` alone: the bench's steady
window, which the power figures use, began at 168,370 ns against the
recorded 159,517 ns, since the exact-latency frames of commit ``76f6312``
lengthen the workload run. The top's and the late change's sign-offs,
which would fail ``levels`` on that verdict and ``record`` on the same
window, were stopped during their DRC, and with them the release's flat
timing, so the release run counts 26 of 31 targets.

The figures were renewed in runs of their own (``signoff run ...
--record``: the partition's ``bench`` group, and the top's and the late
change's bench, size, placement, routing, parasitics, corners, slack,
exceptions and power groups), which moved the top's recorded setup from
+0.055 to +0.201 ns and its hold from +0.111 to +0.045 ns, and the three
``signoff run --release`` were run again on the same databases, the
partition first. Flat timing ran by hand on copies of the release run's
sign-off folders, which hold the same parasitics, and the BIST, reset and
scan simulations once more on the late change's netlist.

==========================  ==============================================
Check                       Result
==========================  ==============================================
Partition sign-off          SIGNOFF PASS (30 groups pass; frozen, rebuilt,
                            levels and faults not applicable)
Partition setup / hold      +0.074 ns (func and bist, slow) / +0.044 ns
                            (shift, fast)
Partition DRC / LVS         clean (590 rules and density, 1,358 s at 8
                            jobs) / 11 of 11
Partition power, drop       98.10 mW; 0.025% (VSS), 0.021% (VDD)
Top sign-off                SIGNOFF PASS (31 groups; frozen, rebuilt and
                            faults not applicable); DRC 862 rules and
                            density, clean, 2,950 s at 7 jobs
Top setup / hold            +0.201 ns (``sym_data[4]`` into the loader,
                            slow) / +0.045 ns (``sym_data[0]``, fast)
Late change sign-off        SIGNOFF PASS (32 groups: frozen database 11
                            of 11, equivalence 6 of 6, DRC clean, 2,975 s
                            at 6 jobs)
Flat timing                 8 of 8 sessions: setup +0.068 ns (the
                            partition's own path into
                            ``g_lane[0].u_lane/lane_input[2]``), recovery
                            +1.134 ns, hold +0.044 ns; the fault case fails
BIST, reset and scan on     pass before and after the late change: 10,332
the final netlists          cycles with the planted fault reported alone,
                            27 control outputs known, 20 chains of 46,789
                            flops
==========================  ==============================================

The out_ready path that missed in runs 43 and 43L is not among the top's
worst: in run 46's ECO the trim found one setup miss (-0.179 ns into
``u_loader/sym_ready``), one setup endpoint and three scan-capture hold
endpoints within its 0.03 ns margin, and swapped five buffers and delay
cells (no gate of a family), after which no endpoint was left short of
the margin; its route kept every wire but those of the swapped cells' 10
nets (20 nets without wire in all, no violation left), and the flow's
reading after it was setup +0.09 ns and hold +0.09 ns. The ECO's diode
step added 55 diodes in the test-mode hold session and none in the
repair and the trim; the placement added 272 after detailed placement and
37 before global routing.
