==========================
aradec integration notes
==========================

1 Design
========

``aradec_top`` is the four-core ARA decoder as the chip places it, a hard
block of 4550.88 x 3133.62 um (14.261 mm2) in IHP SG13G2. It holds four
copies of the partition ``aradec_core`` in a 2 x 2 arrangement and, in the
channels between them, the soft-symbol loader, frame dispatch, the output
merger, the AHB-Lite slave, the memory BIST controller and the TAP. Soft
symbols enter on the west edge and decided bits leave on the east edge. The
fabric bus, the test pins, the clocks and the resets enter on the south edge,
and the supply comes in through ten TopMetal2 taps, five for each supply
net, on the north and south edges. What the ports and registers do is given in the aradec interface
document, and the design in the aradec specification.

Partition run 39, top run 41 and its late change 41L were signed off as
release 1.0. The present layout, release 1.1, is partition run 45, which
has a protection diode beside every SRAM input, with top run 46 and its
late change 46L on it, signed off (section 10). The figures in sections 2
to 7 are still those of top run 41 with its late change 41L, built on the
partition of run 39 (run table), unless a row names another run; they
were not read again on runs 45 and 46. The hand-off views (section 8) and
the late change (section 9) are those of runs 45, 46 and 46L. Beside each corner's Liberty, the
partition's views carry each output's earliest and latest arrival
(``aradec_core_CORNER.windows``), since the Liberty arc is the latest time
only. Section 10 lists what is open.

2 Placement
===========

The block comes with its own supply network, clock trees and density fill,
and the chip places it whole. Its arrangement is given in the following
table, with the origin at the south-west corner of the die.

=================  ===================================================
Item               Place (um)
=================  ===================================================
die                0, 0 to 4550.88, 3133.62
``u_core0``        10.08, 64.26, R0 (south-west)
``u_core1``        2295.36, 64.26, R0 (south-east)
``u_core2``        10.08, 1598.94, MX (north-west)
``u_core3``        2295.36, 1598.94, MX (north-east)
centre channel     y = 1561.14 to 1598.94 (37.80 wide)
vertical channel   x = 2255.52 to 2295.36 (39.84 wide)
south band         y = 37.80 to 64.26
TopMetal2 bars     y = 0 to 30 and 3103.62 to 3133.62, whole width
=================  ===================================================

The block holds wires and fill on every metal layer from Metal1 to TopMetal2
across its outline, so the chip must route, fill and lay its grid around it,
never over it. Its margins outside the placement rows carry Activ fill
(Activ:filler squares of 5 um), kept 1.5 um from the die's edge, the
largest of the kit's filler spacings, so the chip's own shapes outside the
outline need no keep-out for it. The partitions keep Metal1 to Metal5 and their TopMetal1
supply straps. The top routes its own signals on Metal2 to TopMetal1, and
lays its TopMetal2 supply lines over every partition strap and its bars
along the north and south edges. Each signal pin is a 0.30 x 1.00 um shape
on the die edge, to be reached from outside on its own layer.

3 Pins
======

The signal pins are listed by edge in the following table. Every budget is
an input or output delay from 0 ns to the figure shown, counted from the
mean arrival of the named clock at the top's own registers (section 4), with
an ``sg13g2_buf_2`` driving each input and 20 fF on each output. The spans
are read from run 32's routed database (the pins have not moved since run
21).

=====  ===============================================  =========================  ==============  ========================
Edge   Pins                                             Layer and span (um)        Budget          Clock (modes)
=====  ===============================================  =========================  ==============  ========================
west   ``sym_valid``, ``sym_sof``, ``sym_data[7:0]``    Metal3, y = 1562.82 to     5.6 ns in       ``dec_clk`` (func, bist)
       in, ``sym_ready`` out                            1597.26                    and out
east   ``out_ready`` in, ``out_valid``, ``out_last``,   Metal3, y = 1561.98 to     3.5 ns in       ``dec_clk`` (func, bist)
       ``out_fail``, ``out_data[15:0]`` out             1598.10                    and out
south  ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,      Metal2, x = 915.84 to      9.4 ns in       ``hclk`` (func, bist)
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,    2237.76                    and out
       ``hready`` in, ``hreadyout``, ``hresp``,
       ``hrdata[31:0]`` out
south  ``dec_clk``, ``dec_rst_n``, ``hclk``,            Metal2, x = 2258.40 to     sections 4      \-
       ``hresetn``, ``tck``, ``test_mode``,             2292.48                    and 5
       ``trst_n`` in
south  ``scan_en``, ``scan_in[19:0]`` in,               Metal2, x = 2315.52 to     25 ns in        ``tck`` (shift, capture)
       ``scan_out[19:0]`` out                           3122.88                    and out
south  ``tdi``, ``tms`` in, ``tdo`` out                 Metal2, x = 3143.04 to     25 ns in        ``tck`` (every mode)
                                                        3183.36                    and out
=====  ===============================================  =========================  ==============  ========================

The west and east pins lie at the ends of the centre channel, where the
loader and the merger register them, and the clock and reset pins at the foot
of the vertical channel. ``tdo`` changes on the falling edge of ``tck``, and
its budget counts from the falling edge. In the shift and capture modes every
data pin has 25 ns against ``tck``, and in the shift mode the functional data
inputs reach no register that the chains load, so they are not timed there.

The budgets assume that the chip's registers on each interface see their
clock when the block's registers do. Any difference between the chip's
insertion delay and the block's, in section 4, comes out of the budget. In
run 41 every port path meets its budget in every mode and corner (worst
setup +0.055 ns at the slow corner, worst hold +0.111 ns at the fast
corner). Each input budget counts from the late clock arrival of the
register nearest the mean, with the 5% late derate, against the capturing
register's early arrival, and the timer gives no common-path credit
between the two: on the path from ``sym_valid`` into the loader that was
0.75 ns at the slow corner in run 27, where the two registers share 7.1 ns
of the tree.

4 Clocks
========

The clocks are listed in the following table. The mean arrival is the mean
latency from the clock pin to the top's own registers of that clock, which
sign-off reports with the port skew (run 41, ``clocks``), and it is the
reference of every budget in section 3.

===========  ==============  ===============  ================================  ================================
Clock        Period          Uncertainty      Mean arrival, slow / typ / fast   Registers
                             (setup / hold)
===========  ==============  ===============  ================================  ================================
``dec_clk``  8.680 ns        0.261 / 0.050    7.906 / 5.005 / 3.442 ns          partitions, loader, dispatch,
             (115.2 MHz)     ns                                                 merger, BIST controller
``hclk``     20.833 ns       0.625 / 0.050    1.683 / 1.037 / 0.667 ns          AHB slave
             (48 MHz)        ns
``tck``      50.0 ns         1.500 / 0.050    9.631 / 5.999 / 4.018 ns (func),  TAP, and in the test modes every
             (20 MHz)        ns               9.768 / 6.166 / 4.205 ns (shift)  register
===========  ==============  ===============  ================================  ================================

``dec_clk`` is twice the demodulator's 57.6 MHz sample clock, and the symbol
and output interfaces are timed on it alone. ``hclk`` and ``tck`` are
asynchronous to ``dec_clk`` and to each other, and the chip needs no relation
between them. Every crossing inside the block goes through a synchronizer
and is bounded to one decode period (aradec specification, section 7.2).
The clocks' ranges, and which of them must run during a reset, are given in
the aradec interface, section 7. With ``test_mode`` at 1,
``tck`` reaches every register through the multiplexers at the roots of the
``dec_clk`` and ``hclk`` trees, and those two clocks are not used.

5 Resets
========

The resets are listed in the following table. Each clears its own domain
only; what it does, the clocks that observe it and its minimum length are
given in the aradec interface, section 7.

=============  ==================================================  ===============================
Reset          Release                                             Timing at the pin
=============  ==================================================  ===============================
``dec_rst_n``  any time, through a two-flop synchronizer on        asynchronous, 8.680 ns bound
               ``dec_clk``                                         inside, no hold check
``hresetn``    on a rising edge of ``hclk``, as the bus delivers   9.4 ns input delay on ``hclk``
               it                                                  (func, bist), as the bus
``trst_n``     with TMS high                                       asynchronous, 8.680 ns bound
                                                                   inside, no hold check
=============  ==================================================  ===============================

``hresetn`` ends at ``hclk`` registers alone, and the decode domain takes up
its level from one of them. With ``test_mode`` at 1, ``dec_rst_n`` and
``hresetn`` have no effect.

6 Power
=======

6.1 Taps
--------

Each edge carries five bar segments of TopMetal2, 30 um deep, with VDD and
VSS alternating along it. Each segment is 910.18 um of the edge less a 5 um
gap and carries one tap, a 30 x 30 um pin centred on the segment, so each
supply net has five taps, three on one edge and two on the other. Each
TopMetal2 line over the partitions meets a bar of its own net at one end.
The segments are given in the following table.

=====  ==========================================  ==========================================
Net    North edge, segments (x in um)              South edge, segments (x in um)
=====  ==========================================  ==========================================
VDD    2.5-907.7, 1822.9-2728.0, 3643.2-4548.4     912.7-1817.9, 2733.0-3638.2
VSS    912.7-1817.9, 2733.0-3638.2                 2.5-907.7, 1822.9-2728.0, 3643.2-4548.4
=====  ==========================================  ==========================================

The chip must feed all ten taps, since every drop figure below assumes them
fed.

6.2 Power and static drop
-------------------------

The power over the workload's steady window (one turn of the four
partitions decoding noise frames at the iteration limit) at the typical
corner is given in the following table. The figures are of top run 41,
with five taps per supply net, on partition run 39, from their full
sign-off runs.

==========================  ==========  =========
Part                        Power       Run
==========================  ==========  =========
one partition               98.06 mW    39
four partitions             392.2 mW    41
top's own logic             12.3 mW     41
block                       404.6 mW    41
==========================  ==========  =========

The static drop limit of 2% per rail at 1.25 times this power is shared
between the two levels as 0.32% in the partition (from its TopMetal1 pins)
and 1.28% at the top (from the taps to the partition pins). The partition
drops 0.024% on VSS and 0.021% on VDD, and the top 1.112% on VSS (13.3 mV)
and 1.012% on VDD (12.1 mV), worst at clock delay buffers in the centre
channel.

The whole 2% is shared between the block's two levels, from the taps to the
cells, and none of it is left for the chip. The chip's own drop ahead of the
taps adds to the block's and must be held by the chip's budget.

7 Test
======

7.1 Scan
--------

Scan is used with ``test_mode`` at 1, ``scan_en`` at 1 to shift and at 0 to
capture, with ``tck`` at 20 MHz (aradec interface, section 8). In functional
use both pins must be held at 0. The chains are listed in the following
table, with their lengths on the netlists of top run 41 and its late
change 41L, on partition run 39.

=================  ======================  ===========  ==========================
Chains             Ports                   Registers    Length
=================  ======================  ===========  ==========================
4                  ``scan_in[3:0]``        top          160, 160, 39, 46
4 per partition    ``scan_in[4k+7:4k+4]``  partition k  2,899, 2,899, 2,899, 2,899
=================  ======================  ===========  ==========================

The 20 chains hold 46,789 registers, and the longest loads in 2,899 cycles
(145.0 us at 20 MHz). The TAP's registers are on no chain (aradec
specification, section 8). A shift simulation of the final netlists passes
through every chain (``make scan-sim-top``, run 41 before and after the
late change). The partition's netlist passes alone too (``make
scan-sim-core``, run 39).

7.2 Memory BIST
---------------

The BIST is run from the TAP, whose instructions and status register are
given in the aradec interface, section 6. The test writes RUN = 1 through
``BIST_CTRL`` and reads ``BIST_STATUS`` until DONE is 1, and each of its 20
FAIL bits names one SRAM of one partition. ``dec_clk`` must run throughout.
Decoding stops at the next frame boundary, the frames held are decoded and
sent out, and decoding resumes after the test. A run takes 10,332
``dec_clk`` cycles from the TAP's start to DONE (bench ``bist``, and
``make bist-netlist`` on the netlists of runs 39 and 41, before and after
the late change), against a limit
of 50,000.

8 Views and timing models
=========================

``make handoff`` writes the views of each level from its final database
into one folder per level (``build/handoff/aradec_core`` and
``build/handoff/aradec_top``), reads each view back with the tool that uses
it, and writes a manifest that names the commit, the run, the database
and the sha1 of every view. The views of record are those of partition run
45 and of the late change 46L on top run 46 (section 9); each manifest
names its commit.

===============  ===========================================================
View             Files of each level
===============  ===========================================================
GDS              ``LEVEL.gds``, filled; the top's holds the partition's
                 cells by the partition's own GDS
abstract         ``LEVEL.lef``; the partition's covers Metal1 to Metal5 with
                 a window at each pin, the top's blocks every layer that it
                 uses over the whole outline, so that the chip reaches the
                 pins at the die edge from outside
timing view      ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``, timing
                 models of the final layout from extracted parasitics
netlist          ``LEVEL.v`` for timing, ``LEVEL_physical.v`` with fill,
                 decap and tie cells
parasitics       ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``; the top's
                 stop at the partitions' pins
constraints      ``sdc/``, one file for each mode and the port budgets; each
                 sources the sign-off command's ``sdc.tcl`` for
                 ``at_mean_arrival``
===============  ===========================================================

The read-back loads the abstract and each Liberty view into OpenROAD and
compares their pins, reads the netlist with each corner's SPEF into
OpenSTA in every mode and corner (every loaded net must be annotated), and
reads the GDS into KLayout against the abstract's outline; ``make
handoff-fault`` damages one view of each kind and each read-back fails on
its view.

What the views leave out:

* The SPEF of both levels comes from one OpenRCX extraction at the typical
  corner; the slow and fast files scale its wire capacitance by 1.12 and
  0.88, as sign-off does, and keep its resistance. They are estimates.
* Each Liberty view gives one arc per output, its latest clock-to-output
  time. The partition's earliest and latest output times per corner are in
  ``aradec_core_CORNER.windows`` beside its views, and the top's own ECO
  reads them; the chip's timing of paths that start in a partition reads
  the block flat to see the earliest times.
* The top's views time each partition by the partition's views, so the
  top's paths to and from the partitions rest on an abstract and are
  estimates. The views carry no power.
* The SRAMs have the kit's Liberty at all three corners (the fast one at
  -55 C, the cells at -40 C), so no figure rests on a typical-only SRAM
  model.

The chip's own timing can read the block flat, as ``make
check-flat-timing`` does, with the top's netlist and SPEF and the
partition's netlist and SPEF under each of its four instances. Power is at
the typical corner throughout, SRAM power from the macros' Liberty, and
glitch power is left out.

9 Late change
=============

The late change makes the frame-error counter (``FRAME_ERRORS.COUNT``)
saturate at 0xFFFF instead of wrapping, in every case: a failed frame at
0xFFFF leaves the count there, and a write in the same cycle as an increment
still adds it, up to 0xFFFF.
It is built as a metal-only ECO on the top's final routed database, so the
frozen RTL and scripts still rebuild the top before the change.

* ``eco/frame_errors.patch`` changes the counter and the bench's
  expectation in a copy of the RTL; the patched bench reads 0xFFFE, 0xFFFF
  and 0xFFFF again after two more failed frames, and the base bench keeps
  its wrap test.
* ``make eco-metal`` synthesizes the patched RTL, finds the change as an
  all-ones detector ORed into each of the 16 count bits at its register
  (50 spare gates on run 46), maps it onto free spare cells beside
  the counter (``u_ahb/error_count``), routes the touched nets (134 on
  run 46) and streams the GDS. Only metal and via layers change,
  and the metal fill is cleared and laid again around the new wires alone;
  the Activ fill of the margins is copied from the GDS before the change.
* ``make check-eco-xor`` compares every front-end layer of the kit's layer
  map between the GDS before and after the change, fill included: no
  difference on 256 layers (run 46L). A copy with one cell moved fails.
* ``signoff/aradec_top_eco.toml`` judges the changed top with the top's
  locked limits, a ``[frozen]`` table on the database before the change
  (base layers, placement, pins and outline kept) and equivalence between
  the patched RTL and the changed netlist.

For the chip the change moves no pin, outline, placement or base layer.
The hand-off's top is the changed one (section 8).

10 Open items
=============

Release 1.1 is partition run 45, top run 46 on its final views and the
late change 46L. The sign-off command's release runs say SIGNOFF PASS
on all three (record "Release 1.1: clock margin and trim, runs 45, 46,
46L"), and the project's own checks pass on the same layouts, the strict
reading of the kit's antenna deck (a protection diode counts only where
the metal up to the layer in question joins it) on the final GDS of every
level among them, with the partitions' content merged into the top's.
Every signal input of the partition's SRAMs has a protection diode beside
it, and at the top a diode stands beside each partition input and each
gate that a partition output drives, put in by every session of the top's
flow that adds gates. ``signoff/pending`` lists nothing. The weaknesses
that stand are listed in the README, section "Closed and open".
