=================================================
Five taps per net and the late change, runs 39
=================================================

Three changes were made for the top's next layout. The top's supply is fed
by five TopMetal2 taps per supply net, one in the middle of each bar
segment, as the requirements ask, in place of five taps per segment (25 per
net). The locked limits now share the static drop as 0.32% in the partition
and 1.28% at the top. The late change's mapping onto spare cells moved from
a gate at the adder's increment to an OR of the all-ones detector into each
count bit at its register, and the top has ten spare groups at the counter
in place of five.

Partition run 39
================

Run 39 is the partition's clean rebuild from committed files in a clean
clone at commit ``8172ff8``, whose partition stage inputs are those of run
37, on 8 threads (``make eco-core``). The base database was routed after
64 minutes. The fourth ECO round's own extraction read setup +0.05 ns and
hold +0.04 ns, as in runs 34 and 37.

Taps
====

With five taps per segment, trial top 37t dropped 0.819% (VSS) and 0.758%
(VDD) over the workload's steady window, and with one tap per segment
1.108% and 0.988%, most of it along the bars. That is within the new top
share of 1.28%.

Trial top 39t is the top of commit ``4a8af07`` (one tap per segment) on
views of run 39's base database, 6 threads, ECO 4 threads. The figures
that follow are from it.

- ``signoff run signoff/aradec_top.toml --only power,ir`` over the steady
  window: 402.9 mW for the block. The drop was 1.108% on VSS (13.3 mV at
  ``delaybuf_200_dec_clk``) and 0.999% on VDD (12.0 mV at
  ``delaybuf_102_dec_clk``), against 1.28%. The first such run gave the
  partitions no power, 12.2 mW in all, and a drop of 0.671%. The
  partition's power run on the base database was partial (``--only
  power,ir``: 97.69 mW, drop 0.025% and 0.021% against 0.32%). With that
  report, the top's run noted that a partition's power was only what
  Liberty and ``power.macro_mw`` state. The figure above is therefore from
  a copy of the configuration, not committed, that adds 97.689 mW to each
  partition by ``power.macro_mw``.
- The outline check (``make check-clock-tree-top``) counts 5 taps per net,
  one in each of 5 bar segments, and passes at slow and fast.
  - Its fault case fails on the damaged copy with a sixth VDD tap (``VDD
    has 6 TopMetal2 taps in 5 bar segments (2, 1, 1, 1, 1)``).
  - A copy made by a scratch script with the earlier grid's 25 taps per
    net fails on both nets (``25 in 5 bar segments (5, 5, 5, 5, 5)``).

Late change
===========

On run 38 the late change held the adder's increment low behind the
all-ones detector, 23 spare gates. The detector's output then ran through
the whole carry chain and its hold cells, and sign-off read setup -0.222 ns
at ``u_ahb/error_count[15]``, which had +1.349 ns before the change.
``patch_cone.py`` now takes the gating that leaves the fewest frozen cells
after the patched net, and then the one with the fewest gates. A new form
gates each changed point's own net at the register. Here it is the
detector ORed into each of the 16 count bits, as NOR and inverter,
inverter and NAND, or a mux, balanced to a spare group's make-up. On
``ahb_regs`` synthesized alone it gave 45 gates, and its own signature
check passed.

- Trial top 39t, five spare groups at the counter: 48 gates (16 inverters,
  8 muxes, 9 NAND2, 15 NOR2). Ten of them went to groups 0 and 2, 750 to
  1,050 um from the counter. The touched paths read setup -1.335 ns at
  ``u_ahb/error_count[13]``, where a NOR2 and an inverter in those groups
  drove 0.17 and 0.18 pF (1.65 and 2.06 ns).
- Trial top 39u, the top of commit ``7a266ef`` with ten groups at the
  counter, 50 um apart, on the same views:
  - The same 48 gates all lie in groups 1 and 19 to 26 (x from 1,038 to
    1,383 um).
  - 130 nets were routed again, with no routing violation and no antenna
    violation.
  - The touched paths read setup +1.817 ns (slow) and hold +0.305 ns
    (fast).
  - ``signoff run signoff/aradec_top_eco.toml --only
    slack,equiv,frozen``: slack 84 of 84 (setup +0.150 ns, hold +0.056
    ns, the whole top), equivalence 6 of 6, frozen 11 of 11.
  - ``make check-eco-xor``: no difference on 256 layers. Its fault case
    fails as it must.

Top run 40 and late change 40L
==============================

Run 40 is the top of commit ``7a266ef`` from synthesis on run 39's final
views in the same clone, 8 threads, ECO 4 threads. Its ECO route read
setup +0.10 ns and hold +0.09 ns on its own extraction. Partition run 39's
full sign-off run said SIGNOFF PASS (29 groups, DRC clean in 2,703 s, LVS
11 of 11), with every recorded figure equal to run 37's.

- ``--only slack,crossings,clocks``: slack 84 of 84 (setup +0.189 ns,
  hold +0.070 ns), crossings 20 of 20, clocks 32 of 32.
- ``--only power,ir``: 404.4 mW over the steady window, the partitions'
  392.2 mW taken from run 39's own run. The drop was 1.080% on VSS (13.0
  mV at ``delaybuf_197_dec_clk``) and 0.990% on VDD (11.9 mV), against
  1.28%.
- ``make check-clock-tree-top``: five taps per net, one in each bar
  segment, at slow and fast.
- Late change 40L: 48 gates in groups 1 and 19 to 26 (x from 1,040 to
  1,383 um), 130 nets routed again with no routing or antenna violation.
  The touched paths read setup +1.083 ns and hold +0.308 ns.
  ``signoff run signoff/aradec_top_eco.toml --only
  slack,equiv,frozen,antenna,routing`` passed every group named (slack 84
  of 84, setup +0.189 ns, hold +0.070 ns). ``make check-eco-xor`` found no
  difference, and its fault case failed as it must.

The full sign-off runs of the top and the late change were not run in this
pass.
