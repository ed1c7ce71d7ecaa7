=============================
Design repairs, run 37
=============================

Four faults were found in the top after the clean rebuild of runs 34 and
36, and one budget was weaker than the statement of work asks. Commit
``67151fc`` mends them in the RTL, the constraints, the late change's patch
and the sign-off configurations, and commit ``daef58c`` adds the bench
cases. None of this has been laid out yet. This record gives each fault,
its mend and the checks that ran on it, then the state of the new layout.

Faults and mends
================

The faults and their mends are listed in the following table.

==========================  ============================================  ============================================
Fault                       Cause                                         Mend
==========================  ============================================  ============================================
CTRL shadow cleared         shadow_rst_n = dec_rst_n & hresetn_seen,      The shadow is reset by the decode reset
asynchronously by the       with hresetn_seen from a reset synchronizer,  alone and loads the reset values on dec_clk
fabric reset while every    which asserts at once. The cores'             while a two-flop synchronizer of the fabric
core samples it             cfg_max_iter_pin and cfg_early_stop_pin (20   reset's level is low. The hold registers
                            bits, decode reset only) take the shadow on   have no reset and do not load during the
                            every edge, so a frame could start with a     fabric reset
                            mix of bits
hresetn had 6.0 ns of       the pin reached the decode domain's reset     hresetn is sampled by a plain hclk register
input budget, not the       synchronizers within the 8.68 ns crossing     (fabric_rst_level_n), whose output the
bus's 9.4 ns                bound                                         decode domain takes up. The pin ends at hclk
                                                                          registers
BIST RUN written during     the edge detector's synchronizer is reset     The decode side gives a ready level after
dec_rst_n kept, and no run  with the decode domain and takes the level    its settling count, and the TAP, behind a
started                     at the release as its reference               two-flop synchronizer on tck, holds RUN at 0
                                                                          while it is low
Late change: a write of     count_full = &error_count gated only the      The next count is forced to all ones behind
0xFFFF in an increment's    enable, and the adder still added 1 to the    the adder when the value that the increment
cycle gave 0x0000           written 0xFFFF                                is added to is all ones
Power judged over the       no [power] table, so the whole workload with  from_ns and to_ns on the bench's FIGURE
whole workload              its lead-in and drain gave the activity       steady_from_ns and steady_to_ns in all three
                                                                          configurations
==========================  ============================================  ============================================

The reset-domain crossings are not judged by the sign-off command, so
``make check-rdc`` lists them: the top's and the partition's RTL, flattened
by Yosys to bit-level cells with ``test_mode`` at 0, gives each register
with an asynchronous reset the reset ports that can change it without a
clock edge, and every register that a foreign reset can change feeding one
of them must be covered by an entry of ``flow/check/rdc_crossings.toml``
with its reason. Registers without a reset are counted and not judged.

::

    registers (bits)                         47,319
    judged (asynchronous reset or set)        2,677
    crossings                                    29 (6 entries, all covered)
    RDC PASS

Its fault case, the shadow cleared asynchronously as before (a patch in
``tests/cases``), fails on exactly the 20 core registers::

    UNCOVERED -  u_core0.u_sched.cfg_early_stop_pin    u_cfg_sync.cfg_early_stop     hresetn
    UNCOVERED -  u_core0.u_sched.cfg_max_iter_pin[0]   u_cfg_sync.cfg_max_iter[0]    hresetn

The listing also shows the frame-error toggle, which the decode reset
cannot clear, enabled by the merger's accepted last beat, which it clears:
an event whose beat meets the decode reset's assertion is lost with its
frame. It is covered with that reason.

Bench cases
===========

The new cases and what they gave on the old RTL (commit ``d874056``) and on
the repaired RTL are listed in the following table.

=============================  =================================================  ===========
Case                           Old RTL                                            Repaired
=============================  =================================================  ===========
``bist``: 1 written to         "BIST_CTRL captured 1, expected the written 0",    pass
BIST_CTRL during 3 us of       then the watchdog: RUN reads 1 and no run starts
``dec_rst_n``
``reset_dec``: Update-DR of a  10 errors, among them "Update-DR -150.0 ns ...     pass (15
write of 1 swept from -3 to    10.0 ns after the release of dec_rst_n: RUN reads  refused, 18
+10 tck periods around the     1 but no run started"                              started)
release, 0.4 tck steps
patched ``ahb``: 0xFFFF        "write ffff in the hclk cycle of an increment      pass
written in the increment's     gave 0000 on read 1 after it, expected ffff"
cycle
=============================  =================================================  ===========

On the repaired RTL: top bench 17 of 17 and coverage 4 of 4, partition bench
15 of 15 and coverage 3 of 3 (``--only lock,design,bench,coverage``); top
mutants 30 of 30 and 20 of 20, partition 29 of 30 and 19 of 20, its two
survivors (27 and 98) those that ``make proofs`` shows to change no port;
the patched bench 17 of 17; ``make reset-sim`` (27 control outputs known)
and its fault case; ``make proofs`` and ``make proofs-fault``. The top
bench's runs take about 44 s together, 3 s more than before.

Probes of the RTL, not kept as tests, gave the figures that the interface
now states: the rising ``tck`` edge that leaves Update-DR with RUN = 1 is
followed by ``sym_ready`` falling 6 ``dec_clk`` edges later on an idle
decoder, at every one of 200 ``tck`` phases; the first beat after the
release of ``dec_rst_n`` is taken at the 8th rising edge at every one of 24
release phases; around an ``hresetn`` assertion with CTRL at 0x05, frames
accepted from one ``dec_clk`` cycle before it to about 1.4 cycles after it
(``hclk`` at 48 MHz) took either value, earlier ones the old and later ones
the reset values. On the old RTL every frame accepted up to 3.95 cycles
before the assertion took the reset values.

A copy of the bench whose check of ``sym_ready`` between frames (fewer than
four frames in flight, no BIST) fails after 4 low cycles in place of 16
passed all 17 runs, which bears out the interface's bound of 3 cycles.

A probe with ``tck`` stopped during ``dec_rst_n`` left a RUN of 1 from an
earlier run in the TAP, which starts no run after the release. The
interface states this case.

Layout
======

The partition's RTL has not changed, but its build folder did not survive,
so run 37 is the partition's clean rebuild at eight threads from commit
``d874056`` (its stage inputs are those of run 34). Its base database was
ready after 1 h 51 min, with 4,002,751 um of routed wire and 436,926 vias,
the figures of run 34's base route, so the rebuild repeats run 34 at the
pinned thread count. Its ECO rounds read the following after their
routes (the flow's own extraction), the figures of run 34's rounds:

==============  ==========  ==========  ==========
Database        Setup       TNS         Hold
==============  ==========  ==========  ==========
base, routed    -0.86 ns    -20.85 ns   -0.06 ns
round 1         -0.27 ns    -1.78 ns    -0.02 ns
round 2         -0.38 ns    -2.85 ns    +0.02 ns
round 3         +0.04 ns    0.00 ns     +0.04 ns
round 4         +0.05 ns    0.00 ns     +0.04 ns
==============  ==========  ==========  ==========

Rounds 3 and 4 ran in this build folder after a stop, from the stages
that were left (``make eco-core``, 2 h 20 min). The partition's sign-off
and the top on its views follow in section "Run 37 signed off, top run 38
and the late change".

Trial top 37t
=============

Trial top 37t is the repaired top (commit ``daef58c``) built by the
committed top flow on views of run 37's base database, in a build folder of
its own (six threads, ECO four), to see the repairs in a layout before the
partition's rounds end. The partition's base is 0.5 ns short of setup, so
the trial's slack says nothing of the release.

On its ECO's final database the slack group passed 84 of 84 items (setup
+0.166 ns, hold +0.095 ns, the partition timed by its base views), and
``sdc``, ``constrained``, ``exceptions`` and ``structure`` passed. The
crossings group passed the new entries (the fabric reset's level into its
synchronizer and into the toggle's reset synchronizer, RUN ready into its
``tck`` synchronizer) and failed 4 of 20 items on two others: the scan
chains now end on ``u_merger.out_beat[1]`` and ``u_event_sync.settle[1]``,
which the scan-output entry did not name, and ``hresetn`` in the shift-mode
entry of functional inputs matched no crossing, since the pin now reaches
only the level register, whose data pin the shift mode does not load. With
both entries mended the group passed 20 of 20.

Power and drop were judged over the steady window with the partition's
power of its own run on that base (97.7 mW, static drop 0.025%): the top
took 402.9 mW against 310.3 mW over the whole workload in run 36, and its
static drop missed (``signoff run --only power,ir``)::

    fail drop/VSS: 1.1083 % (at most 0.96), 13.3 mV at delaybuf_198_dec_clk (481.2, 1580.43)
    fail drop/VDD: 0.98783 % (at most 0.96), 11.9 mV at delaybuf_102_dec_clk (3825.36, 1575.75)

Top cells right beside a tap of the south band still sat at 7 to 8.5 mV,
so most of the drop lay along the 30 um bars, each fed by one 30 x 30 um tap
in the middle of its 905 um. The supply pins alone were then changed on
the same database and the drop judged again:

==========================  ===========  ===========
Supply pins                 VSS          VDD
==========================  ===========  ===========
one tap per segment         1.108%       0.988%
three taps per segment      0.885%       0.771%
five taps per segment       0.819%       0.758%
the whole segment           0.648%       0.677%
==========================  ===========  ===========

The flow now draws five taps per segment (commit ``54e875f``), which keeps
point feeds for the chip and 0.14 points of margin. The trial top built
again from synthesis with that flow (commit ``eae94d8``, its final stage
before the ECO) dropped the same 0.819% on VSS and 0.758% on VDD. The whole segment as
one pin would leave the bars' drop to the chip.

The late change on 37t
----------------------

The first patch of the repair gated the adder's increment at an all-ones
value, so every bit of the adder changed and the patched cone took 98
gates, 53 of them ``sg13g2_nor2_1`` against 48 free spares (FLW-0974). The
patch now forces the next count high behind the adder, which leaves the
adder and the count enable as they are: 53 gates (21 ``inv_1``, 25
``nand2_1``, 6 ``nor2_1``, 1 ``mux2_1``), 149 nets routed again to no
router violation. That routing broke the antenna rule on 14 nets (0
before), with wires from the south band to spares as far as the centre
channel (y = 1,580 um) and the vertical channel, since 25 NAND gates need 13
of the top's 24 spare groups. The
ECO stops on a new antenna violation, because diodes would change the base
layers. Jumpers from the global router's antenna repair
(``repair_antennas -jumper_only``) were tried and stopped, since the
detailed route then held about 3,000 violations after five iterations.
The mapping was then changed (commits ``6af9c0f`` to ``5384a1b``).
``patch_cone.py`` now first tries to gate one frozen net at its loads
inside the changed points' fan-in with one net of the patched module (AND,
AND NOT, OR, OR NOT), and keeps the gating that gives all 66 compared
points their patched function with the fewest new gates; copying the cone
is the fallback. For the counter it holds the frozen adder's increment
(``u_ahb/net1306``, at ``u_ahb/_142_/C`` and ``u_ahb/_234_/B1``) low while
the value that it is added to is all ones, which equals the patched RTL's
forced ones: 23 gates (the all-ones detector and one mux), 9 ``nand2_1``,
6 ``nor2_1``, 6 ``inv_1`` and 2 ``mux2_1``, all in the five spare groups
nearest the counter (x from 1,140 to 1,387 um, y from 41 to 57 um). The
search also prefers a buffered copy of an input to the port's own net:
the first try read ``hwdata[0]`` directly, and routing that port's net
again broke the antenna rule at ``hold1614/A`` (ratio 342.8 on Metal5
against 200). With the buffered copy the change routed on 37t with no
router violation and no antenna violation (0 before, 0 after). A copy of
the script whose OR gating takes the frozen net where the patched one
belongs fails its own check ("the patch does not give every compared point
its patched function").

The gating puts the detector in front of the adder's carry chain, so the
path from ``hwdata`` through the detector to ``error_count[15]`` is the
change's longest (slow corner, ``make eco-metal``'s touched-path report,
``flow/eco_metal/timing.tcl``): the input arrives at 11.3 ns, passes 1.6
to 1.9 ns of the top's hold cells, and the chain behind ``_142_`` holds
another 3 ns of them. The outcome on 37t varied with the spares' choice
alone:

==============================================  ================
Mapping on 37t                                  Worst setup
==============================================  ================
gating by a mux, wire sum                       -0.036 ns
gating by a NAND and an inverter, wire sum      -0.640 ns
the same, longest wire path shortened           -0.466 ns
gating by a mux, longest wire path shortened    -0.287 ns
gating by a mux, squared wire paths shortened   -0.171 ns
==============================================  ================

The first is kept. Hold on the touched paths was +0.30 ns in every try.
The change's setup on the final top is judged by its sign-off.

Run 37 signed off, top run 38 and the late change
=================================================

All in the clean clone at commit ``5384a1b`` (partition inputs those of
``d874056``), build folder of its own.

Partition run 37. ``signoff run signoff/aradec_core.toml --record`` (7
jobs): SIGNOFF PASS, 29 groups passed; frozen, rebuilt, levels, faults and
record not applicable. The figures are run 34's but for power, now over
the steady window: setup +0.054 ns (``g_slot[7].u_var/zero_stored`` into
``g_lane[0].u_lane/lane_input[3]``), hold +0.044 ns, 84 of 84 slack items;
power 98.06 mW (74.65 mW over the whole workload in run 34), static drop
0.0244% (VSS) and 0.0212% (VDD) against 0.64%; DRC clean (862 rules and
density, 5,609 s); LVS 11 of 11; bench 15 of 15; coverage 100% (835 lines,
521 branches); mutants 29 of 30 and 19 of 20; gatesim 24 of 24. The run
wrote the partition's figures to ``runs/signoff.csv`` (only power changed).

Top run 38. ``make views-core eco-top eco-metal`` on run 37's final
database: the views one corner a session (``views_fast``, ``views_typ``,
``views_slow``), the top from synthesis at eight threads with five taps per
bar segment, its ECO at four. The reset repeater stage put one repeater
halfway along the 3,027 um route to ``u_core1/rst_n`` and resized six
buffers. The ECO's route read -0.17 ns of setup, the trim swapped 2 cells
and left no endpoint short of its margin, and the last route read -0.02 ns
(setup) and +0.09 ns (hold) on the flow's extraction. Build time from the
views to the top's GDS: about 1 h 30 min.

Sign-off of run 38: ``signoff run signoff/aradec_top.toml --record`` (4
jobs): SIGNOFF PASS, 30 groups passed; setup +0.068 ns (bist, slow, from
``out_ready`` into a merger entry's clock gate), hold +0.058 ns (bist,
fast, ``sym_data[0]`` into ``u_loader/pin_data[0]``), slack 84 of 84,
crossings 20 of 20 with the scan-chain ends of the scan-output entry,
404.5 mW over the steady window, static drop 0.805% (VSS) and 0.792% (VDD)
against 0.96% with five taps per bar segment, DRC clean (862 rules and
density, 5,848 s), LVS 10 of 10, levels with run 37's PASS. It wrote the
top's figures to ``runs/signoff.csv``.

The late change on run 38: the same gating as on 37t (``u_ahb/net1308``
at ``_142_/C`` and ``_234_/B1``, 23 gates, 65 nets routed again), no
router or antenna violation, touched paths -0.225 ns setup and +0.318 ns
hold by ``flow/eco_metal/timing.tcl``. ``signoff run
signoff/aradec_top_eco.toml`` (4 jobs): SIGNOFF FAIL, 30 groups passed
(frozen 11 of 11, equivalence 6 of 6, patched bench 17 of 17, DRC clean);
slack failed 82 of 84 items (setup -0.222 ns, ``hwdata[10]`` into
``u_ahb/error_count[15]``, func and bist, slow, 1 of 1,058 endpoints) and
record 15 of 20 (the recorded late change is run 32's). On the frozen top
that endpoint had +1.349 ns; the change adds the detector (0.81 ns of
spares) in front of the adder's whole carry chain, and its leaf net
``u_ahb/_163_`` sits behind the top's hold cell ``hold1581`` (0.68 ns).
Reading the leaf before that cell, or a top flow that keeps the counter's
paths free of hold cells, are the next steps; neither was tried.

Own checks on runs 37 and 38: decap 4.48% and 4.38%, spare groups 131 and
24, clock tree and outline, TopMetal2 spacing, flat timing 8 of 8 (worst
setup +0.048 ns, hold +0.042 ns), each with its fault case (10 of 10);
``make check-eco-xor``: no difference on the base layers, and a moved cell
fails. Not run on these layouts: the hand-off views, the netlist
simulations (scan, reset, BIST) and ``make signoff``.
