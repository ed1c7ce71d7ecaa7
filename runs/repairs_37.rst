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
pinned thread count. Its first ECO round ended as run 34's did on its own
extraction (setup -0.27 ns, TNS -1.78 ns, hold -0.02 ns), and the second
was routing when this was written. Rounds 3 and 4, the partition's views,
its sign-off (now with power over the steady window), the top on those
views with the five taps, the late change and every sign-off and own check
are left.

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
The mapping is left for the final top: one way is to rewire the adder's
increment input to a gated net, which needs an AND and the all-ones
detector alone.
