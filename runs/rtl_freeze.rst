==========
RTL freeze
==========

The RTL is frozen at commit 47a4180. The last changes before it were called
for by the first full pass: the partition registers ``bist_en`` and
``bist_cmd`` at its port (a clock gate enable missed setup by 2.26 ns, run
5, and the coverage run then showed the clear command missed), and the TAP's
next-state assignments carry explicit casts, which the four-state reset
simulation in Icarus needs. Later RTL changes need a reason from a report, a
review or a failing test.

Outlines
========

The outlines below follow from the partition's run 11, the first to reach a
routed, filled GDS. In it the partition's final standard cells (fillers and
decap aside, clock tree, repair buffers, ties and spares included) take
1,307,598 um2, which is 58.9% of the 2,220,470 um2 of placement rows that
the 2109.60 x 1406.16 um outline leaves beside the macros and their halos.
At 50% the rows must hold 2,615,196 um2, so the core grows by 394,726 um2
while the macros and halos stay as they are. At 1.5:1, snapped to the
0.48 um site and the 3.78 um row, that is 2245.44 x 1496.88 um.

The top's outline follows from the partition's by the top floorplan
(``flow/aradec_top/outline.tcl``): two partitions side by side with a
39.84 um channel, 10.08 um margins, the south band and the TopMetal2 bars.
The margins were 5.28 um at the freeze (4541.28 um wide, 14.231 mm2) and
were widened in the second pass, since a margin narrower than one
global-route tile (7.2 um) got no routing capacity (trial 20t).

The following table gives the outlines of run 11 and run 12 and the ones
frozen for the next pass.

=============  ==========================  =========  ===========================  =========
Level          Run 11 and 12 (um)          mm2        Frozen (um)                  mm2
=============  ==========================  =========  ===========================  =========
aradec_core    2109.60 x 1406.16           2.966      2245.44 x 1496.88            3.361
aradec_top     4269.60 x 2952.18           12.605     4550.88 x 3133.62            14.261
=============  ==========================  =========  ===========================  =========

The flow settings (``flow/aradec_core/layout.mk``) give the frozen outline
from run 17 on. The floorplan check counts placed cells, before the clock
tree and repair add about 20% to them, so it holds the placed share to
41.5% within 3 points.

Changes after the freeze
========================

Each change after the freeze is listed in the following table with the
finding that called for it and the runs that passed with it.

===============  ==================================  ==========================================  ===============================
File             Change                              Reason                                      Runs with it
===============  ==================================  ==========================================  ===============================
cfg_sync.sv      The fabric reset, as seen on        Review of the top's crossings: the          Top bench and coverage
                 ``dec_clk``, clears the CTRL        reset synchronizer asserts at once, so a    (lock, design, bench, coverage
                 shadow through its asynchronous     load select driven by it could change       pass); first layout in run 13
                 reset, together with the decode     within a ``dec_clk`` setup window and
                 reset, in place of a synchronous    leave the shadow metastable, with a core
                 load of the reset values            that starts a frame then taking a mixed
                                                     MAX_ITER
layer_sched.sv   The stage-1 row flags (zero,        Sign-off slack report of run 17b: every     Partition bench and coverage
                 repetition, pre-message) leave the  one of the 84 failing endpoints (worst      (lock, design, bench,
                 scheduler from stage 0, and each    -0.297 ns) starts at ``u_sched/var_zero``,  coverage pass, same cycle
                 variable unit registers its own     one register that fanned out across the     figures); first layout in
                 copy on the row pipeline's clock    partition, as in every run from 11 on       run 23
                 and reset (also ``var_unit.sv``,
                 ``aradec_core.sv``)
sym_loader.sv    The ready decision is formed from   Sign-off slack report of run 21: setup      Top bench and coverage
                 registers as three outcomes, and    -0.021 ns and hold -0.131 ns (fast) at      (lock, design, bench,
                 ``sym_valid`` and ``sym_sof``       ``u_loader/sym_ready`` from ``sym_valid``   coverage pass); first layout
                 select among them through two       through nine levels, which left no setup    in run 24. Run 22 had the
                 ``sg13g2_mux2_1`` cells. The        room for the input hold delay               outcomes as kept wires, which
                 function is unchanged                                                           synthesis merged again
cfg_sync.sv,     The CTRL shadow is cleared by the   Listing of the reset-domain crossings: the  Top bench and coverage;
aradec_top.sv    decode reset alone and loads the    shadow, cleared asynchronously by the       ``make check-rdc`` (its fault
                 reset values synchronously while a  fabric reset, fed 20 core registers of the  case is the structure before);
                 two-flop synchronizer of the        decode reset alone (``cfg_max_iter_pin``,   no layout yet
                 fabric reset's level is low. That   ``cfg_early_stop_pin``) with no
                 level is sampled by a plain         synchronizer. The hold registers, reset by
                 ``hclk`` register, so ``hresetn``   ``hresetn``, could change while the decode
                 ends at ``hclk`` registers and has  side loaded them. ``hresetn`` had 6.0 ns
                 the bus's 9.4 ns. The hold          of input budget against the bus's 9.4 ns,
                 registers have no reset and do not  since it reached the decode domain's
                 load during the fabric reset        synchronizers within the crossing bound
bist_run_sync    The decode side gives a ready       Bench case: RUN written 0 to 1 while        Top bench and coverage; no
.sv, jtag_tap    level once its edge detector has    ``dec_rst_n`` was asserted was kept in the  layout yet
.sv,             settled, and the TAP, behind a      TAP but never started a run, since the
aradec_top.sv    two-flop synchronizer on ``tck``,   edge detector takes the level at its
                 holds RUN at 0 while it is low      release as its reference
event_sync.sv    Test mode holds the frame-error     ``make scan-sim-top`` on top run 40's       Top run 41 and its late change
                 toggle's reset synchronizer out of  netlist: top chain 0 did not shift. The     41L; ``make scan-sim-top``
                 reset, as it holds every other      synchronizer's reset is the sampled
                 reset                               ``hresetn`` level, a scan register, which
                                                     shifts data in test mode and so cleared
                                                     the synchronizer's two registers of the
                                                     chain at random
===============  ==================================  ==========================================  ===============================
