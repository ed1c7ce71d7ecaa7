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
and the supply comes in through ten TopMetal2 taps on the north and south
edges. What the ports and registers do is given in the aradec interface
document, and the design in the aradec specification.

The block is not signed off. The figures below are those of run 21 of the
top, built on the partition of run 17b (run table), unless a row names
another run, since the hand-off views (section 8) were last built from
those runs. Runs 27 (top) and 28 (partition) are the latest and keep the
same outlines, ports, pin positions and supply taps (these now rounded to
the kit's 5 nm grid); their figures and open items are in the README's
targets table and in the records "Closure pass, runs 25 and 26" and
"Closure pass, runs 27 and 28". Beside each corner's Liberty, the
partition's views now carry each output's earliest and latest arrival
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
never over it. The partitions keep Metal1 to Metal5 and their TopMetal1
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
are read from run 21's routed database.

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
insertion delay and the block's, in section 4, comes out of the budget. As
the block stands in run 21, the loader's ready register misses setup by
0.021 ns (slow corner) and hold by 0.131 ns (fast corner) on the path from
``sym_valid``, so until that is closed the west inputs have 5.579 ns rather
than 5.6 ns and must hold for 0.131 ns after the clock edge.

4 Clocks
========

The clocks are listed in the following table. The mean arrival is the mean
latency from the clock pin to the top's own registers of that clock, which
sign-off reports with the port skew (run 21, ``clocks``), and it is the
reference of every budget in section 3.

===========  ==============  ===============  ================================  ================================
Clock        Period          Uncertainty      Mean arrival, slow / typ / fast   Registers
                             (setup / hold)
===========  ==============  ===============  ================================  ================================
``dec_clk``  8.680 ns        0.261 / 0.050    7.645 / 4.844 / 3.330 ns          partitions, loader, dispatch,
             (115.2 MHz)     ns                                                 merger, BIST controller
``hclk``     20.833 ns       0.625 / 0.050    1.648 / 1.017 / 0.658 ns          AHB slave
             (48 MHz)        ns
``tck``      50.0 ns         1.500 / 0.050    9.528 / 5.930 / 3.971 ns (func),  TAP, and in the test modes every
             (20 MHz)        ns               9.558 / 6.007 / 4.081 ns (shift)  register
===========  ==============  ===============  ================================  ================================

``dec_clk`` is twice the demodulator's 57.6 MHz sample clock, and the symbol
and output interfaces are timed on it alone. ``hclk`` and ``tck`` are
asynchronous to ``dec_clk`` and to each other, and the chip needs no relation
between them. Every crossing inside the block goes through a synchronizer
and is bounded to one decode period (aradec specification, section 7.2).
Every clock must run while any reset is asserted. With ``test_mode`` at 1,
``tck`` reaches every register through the multiplexers at the roots of the
``dec_clk`` and ``hclk`` trees, and those two clocks are not used.

5 Resets
========

The resets are listed in the following table. Each clears its own domain
only, and what it does is given in the aradec interface, section 7.

=============  ========  ==================================================  ===============================
Reset          Minimum   Release                                             Timing at the pin
=============  ========  ==================================================  ===============================
``dec_rst_n``  200 ns    any time, through a two-flop synchronizer on        asynchronous, 8.680 ns bound
                         ``dec_clk``                                         inside, no hold check
``hresetn``    200 ns    on a rising edge of ``hclk``, as the bus delivers   6.0 ns input delay on ``hclk``
                         it                                                  (func, bist)
``trst_n``     200 ns    with TMS high                                       asynchronous, 8.680 ns bound
                                                                             inside, no hold check
=============  ========  ==================================================  ===============================

``hresetn`` has 6.0 ns in place of the bus's 9.4 ns, because it also reaches
the reset synchronizers of the decode domain within one decode period.
``sym_ready`` and ``out_valid`` are low during ``dec_rst_n`` and for 4
``dec_clk`` cycles after its release. With ``test_mode`` at 1,
``dec_rst_n`` and ``hresetn`` have no effect.

6 Power
=======

6.1 Taps
--------

Each supply net has five taps, three on one edge and two on the other, with
VDD and VSS alternating along each edge. Each edge carries five bar segments,
each 910.18 um of the edge less a 5 um gap, and every tap is a 30 x 30 um
TopMetal2 pin in the middle of one. Each TopMetal2 line over the partitions
meets a bar of its own net at one end. The tap centres are given in the
following table.

=====  ==================================  ==================================
Net    North edge, x (um)                  South edge, x (um)
=====  ==================================  ==================================
VDD    455.09, 2275.44, 4095.79            1365.26, 3185.62
VSS    1365.26, 3185.62                    455.09, 2275.44, 4095.79
=====  ==================================  ==================================

The chip must feed all ten taps, since every drop figure below assumes them
fed.

6.2 Power and static drop
-------------------------

The power on the workload (four partitions decoding noise frames at the
iteration limit) at the typical corner is given in the following table.

==========================  ==========  ======
Part                        Power       Run
==========================  ==========  ======
one partition               72.9 mW     17b
four partitions             291.6 mW    17b
top's own logic             11.6 mW     21
block                       303.2 mW    \-
==========================  ==========  ======

The static drop limit of 2% per rail at 1.25 times this power is shared
between the two levels as 0.64% in the partition (from its TopMetal1 pins)
and 0.96% at the top (from the taps to the partition pins), both at the
workload's power. The partition drops 0.024% (run 17b). The top drops 0.45%
on VSS (5.36 mV) and 0.44% on VDD (5.23 mV) in run 21. The top's figure is an
estimate, because the partition's timing view carries no power, so it counts
the top's own 11.6 mW and none of the 291.6 mW that the partitions draw
through the TopMetal2 lines.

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
table, with their lengths on run 21's netlists.

=================  ======================  ===========  ==========================
Chains             Ports                   Registers    Length
=================  ======================  ===========  ==========================
4                  ``scan_in[3:0]``        top          159, 160, 38, 44
4 per partition    ``scan_in[4k+7:4k+4]``  partition k  2,887, 2,887, 2,887, 2,888
=================  ======================  ===========  ==========================

The 20 chains hold 46,597 registers, and the longest loads in 2,888 cycles
(144.4 us at 20 MHz). The TAP's registers are on no chain (aradec
specification, section 8). A shift simulation of the final netlists passes
through every chain (``make scan-sim-top``, runs 17b and 21).

7.2 Memory BIST
---------------

The BIST is run from the TAP, whose instructions and status register are
given in the aradec interface, section 6. The test writes RUN = 1 through
``BIST_CTRL`` and reads ``BIST_STATUS`` until DONE is 1, and each of its 20
FAIL bits names one SRAM of one partition. ``dec_clk`` must run throughout.
Decoding stops at the next frame boundary, the frames held are decoded and
sent out, and decoding resumes after the test. A run takes 10,332
``dec_clk`` cycles from the TAP's start to DONE (bench ``bist``, and
``make bist-netlist`` on the netlists of runs 17b and 21), against a limit
of 50,000.

8 Views and timing models
=========================

The views of the block are listed in the following table. The results lie in
``build/aradec_top/results/ihp-sg13g2/aradec_top/base/``.

===============  ==========================================  ========================================
View             Source                                      State
===============  ==========================================  ========================================
GDS              ``6_final.gds``, the partitions' GDS        filled, run 21 (DRC has no verdict,
                 merged in                                   section 10)
netlist          ``6_final.v``, partitions as instances      run 21, LVS clean at the top
                 of ``aradec_core``
parasitics       ``6_final.spef``, the top's own nets        run 21
constraints      ``constraints/aradec_top_*.sdc``, one       each file sources the sign-off
                 file for each mode                          command's ``sdc.tcl`` for
                                                             ``at_mean_arrival``
abstract         none                                        not built yet
timing view      none                                        not built yet
===============  ==========================================  ========================================

The chip's own timing can therefore read the block flat, as
``make check-flat-timing`` does, with the top's netlist and SPEF and the
partition's netlist and SPEF under each of its four instances. Its figures
rest on no abstract. The top's own sign-off reads each partition through the
partition's views instead, a Liberty timing model for each of the slow,
typical and fast corners from extracted parasitics, and an abstract that
covers Metal1 to Metal5 with a window at each pin. These views leave out the
paths inside the partition and its power. Top figures on the paths to and
from the partitions rest on them and are estimates, as are the top's power
and static drop (section 6.2). The SRAMs have the kit's Liberty at all three
corners, so no figure rests on a typical-only SRAM model. Power is at the
typical corner throughout, SRAM power from the macros' Liberty, and glitch
power is left out.

9 Late change
=============

The one late change makes the frame-error counter (``FRAME_ERRORS.COUNT``)
saturate at 0xFFFF instead of wrapping. Until it is made, the counter wraps
(aradec interface, section 5.3). It is planned as a metal-only ECO and has
not been started, so nothing in this section has been run.

The plan is as follows. The frozen design's RTL and scripts stay as they are,
so that make still rebuilds the routed top of record. A script on that
database builds an all-ones detect next to the counter (``u_ahb/error_count``)
from spare NAND2, NOR2 and inverters and gates the counter's count enable with
it, using the five spare groups placed beside the counter for that purpose,
on metal and via layers only. The RTL change is a patch in ``eco/`` that make
applies to a copy of the RTL. The ECO has its own sign-off configuration
(``signoff/aradec_top_eco.toml``), with the top's limits, a ``[frozen]``
table that holds the base layers, placement, pins and outline of the
database it starts from, and targets of its own. A base-layer XOR of the
GDS before and after the ECO must show no difference.

For the chip the ECO is to change no pin, outline, placement or base layer.
The chip takes the ECO's GDS, netlist and parasitics in place of run 21's
once the ECO passes its sign-off.

10 Open items
=============

The items still open are listed in the following table. Each row but the
last three stands in the open-item list of the sign-off configuration with
its figures.

=============================  ==========================================================  ======
Item                           Figure                                                      Run
=============================  ==========================================================  ======
partition setup                -0.297 ns at 84 endpoints, from the scheduler's             17b
                               ``var_zero`` into a lane input
partition slew, capacitance    4 pins over slew (an SRAM data pin and three clock-gate     17b
                               enables), 2 to 3 over capacitance (fanout buffers that
                               the partition's ECO added)
partition clocks               port skew 0.657 ns at one of 596 port registers, clock-pin  17b
                               slew 163 ps at 6 pins (limit 150 ps)
partition densities            Activ 33.67% (minimum 35%), and TopMetal2 0%, the layer     17b
                               of the top's supply lines over it
top setup and hold             setup -0.021 ns (slow), hold -0.131 ns (fast) and           21
                               -0.177 ns (capture) at the loader's ready register,
                               shift hold -0.107 ns at a BIST scan enable
top antennas                   one net of the merger at ratio 249 (limit 200)              21
top DRC                        no verdict, since the command's extra deck does not fit     16
                               this machine. Run 16's density deck fails Activ
                               (33.85%) and TopMetal1 (19.17%)
top LVS and levels             the top compares clean (71,754 instances), and both items   21
                               wait for the partition's own sign-off
flat timing                    setup -0.317 ns, hold -1.062 ns (func, slow),               17b, 21
                               shift hold -0.870 ns (slow), at port paths
late change                    metal-only ECO not started                                  \-
top views                      no abstract or timing view of the top is built              \-
gate-level bench               passed on runs 15 and 16, not run on runs 17b, 20 and 21    15, 16
=============================  ==========================================================  ======

The hold misses of the flat timing are port paths, whose budgets the flat
session counts from a mean arrival over the partitions' registers too, where
the top's sign-off counts the top's registers only.
