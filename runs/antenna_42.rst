=========================================================
SRAM input diodes, runs 42, 43 and 43L, and release 1.1
=========================================================

This record traces the markers that the strict reading of the kit's
antenna deck gave on run 39's GDS, gives the mend (a fifth ECO round of
the partition, run 42), and the top and late change laid out on it (runs
43 and 43L) with their sign-off. The strict reading is the kit's deck in a
copy edited at run time so that a protection diode counts only where the
metal up to the layer in question joins it; its limit is the kit's 200.

Trace of run 39's markers
=========================

The nets were traced with KLayout's netlist extraction, using the deck's
own connectivity (gate, field poly, contact, diffusion, then each metal and
via in turn, deep mode), on run 39's GDS and on the kit's GDS of each SRAM
alone, and by ``check_antennas -verbose -net`` on run 39's final database.
The scripts were scratch scripts outside the repository; what they read
and printed is below.

Each marked pair of gate shapes (0.985 and 0.56 um by 0.13 um, 0.20085 um2
together, the LEF's ANTENNAGATEAREA) is the data input of an input
register inside the SRAM, and the SRAM's own Metal2 joins it to the pin at
the macro's edge:

==========================  ==============  =====  ====================  =================================
SRAM pin                    Driver          Ratio  SRAM Metal2 (um2)     Router's check
==========================  ==============  =====  ====================  =================================
``u_l/u_macro/B_ADDR[5]``   sg13g2_buf_4    263.9  13.34                 pass, 196.6 at Metal4
``u_l/u_macro/A_ADDR[5]``   sg13g2_buf_2    253.9  13.34                 pass, 186.6 at Metal4
``u_e1/u_macro/B_ADDR[4]``  sg13g2_buf_1    253.2  14.80                 pass
``u_l/u_macro/B_ADDR[6]``   sg13g2_buf_4    221.6  14.45                 pass
``u_l/u_macro/A_ADDR[1]``   sg13g2_buf_2    206.8  11.15                 pass
``u_e1/u_macro/A_DIN[19]``  sg13g2_buf_4    206.3   3.98                 pass
``u_e2/u_macro/B_DIN[31]``  sg13g2_tielo    205.2   2.99                 pass
==========================  ==============  =====  ====================  =================================

The last net is one tie cell's output into eight ``B_DIN`` pins of
``u_e2`` (bits 3 to 9 and 31), with 118 um2 of Metal3 along the SRAM's
edge.

Why the router's check passed them
----------------------------------

For ``B_ADDR[5]`` the deck's per-layer ratios were 0.9 (Metal1), 69.9
(Metal2), 104.5 (Metal3) and 88.5 (Metal4): 263.9 at Metal4, where the
driver's diffusion was not yet joined (the net reaches its driver over
Metal5). ``check_antennas -verbose`` on the same net gave Metal2 3.5,
Metal3 104.5 and Metal4 88.6, a cumulative 196.6 against 200. The Metal3
and Metal4 figures agree; the Metal2 figure lacks the 13.3 um2 of Metal2
inside the SRAM between the pin and the gate, which the LEF gives as the
pin's ANTENNAPARTIALMETALAREA (on this pin within a few per cent of the
measured area) and which the router's check does not add. So the flow's
antenna repair, whose margin of 30% acts on ratios of 140 and more in its
own reading, left these nets alone.

Measured on the kit's GDS of each SRAM alone with the same connectivity,
every one of the 308 (256x32) and 312 (512x32) input pins has its LEF gate
area but two, and the metal inside the SRAM gives a ratio of up to 87
before any wire of the partition (the address pins, ``A_ADDR[3]`` and
``B_ADDR[3]`` the highest); the LEF's partial metal areas lie within 11%
(median) of the measured ones. The kit's GDS of each SRAM alone has no
marker, since its pins end at the edge.

The kit's deck as it ships, run on run 39's GDS (15.5 minutes at 4
threads), gives no marker in its 31 rule categories: it credits these
nets with their driver's diffusion, which only Metal5 or the last metal
of the route joins.

The GDS of the partition holds 24 of the SRAMs' cells, whose names the two
SRAM GDS files share with a different content, with the shapes of both
files (the flow merges the files into one library by cell name). An XOR of
each SRAM, flattened from run 39's GDS, against the kit's GDS of the SRAM
found no difference on any layer, so the merged geometry is the kit's. The
deck's ratios on a 250 x 200 um window of run 39's GDS around ``u_l``
were the same, marker for marker, with both SRAMs' cell trees taken from the kit's files in place of the merged ones.

Mend: ECO rounds 5 and 6, run 42
================================

``flow/aradec_core/eco_round5.tcl`` runs in a fifth ECO round on run 39's
database (round 4's, now the variant ``eco4``; round 5 is ``eco5``). It
puts an ``sg13g2_antennanp`` in the first row in front of every signal
input of every SRAM, 20 um (the halo) from the pin, legalizes the diodes
with every other cell locked, and the round's repair, route and antenna
loop follow as in the earlier rounds. Clock pins (gate area 27.5 um2) get
none.

Round 5 (run 42a, commit ``e206fab``'s flow, 8 threads):

- 1,532 diodes in front of 5 SRAMs; after legalization 1,244 lie 20 to
  30 um from their nearest SRAM pin (Manhattan), 196 at 30 to 40, 70 at
  40 to 50 and 10 at 50 to 64 um.
- The round's repair_design then found 46 fan-out violations (the
  diodes count as loads; a tie net into eight pins now had sixteen) and
  inserted 88 buffers in 47 nets. In 7 of the 1,532 SRAM inputs the
  buffer split the diode from its pin: ``u_d`` ``A_BIST_DIN[18]`` and
  ``B_BIST_DIN[18]``, ``u_e0`` and ``u_e1`` ``A_BIST_DIN[16]``, ``u_e2``
  ``B_BIST_DIN[16]``, ``B_BIST_DIN[12]`` and ``A_DIN[31]``, each now driven
  by a new buffer.
- 571 nets routed again; the route ended with no violation, and one
  antenna round of the router followed (1 net).
- ``make check-antenna-core`` on its GDS: no marker in 31 rule
  categories (14 minutes at 4 threads). The deck run on a 250 x 200 um
  window around ``u_l`` gave 16 markers on 4 gate shapes with the diodes
  removed from the GDS, none with them.
- Its sign-off run (stopped once its timing groups had run) passed every
  group up to ``slack`` but ``electrical``: six SRAM inputs over the
  SRAM's transition limit of 0.5952 ns at the slow corner, in every mode,
  worst ``u_e1/u_macro/A_DIN[10]`` 0.6243 ns and ``u_d/u_macro/B_ADDR[1]``
  0.6025 ns; the wires to the diodes were judged only on placement
  estimates in the round's repair.

Round 6 (``eco_round6.tcl``, the final variant ``eco``) works on round
5's extracted wires. A first version left the slew to repair_design (7
slew and 1 capacitance violations found, 2 buffers in 4 nets, 14 nets
routed again); its release sign-off then still read
``u_e1/u_macro/A_DIN[10]`` at 0.6388 ns, whose sg13g2_buf_2 at y 559 um
drives 340 um down to the SRAM's edge behind a sg13g2_buf_1 hold cell 735
um away. The round as committed (commit ``10b3447``) puts a sg13g2_buf_4
at the diode in front of each SRAM input over 90% of 0.5952 ns on the
extracted wires (8 nets, the enable nets ``bist_enable[4]`` among them),
then repairs as before; 30 nets were routed again, the route ended with
no violation after one antenna round of the router (5 nets), and the
flow's own extraction read setup -0.04 ns and hold +0.05 ns.

Run 42 and release 1.1
======================

``make signoff`` at commit ``10b3447`` in the working checkout, with the
partition's stages up to date (round 6 built just before), rebuilt the
partition's views, the top (run 43, 2,701 s for its flow and ECO stage)
and the late change (43L, 159 s), and judged them.

- Partition sign-off (``--release``, 7 jobs, 1,316 s): SIGNOFF FAIL,
  29 groups pass and ``slack`` fails: setup -0.0377 ns in func and bist
  at the slow corner, 2 of 24,005 endpoints, 0.042 ns in all, from
  ``g_slot[7].u_var/zero_stored`` into ``g_lane[9].u_lane/lane_input[3]``
  (run 39: +0.054 ns into ``g_lane[0]``'s). Hold +0.047 ns (fast, every
  mode). Electrical 37 of 37, 98.12 mW over the steady window, static
  drop 0.025% (0.296 mV) against 0.32%, DRC clean (3 of 3), LVS 11 of 11,
  54,264 placed cells, 59.5% utilization.
- ``make check-antenna-core`` (4 threads, 1,052 s): no marker in 31 rule
  categories.
- ``make check-antenna-fault`` (957 s): the copy without the 1,532 SRAM
  input diodes gives 112 markers on 24 gate shapes, all over 200, and the
  fault case fails as it must.
- The decap, spare, clock-tree, TopMetal2 and XOR checks with their fault
  cases, the proofs and the crossing listing passed in the same run.
- Top run 43 (``--release``, 6 jobs) and late change 43L (4 jobs): both
  fail ``slack`` with setup -0.0487 ns in func and bist at the slow
  corner, 2 of 1,059 endpoints, 0.059 ns in all, from the port
  ``out_ready`` into ``u_merger/gen_entry[2].u_entry_gate/u_cell/GATE``.
  Crossings 20 of 20 (the scan-output entry holds for run 43's chains),
  electrical 37 of 37, clocks 32 of 32, parasitics, grid, routing,
  antenna and, for 43L, the frozen database 11 of 11 and equivalence 6 of
  6 pass.
- The top's DRC, LVS and ``levels``, flat timing, the strict antenna
  reading of the top's and the late change's GDS, the netlist simulations
  and the hand-off had not ended when this record was written.

The setup miss is on the path that the third ECO round's lane-input clock
delay carries, and each round routes every net again along the kept
global routes; the route of round 6 took the flow's reading from +0.08 ns
(round 5) to -0.04 ns. ``signoff/pending`` lists it, the top's and the late
change's setup miss, and their ``levels``, which cannot pass before the
partition's sign-off does. Release 1.1 is not signed off.
