==================================
Top, run 21: DRC stand-in in parts
==================================

The top's sign-off counts each partition instance as one cell, stays under
the 10,000 cells of a release and so runs the kit's extra deck flat over the
merged GDS of all four partitions, which does not fit in this machine's
48 GB. The project's stand-in judges the same GDS in two parts with the
kit's own runner in deep mode, and a part fails on any marker, a missing
table or report, an error line, a time-out or a memory limit. Both parts
were run on the merged GDS of run 21
(``build/aradec_top_21/results/ihp-sg13g2/aradec_top/base/6_final.gds``,
top cell ``aradec_top``, four placements of run 17b's partition). The top
fails the main part on its Activ density and on TopMetal2 shapes off the
5 nm grid, and passes the extra part.

Parts
=====

The two parts are listed in the following table.

==========================  ===========================  ==========================================
Target                      Layout                       Decks
==========================  ===========================  ==========================================
``check-drc-top-main``      merged GDS                   main tables (front end, back end,
                                                         forbidden layers, geometry, pins) and
                                                         the density deck
``check-drc-top-extra``     derived top, each partition  extra deck (``sg13g2_maximal.drc``), with
                            reduced to its boundary      the forbidden-layer and pin tables, which
                                                         the runner cannot leave out
==========================  ===========================  ==========================================

The derived top is written by ``drc_abstract.py``. It replaces the
partition cell by ``aradec_core_abstract``, which holds the outline
(prBoundary), every pin shape with the whole drawn wire under it, the pin
labels, and the TopMetal1 straps on which the top's TopVia2 arrays land.
The script then reads the file back and holds it against the source: the
placements, every pin box, label and strap shape, and the number of shapes
and texts of the top outside the partitions on every layer must be equal,
every pin must lie on drawn metal, and the abstract may hold nothing else.
On run 21 it kept the figures below, and the derived file is 13.6 MB
against 146.8 MB.

===========================================  =======================
Kept in ``aradec_core_abstract``             Run 21
===========================================  =======================
Placements                                   4 (two R0, two MX)
Pins: Metal1 / Metal4 / Metal5 / TopMetal1   282 / 69 / 44 / 112
Labels                                       75
TopMetal1 strap shapes                       224
Top layers unchanged                         34
===========================================  =======================

Runs
====

Both parts ran beside two place-and-route jobs, with one thread per job.
The main part was started as the command of its target (``drc_deep.py
--part main --mp 2``, time-out 8 h, memory limit 20 GB). The extra part ran
twice with ``TOP_GDS`` set to the run's GDS, first as ``make
check-drc-top-extra DRC_JOBS=1 DRC_HOURS=10`` and then, with the scripts in
their final form, at ``DRC_JOBS=2``, with the same result. Time and memory
are listed in the following table.

======================  ==============  ==========  ===========  ======================
Part                    Jobs x threads  Wall time   Largest job  All jobs, sampled
======================  ==============  ==========  ===========  ======================
Derived top             1 x 1           100 s       0.5 GB       \-
Main and density        2 x 1           4 h 08 min  7.7 GB       7.6 GB
Extra                   1 x 1           1 h 34 min  1.0 GB       1.0 GB
Extra, second run       2 x 1           1 h 27 min  1.0 GB       1.3 GB
======================  ==============  ==========  ===========  ======================

The main part and the first extra run overlapped, and the two parts fit
together in three threads and about 8.7 GB, so the top has a verdict about
4 h 10 min after its GDS. The longest tables of the main part were density
(74 min), angle (65 min), nwell (43 min), the GatPoly and Activ filler
tables (43 and 32 min, which the deck tiles above 1 mm2 at one thread),
nbulay (23 min) and offgrid (21 min). The front-end tables took up to five
times as long as on the partition alone (nwell 43 against 9 min). The deck
derives the p-well as the die's extent less the n-wells, one polygon over
the whole die in the top cell, which likely keeps deep mode from sharing
the four placements in those tables. A traced run of the extra deck spent
over half an hour in one derivation (N+ Activ against abutted p-well ties,
where the tie strips of each row merge into one long polygon) and had done
65% of it when it was stopped. A flat run was slower in the same step and
was stopped too.

Main part
=========

The main part reported 598 rules and found markers on three, which are
listed in the following table. Every other rule has no marker.

==========================  =======  ==============================================
Rule                        Markers  Place
==========================  =======  ==============================================
``AFil.g``                  1        global Activ density 32.50% against 35%
``topmetal2_drw_Offgrid``   32       corners of the eight TopMetal2 bar gaps at
                                     x = 907.676, 912.676, 1817.852, 1822.852,
                                     2728.028, 2733.028, 3638.204, 3643.204 um
``topmetal2_pin_Offgrid``   32       corners of the eight tap pins at
                                     x = 440.088, 470.088, 1350.264, 1380.264,
                                     3170.616, 3200.616, 4080.792, 4110.792 um
==========================  =======  ==============================================

The kit's drawing grid is 5 nm. The power grid script of the top divides
the die width (4550.88 um) into five bar segments of 910.176 um and rounds
each bar end and tap edge to the database unit of 1 nm, so the bar gaps and
the taps off the middle segment fall between grid points. The two taps of
the middle segment lie on the grid. The bar and tap coordinates must be
rounded to 5 nm. The command's own drc group has not been run to its end
on this GDS, so it has not shown these markers yet.

Density
=======

The density deck's global figures over the whole die (14.26 mm2) are
listed in the following table. GatPoly, TopMetal1 and TopMetal2 have only
global rules in the kit's deck. The windowed rules for Activ (``AFil.g2``,
``AFil.g3``: 25% to 65%) and Metal1 to Metal5 (``M1Fil.h`` to ``M5Fil.k``:
25% to 75%), on 800 um windows in 400 um steps, found no window outside
their limits. The deck prints no figure for a window that passes, so the
window column was read in a separate KLayout session from the merged layer
(drawing and fill) over the same 77 windows. Its global figures agree with
the deck's within 0.01%.

=========  ========  ===================  ===========  =================
Layer      Global    Windows (800 um)     Limits       Run 16 (sign-off)
=========  ========  ===================  ===========  =================
Activ      32.50%    26.85% to 39.98%     35% to 55%   33.85%
GatPoly    19.06%    \-                   from 15%     \-
Metal1     43.07%    40.36% to 49.15%     35% to 60%   \-
Metal2     41.36%    34.18% to 54.26%     35% to 60%   \-
Metal3     42.84%    33.89% to 57.44%     35% to 60%   \-
Metal4     40.12%    33.97% to 47.58%     35% to 60%   \-
Metal5     43.98%    34.69% to 53.38%     35% to 60%   \-
TopMetal1  28.54%    \-                   25% to 70%   19.17%
TopMetal2  60.56%    \-                   25% to 70%   \-
=========  ========  ===================  ===========  =================

The limits column gives the global limits. The lowest Activ window (from
2400, 1200 um) spans the centre channel east of the vertical channel, and
the highest lies over the north-west partition.

Activ stays the one density miss of the top. TopMetal1 now passes.

Extra part
==========

The extra part reported 292 rules (272 of the extra deck and 20 of the
forbidden-layer and pin tables) and found no marker in either run::

    Time 1 h 27 min, memory 1.3 GB at most in all parts, 1.0 GB in the largest
    PASS  drc deep: 292 rules, no marker

Coverage
========

The main part runs every rule of the main tables and the density deck on
the whole merged layout. That includes the partition interiors, which deep
mode shares between the four placements where the deck allows, and every
rule between a top shape and a partition shape. It leaves out the 272 rules
of the extra deck.

The extra part runs the extra deck on every shape that the top owns (its
logic in the channels and bands, its fill, the TopMetal2 grid and the
TopVia2 arrays) and on the partition boundary, so an extra rule between a
top shape and a pin wire or a strap (via enclosure where a top via lands on
a pin, TopVia2 arrays on the straps) is judged. It leaves out two things:

- the extra rules inside the partition, which belong to the partition's own
  check (``make check-drc-core``). Its extra deck had given no rule after
  5 h 16 min on run 15's partition when it was stopped, so the partition
  interior has no verdict on the extra rules;
- extra rules between a top shape and a partition shape other than a pin
  wire or a strap.

The following table, which ``drc_abstract.py`` prints, bounds the second
gap. For each layer it gives how far the partition's own shapes come to its
outline from inside (negative where they reach past it), and how near the
top's shapes come from outside. Shapes that the top draws over the outline
are counted separately.

=========================  ==============  ========  ===========
Layer                      Partition (um)  Top (um)  Top over
=========================  ==============  ========  ===========
Activ (1/0)                -0.150          2.400     0
GatPoly (5/0)              0.115           2.560     0
Cont (6/0)                 -0.080          2.560     0
pSD (14/0)                 -0.180          2.160     0
NWell (31/0)               -0.240          2.160     0
Metal1 (8/0)               -0.220          2.400     0
Metal1 fill (8/22)         0.600           \-        0
Metal2 (10/0)              -0.145          0.275     0
Metal3 (30/0)              -0.100          0.315     0
Metal4 (50/0)              -0.145          0.000     0
Metal5 (67/0)              -0.310          0.320     0
Metal2 to Metal5 fill      0.420 to 0.735  1.000     0
Via1 (19/0)                -0.095          2.785     0
Via2 to Via4               -0.095          0.325     0
TopVia1 (125/0)            -0.210          0.650     0
TopMetal1 (126/0)          -0.630          0.040     448
TopMetal1 fill (126/22)    \-              3.460     188
TopVia2 (133/0)            \-              3.330     1,025,928
TopMetal2 (134/0)          \-              1.040     898
=========================  ==============  ========  ===========

The front-end shapes of the two sides are thus at least 1.92 um apart, and
metal fill at least 1.42 um, against 0.42 um for the fill spacing rules.
Extra rules of a longer reach across the outline are the latch-up rules
(``LU.a``, a tie within 20 um). The abstract removes the partition's ties,
which can only add markers on the top's side, and none was found. Top
metal reaches the outline only at the Metal4 pins, whose wires the abstract
keeps. The partition's TopMetal1 is its straps alone, which the abstract
keeps whole, so the top's TopMetal1 fill over the partitions (188 shapes)
meets the same TopMetal1 in both parts.

Fault cases
===========

``make check-drc-fault`` passed in 1 min 8 s. It runs the kit's runner on
small layouts that ``drc_cases.py`` writes, and ``drc_abstract.py`` on a
small top with a two-pin block placed upright and mirrored. The cases are
listed in the following table.

===================================================  =======================================
Case                                                 Result
===================================================  =======================================
Legal Metal1 and Metal2, all decks but density       ``PASS  drc deep: 862 rules, no marker``
Metal1 0.10 um apart, Metal2 0.10 um wide            fails, ``M1.b`` and ``M2.a`` 1 marker each
Metal2 square of 0.09 um2, extra part                fails, ``M2.d`` 1 marker
Legal case with a time-out of 1 s                    ``FAIL  stopped after the time-out``
Legal case with a memory limit of 0.05 GB            ``FAIL  stopped at 0.4 GB, over the limit``
Abstract of the small top                            ``PASS  drc abstract``
Abstract with a pin and a top wire dropped and an    fails on the pin count, the top's Metal4
interior Metal2 shape kept                           count and the stray Metal2 shape
===================================================  =======================================

Left open
=========

- The TopMetal2 bars and taps must be put on the 5 nm grid, and the top's
  Activ density raised to 35%.
- The partition interior has no verdict on the extra deck. The derivation
  that held the traced run works on the rows' tie strips, and the partition
  holds 928,528 instances against the top's 120,849.
- The command's own drc group on the top stays a ``tool:`` row. This
  record stands in for it and does not replace it.
