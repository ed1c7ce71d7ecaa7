=========================================
Closure pass, runs 25 and 26
=========================================

Run 26 is the partition's ECO made again on run 23's routed database with
ECO stages that keep the global routes (scripts of commit fc1d8d7, 6
threads). Run 25 is the top (commits 8dcf3b2 to ab6b3cd, 8 threads): its
flow to the filled database on run 23's views, and its ECO stage on run
26's views, which have the same abstract (the two LEF files are equal) and
the timing of the final partition. Run 25a is the top's first try of that
pass, stopped at global routing. Each figure names the run and the tool
that gave it.

Partition
=========

ECO routing
-----------

Run 23's ECO repair reached +0.10 ns setup and +0.05 ns hold on extracted
wires, with placement estimates on the 517 nets that it touched. Its route
then destroyed every wire and ran a fresh global route of every net before
the detailed route, and sign-off read -0.393 ns setup and -0.045 ns hold.
The routed database keeps the global routes of the flow (50,862 of 50,865
nets have them), so the repair now starts an incremental global route,
routes again only the nets that it touched (517; the incremental route
reported 465 nets routed and no overflow), and the
ECO's detailed route follows the kept routes; the wires are still all
destroyed first, since keeping them stopped the router at off-grid pins in
run 13.

Run 26 made the same repair (it reported the same +0.10 ns and +0.05 ns)
with the new route:

==============================  ==================  ==================
Sign-off item                   run 23              run 26
==============================  ==================  ==================
setup, slow (func and bist)     -0.393 ns, 28 ends  -0.250 ns, 20 ends
setup TNS                       -5.06 ns            -1.78 ns
hold, fast (every mode)         -0.045 ns, 24 ends  -0.024 ns, 2 ends
hold, typical                   pass                -0.002 ns, 2 ends
clock-pin slew, typical         pass                153.6 ps, 1 pin
==============================  ==================  ==================

The setup path is the same kind as run 23's: a variable unit's zero-flag
copy (``g_slot[7].u_var/zero_stored``) through its logic and the crossbar
into a lane input. The route took back 0.35 ns of the repair's +0.10 ns,
against 0.49 ns before, so the rest lies in the estimates of the touched
nets and not in the other nets' routes. The hold misses are the BIST
collar's command register into the BIST address pin of one memory
(``u_e0``), and the slew is one clock pin of the APP array
(``u_app/g_group[63].values[67]``), which run 23 did not show. A second
repair round on run 26's extracted wires, whose route would again keep the
other nets, is the next step; it was not run in this pass.

Sign-off of run 26
------------------

A full run of every group (``signoff run signoff/aradec_core.toml -D
core=build/aradec_core_26 -j 6 --record``, 5,743 s at its longest group):
25 groups pass, among them bench (15 of 15), coverage (100% of lines and
branches), mutants (29 of 30 and 19 of 20), gate-level simulation (24 of
24), LVS (11 of 11), power (74.5 mW), static drop (0.022%), electrical,
antenna, routing and DRC: the kit's main, density and extra rules found no
marker (its heaviest extra part took 3,608 s and 4.1 GB). Open: slack and
clocks (above) and parasitics (below). The run's verdict line read FAIL,
since the list of open items still held a DRC row and no clocks row; both
are corrected. Its figures are in ``runs/signoff.csv``.

The own checks on run 26's final database pass: decap share 4.49%,
131 spare groups serving every square, outline 1.500:1 at 51.4% of the
rows with the fast corner's clock figures within their limits, and no
TopMetal2 fill under 3 um from a line. Scan shift through the partition's
4 chains (11,596 flops) passes from a random and from an unknown start,
and the cut chain fails as it must.

Spare tie net
-------------

Sign-off reads ``spare_98_low`` with partial parasitics in runs 23 and 26
alike. Its SPEF from the command's OpenRCX run, and the flow's own, give
the spare flop's SCD pin a via and a node that join nothing else. The
database's wire for the net is a tree: on Metal2 at y = 1128.12 um a
segment runs from the via over the flop's D pin (x = 677.28 um) to the via
over its SCD pin (x = 677.76 um), and four segments meet at the D pin's
via. The command's own LVS of the GDS passes every pin of every instance.
The extraction therefore drops a segment that the layout has; the row in
``signoff/pending`` is a ``tool:`` row for that reason.

Top
===

Loader stretch
--------------

Run 24 overflowed global routing by 67 (GRT-0116) on the tiles beside the
loader and dispatch cells at the west end of their 500 um stretch of the
centre channel (x 150 to 260 um). The two units had 8,300 um2 of cells
after placement, so the stretch held them at about 0.45 against a
placement density of 0.25, and nearly every net through those tiles was
one of theirs or their bus to the partitions. Two trials failed:

- Cell padding of four sites in global placement and two in legalization
  for every cell of the top left ten merger registers without a legal site
  (DPL-0036 at placement).
- Legalizer padding of two sites on the loader and dispatch cells alone
  left two of their registers without a site within the legalizer's reach
  after the tree (DPL-0036 at the tree).

Run 25a sized both stretches from their units' cell area after scan
replacement at the placement density (loader 844 um, merger 981 um). Its
global route overflowed by 407, at the merger's new west end and at the
crossing of the two channels, with 1,269,367 um of wire against run 24's
887,320 um. Run 25 sizes the loader's stretch so (844 um) and keeps the
merger's at 500 um: global routing had no overflow and 839,368 um of wire,
and detailed routing ended clean in 10 minutes. The regions are now made
just before global placement (``flow/aradec_top/regions.tcl``), after scan
replacement, so that the area counts the scan registers.

The merger's stretch is still full. In the top's ECO, 32 of the 74 hold
cells of the test-mode session found no site within the legalizer's stock
reach near the merger (DPL-0036); legalized with a reach of 2,000 sites,
they gave 31 nets over the antenna rule after the route, and the antenna
repair's diodes found no site either (DPL-0036). A fallback that legalized
those diodes with the same wide reach moved routed cells across the top
(setup -22.80 ns after the route) and was withdrawn. The test-mode session
is therefore off (``TOP_ECO_TEST_HOLD = 0``), and hold in scan capture and
shift stays as the flow's tree session left it. A wider merger stretch
needs the top to be built again from placement, which this pass did not do.

Top ECO routing
---------------

The top's ECO had two sessions before its route: hold in the test modes,
then the shared repair. The first ECO of run 25 gave the route guides only
for the second session's nets, so the 74 test-mode hold cells' nets had
none, and the detailed route began with 13,177 violations and still had
146 after fifteen passes; it was stopped. The test-mode session now routes
its new cells' nets globally as well; that route began with 8,185
violations and ended clean after five passes, before the antenna repair
stopped as above.

Top supply grid
---------------

The top's DRC stand-in found 32 TopMetal2 shapes of the supply off the
kit's 5 nm grid (drawing and pin). ``flow/aradec_top/pdn.tcl`` now rounds
every coordinate to 5 nm.

Top ECO
-------

With the test-mode session off and a hold margin of 0.1 ns, the shared
repair of run 25 put ten hold cells at the merger's end of the channel,
where the legalizer found no site for them (DPL-0036), nor any decap cell
to take out beside them (``flow/aradec_top/eco_room.tcl`` took out none).
At a hold margin of 0, the repair needed no hold cell: on extracted wires
it took setup from -0.58 ns to -0.02 ns (eight cells resized, at the
enable of the merger's entry clock gate) with hold at 0.00 ns, and 19
nets were routed again along kept global routes. Three antenna rounds
left one net (7, 3 and 1 nets), and extraction after the route read setup
-0.47 ns and hold 0.00 ns.

Sign-off of run 25
------------------

Every group but DRC, on run 25's final database and GDS with run 26's
views and GDS (``build/signoff/aradec_top_25``): 23 groups pass. Open or
failed:

- slack: func and bist setup -0.537 ns at 4 endpoints, from ``out_ready``
  into the merger's entry clock gate; functional hold passes. Shift hold
  -0.149 ns (fast, 19 endpoints) at ``scan_en`` into the BIST controller's
  ``fail_seen`` registers, and capture hold -0.081 ns (fast) from
  ``u_core2/idle`` into ``u_mbist/idle_seen[2]``, which the test-mode
  session would repair.
- antenna: one net (``net1252``, Metal2, at ``u_event_sync/toggle`` SCD,
  ratio 390.69).
- ir: VSS drop 0.966% against 0.96%, at a clock delay buffer in the
  merger's end of the channel (run 21: 0.45%).
- crossings: two scan chains ended on other registers than in run 21, since
  the stitching follows placement, and the configuration's entry named
  run 21's ends. The entry now names run 25's; a second run of run 25 with
  the timing, placement, power and routing groups and the crossings
  (``--record``, ``build/signoff/aradec_top_25r``) passes crossings.
- lvs and levels: the top compares clean; the merged partition waits for
  its own PASS.

The merger's stretch is the cause of three of these: its 500 um hold the
merger at about 0.9 of the rows after the tree, which left no site for the
ECO's hold cells and diodes, and concentrates current at the drop's worst
point. The next top run sizes the merger's stretch between 500 um and the
981 um of run 25a, which overflowed at the crossing.

Late change on run 25
---------------------

``make eco-metal`` on run 25's final top mapped the patched counter onto
the spare groups as before; its timing session read the touched paths at
8.932 ns of setup slack (slow) and 0.250 ns of hold (fast). The base-layer
XOR against run 25's GDS (``make check-eco-xor``) found no difference on
256 layers, and the moved-cell case failed as it must
(``check-eco-xor-fault``). Its sign-off is in the run table's notes and in
``signoff/pending``.

Own checks on runs 25 and 26
----------------------------

On the final databases and the sign-off's netlists and parasitics of run
26 (partition) and run 25 (top):

- ``make check-decap``, ``check-spares``, ``check-clock-tree`` and
  ``check-tm2`` pass at both levels (decap share 4.49% at both, 131 and 24
  spare groups, outline 1.500:1 at 51.4% of the rows).
- ``make check-flat-timing`` fails in all 8 sessions: setup -0.537 ns
  (func and bist, slow) at the top, as its sign-off, and -0.255 ns inside
  the partitions; hold -0.188 ns (slow) and -0.161 ns (fast) from the east
  partitions' output queue into the merger's ``in_beat`` registers, seen
  flat only, since the partition's timing view has one clock-to-output arc
  for setup and hold and the top ECO's hold margin is now 0 (runs 17b and
  21: -0.053 ns at the fast corner).
- Scan shift through all 20 chains of the top after the late change
  (46,785 flops) passes, and the cut chains fail; the four-state reset
  simulation on the same netlists knows all 27 control outputs; BIST from
  the TAP passes in 10,332 cycles, reports a stuck bit in one memory alone,
  and fails when the L memories never write.

Not run on runs 25 and 26: ``make handoff`` (its views are of runs 17b and
21) and the top's DRC stand-in (run 21's figures stand).
