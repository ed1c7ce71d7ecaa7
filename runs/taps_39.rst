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

Full runs on run 40
===================

In a later pass the same clone, at commit ``20d9137``, ran the full
sign-off runs beside the own checks (6, 4 and 4 jobs).

- ``signoff run signoff/aradec_top.toml --record -j 6``: SIGNOFF PASS,
  30 groups. Setup +0.189 ns (``sym_data[3]`` into the loader), hold
  +0.070 ns (capture, fast), drop 1.080% (VSS) and 0.990% (VDD) against
  1.28% at 404.4 mW, DRC clean (862 rules and density, 2,866 s), LVS 10
  of 10, levels with run 39's PASS. Its figures did not go into the run
  table, because run 41 replaced the layout.
- ``signoff run signoff/aradec_top_eco.toml --record -j 4`` failed the
  ``electrical`` group (25 of 37 items) and was stopped: the inverter
  that gives the all-ones detector (``spare_22_5``) drove 23 input pins,
  against the fan-out limit of 8, in every mode and corner. The partial
  runs of the previous pass had left that group out. ``patch_cone.py``
  now copies a new gate that is over the Liberty's limit and deals its
  loads out among the copies: three inverters, 50 gates in all.
- ``make netlist-sims`` failed at ``scan-sim-top``: top chain 0 did not
  shift on run 40's netlist (the other 19 chains did). A probe of the
  chain's 160 registers showed the two registers of the frame-error
  toggle's reset synchronizer (``u_event_sync/u_toggle_reset_sync``)
  losing their data. Their asynchronous reset is the sampled ``hresetn``
  level, a scan register that shifts data in test mode. The RTL now ORs
  test mode into that reset (record "RTL freeze"), so the top was laid out
  again as run 41.
- Passed on run 40: ``check-decap``, ``check-spares``,
  ``check-clock-tree``, ``check-tm2``, ``check-rdc``, ``check-eco-xor``
  (40L) and the fault cases of each, ``handoff`` and ``handoff-fault``,
  ``model-check`` and the proofs. Not run on run 40: flat timing, and the
  netlist simulations after ``scan-sim-top``.

Top run 41 and late change 41L
==============================

Run 41 is the top of commit ``244fb12`` (the toggle's reset synchronizer
held out of reset in test mode) from synthesis on run 39's final views, in
the same clone, 8 threads, ECO 4 threads. Its ECO route read setup -1.18
ns at first; the trim stage mended ``u_loader/sym_ready`` (-0.655 ns) by
four cell swaps, and the final ECO route read setup +0.06 ns and hold
+0.10 ns on its own extraction.

- The top's chain 1 now ends on ``u_merger.out_beat[15]`` (run 40:
  ``out_beat[1]``), so the first full run failed ``crossings`` in func
  and bist on the scan output. The scan-output [[crossing]] of both top
  configurations now names it (commit ``70ce2b5``), and the group passes
  20 of 20.
- ``signoff run signoff/aradec_top.toml --record -j 6``: 29 groups pass
  and ``levels`` fails: the partition's run 39 report "says PASS, but
  changed since: rtl/top/event_sync.sv", a file that the partition's bench
  reads through the top. Setup +0.055 ns (``sym_data[3]`` into the
  loader), hold +0.111 ns (capture, fast), slack 78 of 78, clocks 32 of 32,
  electrical 37 of 37, 404.6 mW over the steady window, drop 1.112% on VSS
  (13.3 mV at ``delaybuf_205_dec_clk``) and 1.012% on VDD (12.1 mV)
  against 1.28%, DRC clean (3,404 s at 6 jobs), LVS 10 of 10.
- Late change 41L (``make eco-metal``, 2 minutes): 50 gates (18
  inverters, 8 muxes, 9 NAND2, 15 NOR2), two of the inverters copies that
  keep the detector's fan-out at 8, in groups 1 and 20 to 27 (x from 1,079
  to 1,434 um). 134 nets were routed again with no routing or antenna
  violation. The touched paths read setup +3.765 ns and hold +0.337 ns.
- ``signoff run signoff/aradec_top_eco.toml --record -j 5``: SIGNOFF PASS,
  31 groups, among them frozen 11 of 11, equivalence 6 of 6, the patched
  bench 17 of 17, electrical 37 of 37, DRC clean (3,479 s), LVS 10 of 10
  and ``levels``, which passed on the same partition report.
- Own checks, each fault case failing as it must: ``check-decap`` (4.48%
  and 4.39%), ``check-spares`` (131 and 29 groups), ``check-clock-tree``
  (five taps per net), ``check-tm2``, ``check-flat-timing`` (8 of 8: setup
  +0.048 ns at the partition's ``lane_input[3]``, recovery at the
  partitions' reset +0.913 ns, hold +0.042 ns), ``netlist-sims`` (all 20
  chains shift, 46,789 registers; reset and BIST on the netlists), the
  same scan, reset and BIST simulations on the late change's netlist,
  ``check-eco-xor`` (no difference on 256 layers), ``handoff`` and
  ``handoff-fault`` (17 read-back sessions a level).

The top's ``levels`` needed the partition's sign-off run at the present
RTL, then the top's run again, on the same layouts (next section).

Release 1.0 on runs 39, 41 and 41L
==================================

``make signoff`` ran in the same clean clone at commit ``4644da0``, whose
stage inputs are those of runs 39, 41 and 41L: every build target found
its stages up to date (0 to 1 s each), so the release judges those
databases. It took 4,956 s and passed 27 of 27 targets.

- ``signoff run signoff/aradec_core.toml --release -j 7`` (1,320 s):
  SIGNOFF PASS, 30 groups (levels, frozen, rebuilt and faults not
  applicable). Setup +0.054 ns, hold +0.044 ns, 98.06 mW over the steady
  window, drop 0.024% (VSS) and 0.021% (VDD) against 0.32%, DRC clean (590
  rules and density), LVS 11 of 11, bench 15 of 15, mutants 2 of 2.
- ``signoff run signoff/aradec_top.toml --release -j 6`` (2,654 s):
  SIGNOFF PASS, 31 groups. ``levels`` passes on the partition's new
  report. Setup +0.055 ns, hold +0.111 ns, slack 78 of 78, crossings 20 of
  20, clocks 32 of 32, 404.6 mW, drop 1.112% (VSS, 13.3 mV at
  ``delaybuf_205_dec_clk``) and 1.012% (VDD) against 1.28%, DRC clean (862
  rules and density), LVS 10 of 10.
- ``signoff run signoff/aradec_top_eco.toml --release -j 4`` (2,687 s):
  SIGNOFF PASS, 32 groups, frozen 11 of 11 and ``levels`` among them; the
  same timing, power and drop as the top.
- Own checks, each with its fault case: ``check-rdc``, ``check-eco-xor``,
  ``check-decap``, ``check-spares``, ``check-clock-tree``, ``check-tm2``,
  ``check-flat-timing`` (8 of 8 sessions: setup +0.048 ns, hold +0.042 ns
  at the fast corner), ``netlist-sims`` (on the top before the late
  change: every chain shifts, the four-state reset, BIST 10,332 cycles
  with the stuck bit reported alone), ``handoff`` and ``handoff-fault``,
  ``model-check``, ``proofs`` and ``proofs-fault``.

Strict antenna reading of runs 39 and 41L
=========================================

The kit's antenna deck was run, outside the release, in a copy edited so
that a protection diode counts only where the metal up to the layer in
question joins it (``make check-antenna-strict``, 4 threads).

- On run 41L's GDS (``ANTENNA_GDS`` the late change's, cell
  ``aradec_top``, 25 minutes): 62 markers of rule Ant.b, all in cell
  ``aradec_core``, none on the top's own nets. They lie on 14 gate
  shapes, in 7 pairs of equal ratio: 263.9, 253.9, 253.2, 221.6, 206.8,
  206.3 and 205.2 against 200.
- On run 39's GDS alone (the default, 19.5 minutes): the same 62
  markers on the same 14 shapes, and the check fails.
- The places, in the partition's coordinates, fall inside three SRAMs:
  ``u_l/u_macro`` (four pairs, x 87 to 98 um, y 1,120 to 1,160 um),
  ``u_e1/u_macro`` (x 1,901 and 2,021 um) and ``u_e2/u_macro`` (x 1,456
  um). Which pin each pair serves was not traced; the nearest pins
  are address and data inputs.
- Each of the two SRAM GDS files of the kit, run alone through the same
  deck, has no marker. So the metal that counts is the partition's
  routing into those pins. The sign-off command's antenna group passed
  the same databases; the deck in its unedited form was not run.
