======================
Partition ECO, run 13
======================

Run 11 left the partition 0.769 ns short of setup in the functional and
BIST modes, 0.188 ns short of hold on scan data pins, with 13 pins over
slew, 13 over capacitance and one port register 0.55 ns early. The flow's
repair had met both setup and hold at global routing, with placement and
global-route estimates. Run 13 repairs the routed database instead, as a
flow variant of its own (``eco``) that starts from run 11's final database
and ends in a new final database and GDS (``make eco-core``).

Method
======

The repair session (``flow/eco/repair.tcl``) extracts the routed wires with
the kit's OpenRCX rules and reads the result at each corner with the wire
capacitance scaled as sign-off scales it, by 1.12 at the slow corner and
0.88 at the fast one. Read so, the routed database gave sign-off's figures
to the picosecond::

    worst slack max -0.77
    worst slack min -0.19
    tns max -15.88

Without the scaling the same session read -0.13 ns, which is why the
flow's own repair, on nominal wire capacitance, missed. The session then
takes out the filler cells (decap cells stay), adds a delay cell
(``sg13g2_dlygate4sd1_1``) ahead of the early port register's clock pin
(``flow/aradec_core/eco_edits.tcl``, 3.068 to 3.272 ns), and runs
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` at
both corners. Only new and resized cells are legalized, with the macro
halos blocked.

The following table lists what the repair did.

=========================  ============================================
Step                       Result
=========================  ============================================
repair_design              57 buffers in 60 nets, 8 cells resized
repair_timing -setup       16 cells resized, 7 pin swaps, -0.769 to +0.048 ns
repair_timing -hold        388 delay cells, -0.188 to +0.050 ns
Legalization               469 cells moved, 66 um at most
=========================  ============================================

Routing
=======

Two incremental routes failed. Kept in place, the router's own wires to
the off-grid SRAM and port pins stopped detailed routing with slanted
segments (``DRT-1010``, 12 nets, for example ``bist_data[32]`` at the pin
edge of E1), and with those nets routed again as well, the first
iteration began with 553,309 violations against the kept wires. The
routing session (``flow/eco/route.tcl``) therefore takes out every signal
wire and routes the partition again: 18,829 violations in the first
iteration, none after the eighth (37 minutes on 10 threads), then 93 nets
repaired for antennas and 2 more in a second round.

Density fill
============

The fill of run 11 left Metal1 to Metal5 under the kit's 35% global
density and 44 windows of 800 um under 25%. The project's own fill rules
(``flow/lib/fill.json``) use shapes of 1 to 5 um down to the kit's fill
spacings and leave TopMetal1 and TopMetal2, which the top routes over the
partition, without fill. A step after the fill (``flow/eco/fill_clear.tcl``)
removes fill within the layer's spacing of a port or of the outline, since
the fill tool does not see the partition's own pin shapes and put a fill
0.07 um from the unrouted ``test_mode`` port (MxFil.c); in run 13 it took
out 2,361 shapes. On a copy of run 11's routed database, the kit's density
deck read the following figures with these rules (global density, and the
lowest 800 um window from a measurement of the same windows). In run
13's sign-off the density deck found Metal1 to Metal5 clean, but TopMetal1
and TopMetal2 under their 25% global density (TM1.c, TM2.c): the fill that
run 11 used had put shapes on both, and the partition needs them, in its
abstract too, before the top can route over it.

=========  =============  ============  =============  ============
Layer      Run 11 global  Rules global  Run 11 window  Rules window
=========  =============  ============  =============  ============
Metal1     32.39%         44.39%        30.10%         43.63%
Metal2     20.11%         40.46%        12.69%         34.69%
Metal3     25.08%         42.17%        17.93%         34.78%
Metal4     27.19%         39.67%        20.77%         33.01%
Metal5     27.27%         46.56%        19.35%         35.61%
=========  =============  ============  =============  ============

Result
======

The flow's own extraction of the rerouted partition, read the same way,
gave the following figures against run 11's sign-off. Sign-off of run 13
agreed: setup -0.319 ns at 47 endpoints, hold -0.015 ns at one scan data
pin at the fast corner, 7 pins over slew and 8 over capacitance, LVS clean
(11 of 11 items).

=====================  ======================  ======================
Figure                 Run 11 (sign-off)       Run 13 (flow, routed)
=====================  ======================  ======================
Setup WNS / TNS        -0.769 / -15.87 ns      -0.32 / -5.86 ns
Hold WNS               -0.188 ns               -0.01 ns
Pins over slew         13 (2.588 ns worst)     7 (1.72 ns at L's A_BIST_DIN[16])
Pins over capacitance  13 (79.9 fF worst)      8 (fanout buffers, 0.38 pF)
=====================  ======================  ======================

The repair judged the nets that it created with no wire at all
(``EST-0027``: no estimated parasitics), so new buffers and delay cells
that routing then joined to their loads with long wires came out
undersized, and the full route changed every other net a little. A second
round on run 13 would start from extracted wires for every net; the flow's
repair before routing should instead see the slow corner's 12% more wire
capacitance, so that the first route meets timing.

Sign-off's routing check of run 13 failed where run 11's passed: 15,764
Metal2, 2,658 Metal3 and 1,055 Metal4 minimum-area faults and 4 Metal2
spacing faults, with the note that no wire had a patch. The routing session
had extracted parasitics before writing its database, and the extraction
drops the router's patch wires. The session now writes the database first;
run 13's routing stage has to run again for a clean partition. The
port-register skew of run 11 is gone (clocks pass).

Run 15
======

Run 15 repeats the ECO stage from commit ``1d5cb56``, with the routing
session writing its database ahead of the extraction, so that the router's
patch wires are kept. Its repair and first route are run 13's again, to the
same figures (setup -0.32 ns, TNS -5.86 ns, hold -0.01 ns from the flow's
extraction). A second round was tried in the same run and discarded. It
repaired the first route from its extracted wires (74 setup endpoints, 79
hold endpoints, 28 buffers, to +0.13 ns and +0.05 ns) and routed the
partition again, which came out worse, because the repair again judged the
241 nets that it touched without wire, and the full route changed every
other net.

======================  ==================  ==================
Flow extraction         One round (run 15)  Second round
======================  ==================  ==================
Setup WNS / TNS         -0.32 / -5.86 ns    -0.78 / -9.26 ns
Hold WNS                -0.01 ns            +0.03 ns
Pins over slew          7                   15
Pins over capacitance   8                   5
======================  ==================  ==================

The partition keeps the single round. A repair that holds its gains needs
either the flow's own repair to see the slow corner's 12% more wire
capacitance before the first route, or an ECO route that keeps the global
routing of the nets it does not touch, so that their parasitics stay as
the repair read them.

A full ``signoff run`` of run 15 (with ``--record``, 2 hours 15 minutes at
5 jobs beside other runs) found the routing clean, with the patch wires in
place, and the kit's decks clean but for the TopMetal1 and TopMetal2
global densities (TM1.c, TM2.c). Setup (-0.319 ns), hold (-0.015 ns), slew
and capacitance are as in run 13; LVS, clocks, static drop, gate-level
runs (24 of 24) and mutants pass.
