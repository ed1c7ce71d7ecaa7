===================================
Top, run 14: chains and test clock
===================================

Run 14 is the top built again from the committed flow with the changes
that run 12's sign-off called for, on the partition views of run 11, and
judged by ``signoff run`` with the views of run 13 (drc, lvs and mutants
left out for time). The changes and their effect are listed in the
following table.

==================================  =================================  ===================================
Change                              Run 12                             Run 14
==================================  =================================  ===================================
One clock per scan chain            func setup -9.19 ns (scan link,    no scan link between clocks; chains
                                    merger to AHB slave)               of 159, 160, 38 and 44 registers
TAP TDO register's scan enable      shift setup -8.22 ns (scan_en to   path gone
tied low                            the falling-edge register)
Functional inputs false-pathed in   shift hold -2.96 ns at 364         shift hold -0.530 ns at 1 endpoint
shift, hold session reads its       endpoints                          (scan_in[0] to the loader)
constraints with wire loads
[[allow]] and [[crossing]] lists    structure and crossings fail       both pass
==================================  =================================  ===================================

Sign-off of run 14 still misses as follows::

    setup/func/slow     -3.394 ns  u_tap/run to u_run_sync/.../stage1 (max delay 8.68 ns)
    hold/func/slow      -1.317 ns  sym_valid to u_loader/pin_valid
    hold/capture/slow   -1.430 ns  sym_valid to u_loader/pin_valid
    port_skew/shift     5.068 ns   u_tap/dr_shift[11] at 1.244 ns, mean 6.312 ns
    port_skew/func      1.034 ns   u_loader/pin_valid at 8.013 ns, mean 6.979 ns
    slew/func/slow      4.136 ns   test_mode branches into the partitions
    ir drop/VDD         1.06 %     u_mbist/wire654, against 0.96 %

Test clock skew
===============

Most of these misses have one cause. With ``test_mode`` at 1 the test clock
reaches the TAP's registers directly, after about 1.2 ns, but reaches the
decode clock's registers through the root mux and the decode tree, which
the tree builder delays to meet the partitions' insertion delay, after 6 to
8.4 ns. Hold in the shift and capture modes therefore asks for up to 7 ns
of delay between the two groups. The shift session put 17 delay cells
(11.5 ns) between the TAP's RUN register and the first stage of its
synchronizer, which then missed the functional crossing bound of 8.68 ns
by 3.39 ns. The loader's registers sit 1 ns behind the decode clock's
mean, so their input hold in the functional mode cannot be mended without
breaking the 5.6 ns input budget.

The next pass must balance the three trees in the test modes: the test
clock's own registers and the fabric clock's tree need the decode tree's
insertion delay, or the partitions' own clock latency (1.7 to 4.7 ns over
their gated branches) must come down, which would shorten the decode tree
at the top as well.

Other findings
==============

The gate-level runs of the top's bench failed from two of their four start
states (``seed3`` and ``ones``): the bench asserted the resets only 5 ns
after time zero, after the first decode clock edge, so a partition left its
random start state without reset and its write-back assertion fired. The
bench now asserts the resets at 1 ns. With that, 20 of the 24 gate-level
items pass, every run of the synthesized netlist among them; four runs of
the final netlist from the ``seed3`` start state (``reset_dec``,
``reset_t``, ``bist``, ``bist_fault``) stop at the partition's assertion
that BIST_EN never changes next to an SRAM access (core 0, at 24.66 us in
``bist``). That failure is not yet diagnosed. The macros check failed on the
partition's obstructions, since run 14 was placed and routed with run 11's
abstract and judged with run 13's.

Run 16
======

Run 16 is the top built again from synthesis with the changes that run 14
called for, on the partition views of run 13 with a new abstract, and
judged by ``signoff run`` with the views of run 15 (every check but the
DRC and LVS decks and the mutants). The abstract of run 15 is identical to
the one the top was built with, since it no longer follows the partition's
routing.

The changes are as follows.

- Latency trims after the tree (``flow/aradec_top/balance.tcl``). The
  registers on port paths of each clock are brought to within 0.2 ns of
  their latest leaf by delay cells ahead of the early leaf drivers (25 on
  the decode clock). Then the test clock's own branch (17 delay cells) and
  the fabric tree's test input at its root mux (11) are delayed to the
  decode tree's median in the test modes, which the script derives from the
  functional arrivals and the arrivals at the root muxes' two inputs. At
  the tree the test-mode medians were 9.30 ns (decode), 9.15 ns (fabric)
  and 9.23 ns (test clock), against 9.34, 4.30 and 1.21 ns before.
- ``test_mode`` is repaired with its case analysis lifted, and a second
  repair limits wires to 600 um.
- The vertical channel's two TopMetal2 supply lines fill the channel (27
  and 17 um wide), since each is fed from one bar only.
- The partition's abstract covers Metal1 to Metal5 whole, with a window at
  each pin (``flow/lib/abstract.py``), in 288 rectangles instead of about
  873,000. Detailed routing with its antenna rounds took 36 minutes on 6
  threads (a first attempt on 4 threads was killed by the kernel for
  memory after 43 minutes, while the top's DRC decks of run 14 ran), and
  the GDS merge took 16 seconds instead of 36 minutes.
- Density fill is cleared from the supply lines' via stacks
  (``flow/aradec_top/fill_supply.tcl``, 3,285 shapes), after sign-off found
  two shorts to Metal5 fill south of the partitions. The fill stage of run
  16 was run again with it; routing and netlist are unchanged.

The following table compares the two runs.

==================================  ===========================  ===========================
Item                                Run 14                       Run 16
==================================  ===========================  ===========================
Func setup WNS                      -3.394 ns                    -0.930 ns (out_ready into the
                                                                 merger's write pointer)
Hold WNS, worst mode                -1.430 ns (capture)          -0.613 ns (capture, haddr into
                                                                 the AHB slave)
Shift-mode port skew                5.068 ns at 391 registers    1.178 ns (1.5 ns allowed)
Decode-clock port skew, func        1.034 ns at 12 registers     0.761 ns at 29 registers
Clock-pin slew, typical             465 ps at 27 pins            403 ps at 22 pins
Slew and capacitance                18 and 6 pins over           none over
Static drop, VDD / VSS              1.062% / 0.964%              0.87% / 0.91%
Partition abstract (macros)         differs from the layout's    pass
Gate-level bench                    20 of 24                     24 of 24
==================================  ===========================  ===========================

The trims held the decode clock's port registers within 0.5 ns with
placement parasitics, but after routing the merger's output registers
arrive at 8.34 ns against a mean of 7.58 ns. The trim must be read again
after routing, or made with a margin. The remaining setup miss is an input
path from ``out_ready`` through the merger's pointer logic, and the hold
misses are the merger's pointer into its own entry clock gates and AHB
inputs in the capture mode. The clock-pin slew miss is the BIST
controller's gated fail branch, whose leaf the tree builder left with
long wires.
