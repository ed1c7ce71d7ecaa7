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

=========================  ==========================================  ==========================================
Fault                      Cause                                       Mend
=========================  ==========================================  ==========================================
CTRL shadow cleared        ``shadow_rst_n = dec_rst_n & hresetn_seen``  The shadow is reset by the decode reset
asynchronously by the      with ``hresetn_seen`` from a reset          alone and loads the reset values on
fabric reset while every   synchronizer, which asserts at once. The    ``dec_clk`` while a two-flop synchronizer
core samples it            cores' ``cfg_max_iter_pin`` and             of the fabric reset's level is low. The
                           ``cfg_early_stop_pin`` (20 bits, decode     hold registers have no reset and do not
                           reset only) take it on every edge, so a     load during the fabric reset.
                           frame could start with a mix of bits
``hresetn`` had 6.0 ns     the pin reached the decode domain's         ``hresetn`` is sampled by a plain
of input budget, not the   reset synchronizers within the 8.68 ns      ``hclk`` register (``fabric_rst_level_n``)
bus's 9.4 ns               crossing bound                              whose output the decode domain takes up;
                                                                       the pin ends at ``hclk`` registers
BIST RUN written during    the edge detector's synchronizer is reset   The decode side gives a ready level
``dec_rst_n`` kept, and    with the decode domain and takes the level  after its settling count, and the TAP,
no run started             at the release as its reference             behind a two-flop synchronizer on
                                                                       ``tck``, holds RUN at 0 while it is low
Late change: a write of    ``count_full = &error_count`` gated only    ``count_full = &error_base``, and the
0xFFFF in an increment's   the enable, and the adder still added 1     increment is gated by it too
cycle gave 0x0000          to the written 0xFFFF
Power judged over the      no ``[power]`` table, so the whole          ``from_ns``/``to_ns`` on the bench's
whole workload             workload with its lead-in and drain gave    ``FIGURE steady_from_ns`` and
                           the activity                                ``steady_to_ns`` at all three
                                                                       configurations
=========================  ==========================================  ==========================================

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
pinned thread count. Its four ECO rounds follow.
