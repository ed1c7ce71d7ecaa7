==========
Run table
==========

The following table lists the runs that decided something, newest last.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates and the setup
uncertainty, from placement parasitics and ideal clocks, so hold is not
repaired before the clock tree. A dash marks a figure that the stage does not
give.

====  =========================  ===========  ===============  ========  =========  ========  =========  =====  ===============
Run   Level and commit           Stage        Cells            WNS (ns)  TNS (ns)   Hold      Overflow   DRC    Area
====  =========================  ===========  ===============  ========  =========  ========  =========  =====  ===============
1     model, 2b8debe             \-           \-               \-        \-         \-        \-         \-     \-
2     aradec_core, 1cb6261       synthesis    36,696           \-        \-         \-        \-         \-     864,563 um2
3     aradec_core, 1cb6261       placement    43,538           +0.84     0.00       not run   10.3% est  \-     2109.6 x 1406.2
4     aradec_top, 4c4fc28        placement    2,566            +0.852    0.00       +0.107    0          \-     3764.6 x 2612.0
5     aradec_core, e7b5329       clock tree   \-               -0.99     \-         +0.03     \-         \-     2109.6 x 1406.2
6     aradec_core, 8143666       global rte   \-               -0.65     \-         +0.03     49         \-     2109.6 x 1406.2
7     aradec_top, 8143666        clock tree   \-               -10.67    \-         -7.85     \-         \-     3764.6 x 2612.0
8     aradec_top, d0b28fd        global rte   \-               +0.02     \-         +0.03     0          \-     3764.6 x 2612.0
9     aradec_core, b85a1ab       global rte   \-               +0.077    0.00       +0.03     0          \-     2109.6 x 1406.2
10    aradec_top, b85a1ab        global rte   \-               +0.06     \-         +0.03     0          \-     3764.6 x 2612.0
11    aradec_core, 7e87d6c       sign-off     36,858 synth     -0.769    -15.87     -0.188    0          0 rte  2109.6 x 1406.2
12    aradec_top, 63c375e        sign-off     \-               -9.193    -22.86     -2.956    0          0 rte  4269.6 x 2952.2
13    aradec_core, ce70d89       ECO          \-               -0.319    -5.86      -0.015    0          0 rte  2109.6 x 1406.2
14    aradec_top, 7dcffbd        sign-off     \-               -3.394    -8.75      -1.430    0          0 rte  4269.6 x 2952.2
15    aradec_core, 1d5cb56       ECO          \-               -0.319    -5.86      -0.015    0          0 rte  2109.6 x 1406.2
16    aradec_top, 9f40fe4        sign-off     \-               -0.930    -2.53      -0.613    0          0 rte  4269.6 x 2952.2
17    aradec_core, 15f9d30       routed       \-               -1.40     -177.28    -0.27     0          0 rte  2245.4 x 1496.9
17b   aradec_core, c01df42       ECO          36,853 synth     -0.297    -10.27     +0.017    0          0 rte  2245.4 x 1496.9
18    aradec_top, 7414c8c        trial        \-               -0.812    -2.53      -0.351    \-         \-     4269.6 x 2952.2
19    aradec_top, 5558a6d        trial        \-               -0.794    -1.40      -0.201    \-         \-     4269.6 x 2952.2
20    aradec_top, 66e30de        sign-off     \-               -0.064    -0.06      -1.058    0          0 rte  4550.9 x 3133.6
21    aradec_top, fdc4981        sign-off     \-               -0.021    -0.02      -0.177    0          0 rte  4550.9 x 3133.6
22    aradec_top, 2e24179        sign-off     \-               -0.514    -0.82      -0.172    0          0 rte  4550.9 x 3133.6
22e   aradec_top, 23e996d        ECO trial    \-               -0.393    -0.79      -0.082    0          0 rte  4550.9 x 3133.6
23    aradec_core, d7b4643       ECO          36,865 synth     -0.393    -5.06      -0.045    0          0 rte  2245.4 x 1496.9
24    aradec_top, 5a5441e        global rte   \-               +0.44     \-         -0.01     67         \-     4550.9 x 3133.6
25a   aradec_top, 6840ae0        global rte   \-               +0.43     \-         -0.06     407        \-     4550.9 x 3133.6
25    aradec_top, f3c7f28        sign-off     \-               -0.537    -1.15      -0.170    0          0 rte  4550.9 x 3133.6
26    aradec_core, fc1d8d7       sign-off     36,865 synth     -0.250    -1.78      -0.024    0          0      2245.4 x 1496.9
27    aradec_core, d5e13ec       ECO          \-               -0.39     -4.33      +0.04     0          0 rte  2245.4 x 1496.9
27    aradec_top, 03a1d14        sign-off     \-               -0.217    -0.24      -0.108    0          0 rte  4550.9 x 3133.6
28    aradec_core, e73b5ae       sign-off     36,865 synth     -0.076    -0.23      pass      0          0      2245.4 x 1496.9
29    aradec_core, fa66c53       ECO          \-               +0.10     0.00       +0.03     0          0 rte  2245.4 x 1496.9
29    aradec_top, 8ef1407        sign-off     \-               +0.107    0.00       +0.082    0          0 rte  4550.9 x 3133.6
30    aradec_core, 710cc96       sign-off     36,865 synth     +0.044    0.00       +0.049    0          0      2245.4 x 1496.9
31a   aradec_top, 7e4d798        ECO trial    \-               -0.09     -0.09      +0.11     0          0 rte  4550.9 x 3133.6
31b   aradec_top, 8361c68        ECO trial    \-               +0.14     0.00       +0.11     0          0 rte  4550.9 x 3133.6
31    aradec_top, 5c005b7        sign-off     \-               +0.106    0.00       +0.089    0          1      4550.9 x 3133.6
32    aradec_top, 2666b7b        sign-off     \-               +0.105    0.00       +0.088    0          0      4550.9 x 3133.6
33    aradec_top, 0518e8c        sign-off     \-               +0.202    0.00       -0.054    0          \-     4550.9 x 3133.6
33c   aradec_top, 7cdfd2b        sign-off     \-               -0.086    -0.09      +0.015    0          0      4550.9 x 3133.6
33d   aradec_top, 2d9d6c9        slack only   \-               +0.047    0.00       +0.003    0          \-     4550.9 x 3133.6
34    aradec_core, a4364d6       ECO rnd 2    \-               -0.38     -2.85      +0.02     0          0 rte  2245.4 x 1496.9
34    aradec_core, 6e78c04       ECO rnd 3    \-               +0.04     0.00       +0.04     0          0 rte  2245.4 x 1496.9
34    aradec_core, 132686c       sign-off     36,865 synth     +0.054    0.00       +0.044    0          0      2245.4 x 1496.9
35    aradec_top, 6e78c04        slack only   \-               -0.009    -0.01      -0.014    0          \-     4550.9 x 3133.6
35t   aradec_top, 132686c        slack only   \-               +0.150    0.00       +0.024    0          \-     4550.9 x 3133.6
36    aradec_top, 132686c        sign-off     \-               +0.123    0.00       +0.025    0          0      4550.9 x 3133.6
37    aradec_core, d874056       global rte   \-               -0.54     \-         -0.03     0          \-     2245.4 x 1496.9
37t   aradec_top, daef58c        trial        \-               +0.166    \-         +0.095    0          \-     4550.9 x 3133.6
37    aradec_core, 5384a1b       sign-off     36,865 synth     +0.054    0.00       +0.044    0          0      2245.4 x 1496.9
38    aradec_top, 5384a1b        sign-off     \-               +0.068    0.00       +0.058    0          0      4550.9 x 3133.6
38L   aradec_top, 5384a1b        late change  \-               -0.222    -0.22      +0.058    0          0      4550.9 x 3133.6
39    aradec_core, 8172ff8       sign-off     36,865 synth     +0.054    0.00       +0.044    0          0      2245.4 x 1496.9
39t   aradec_top, 4a8af07        power, IR    \-               \-        \-         \-        0          \-     4550.9 x 3133.6
39u   aradec_top, 7a266ef        late change  \-               +0.150    0.00       +0.056    0          \-     4550.9 x 3133.6
40    aradec_top, 7a266ef        sign-off     \-               +0.189    0.00       +0.070    0          0      4550.9 x 3133.6
40L   aradec_top, 7a266ef        late change  \-               +0.189    0.00       +0.070    0          \-     4550.9 x 3133.6
41    aradec_top, 244fb12        sign-off     \-               +0.055    0.00       +0.111    0          0      4550.9 x 3133.6
41L   aradec_top, 244fb12        late change  \-               +0.055    0.00       +0.111    0          0      4550.9 x 3133.6
R1    aradec_core, 4644da0       release      36,865 synth     +0.054    0.00       +0.044    0          0      2245.4 x 1496.9
R1    aradec_top, 4644da0        release      \-               +0.055    0.00       +0.111    0          0      4550.9 x 3133.6
R1L   aradec_top, 4644da0        release      \-               +0.055    0.00       +0.111    0          0      4550.9 x 3133.6
42a   aradec_core, e206fab       ECO rnd 5    \-               \-        \-         \-        0          0 rte  2245.4 x 1496.9
42    aradec_core, 10b3447       release      36,865 synth     -0.038    -0.04      +0.047    0          0      2245.4 x 1496.9
43    aradec_top, 10b3447        built        \-               \-        \-         \-        \-         \-     4550.9 x 3133.6
43L   aradec_top, 10b3447        built        \-               \-        \-         \-        \-         \-     4550.9 x 3133.6
44t   aradec_top, 76f6312        trial        \-               \-        \-         \-        \-         0 ant  4550.9 x 3133.6
45    aradec_core, 566953f       release      36,865 synth     +0.074    0.00       +0.044    0          0      2245.4 x 1496.9
46    aradec_top, 566953f        release      \-               +0.201    0.00       +0.045    0          0      4550.9 x 3133.6
46L   aradec_top, 566953f        release      \-               +0.201    0.00       +0.045    0          0      4550.9 x 3133.6
====  =========================  ===========  ===============  ========  =========  ========  =========  =====  ===============

Run 1 is recorded in the model record. Runs 2 and 3 are the partition's
build in a clean checkout of commit 1cb6261, which CI's flow target made
(``make ci``); the timing of run 3 was read from its ``3_place.odb`` in
OpenSTA with the functional constraints. Run 4 is the top with views of an
earlier placed partition (1857.12 x 1236.06 um), so its outline is smaller
than the one that the partition of run 3 gives. Its hold figure is the fast
corner's. "Overflow" of run 3 is the global placer's estimate of overflowed
routing tiles, and of run 4 a trial global route.

Runs 5 to 10 are the first full pass, made on this machine from the named
commits with uncommitted flow settings that the next commit carries; the
records say which. Run 5 is the partition's first clock tree with the
functional constraints, before ``bist_en`` was registered, and run 6 the
one after; their WNS is after the flow's repair at the clock tree stage,
and run 6 stopped in global routing with the overflow that the record
"Partition global routing" explains. Runs 7 and 8 are the top with trial
views of the partition taken after its clock tree; run 7 stitched the
chains by location alone, and run 8 stopped in pin access (record "Top
scan chains and shift-mode hold"). Run 9 is the partition placed again with D one
site in, chains ending on reset registers and the spare squares by nearest
row; its figures are at global routing after the flow's repair. Run 10 is
the top with the per-shape partition abstract, which routed globally with
no overflow; its incremental route after repair stopped (``GRT-0232``),
and the top now repairs after the clock tree instead. Hold figures from
run 5 on are after the flow's hold repair at both corners.

Runs 11 and 12 are the first full pass to a filled GDS, judged by a full
``signoff run`` of each level; their timing figures are sign-off's, with
extracted parasitics, at the slow corner for setup and the worst corner and
mode for hold, and "DRC" is the router's own count. Run 11 is run 9
continued through detailed routing (54 minutes on 10 threads, three
iterations to no violation, then three rounds of antenna repair), fill and
GDS. Its full sign-off run took 122 minutes at 6 jobs. Its misses are setup
in the functional and BIST modes, hold on scan inputs, a few slew and
capacitance pins, the skew of one port register and the metal densities of
the kit's deck (every other rule is clean, and LVS matches); the open-items
list gives the figures. Run 12 is the top with views of run 11, built with
the spare tie nets of 63c375e but still the port constraints of 7e87d6c
(scan inputs false-pathed rather than held at 0 in the functional mode);
its sign-off read the constraints of 63c375e. Its setup figure is a scan
link between clock domains that the functional mode times through the scan
data pin, and its hold figure is the shift mode's (record "Top routing, first full pass"). The records "Partition
clock tree, first full pass", "Partition global routing", "Top scan chains
and shift-mode hold" and "Top routing, first full pass" explain the runs of
this pass.

Run 13 is the partition's ECO stage on run 11's routed database (record
"Partition ECO, run 13"): repair with extracted, corner-scaled parasitics,
a full route again (37 minutes on 10 threads to no violation, then two
rounds of antenna repair) and the project's own density fill. Its figures
are sign-off's; its "Overflow" is the global route of the second routing.
Run 14 is the top built again from commit 7dcffbd with single-clock scan
chains and the new test-mode constraints, on run 11's partition views, and
judged with run 13's (record "Top, run 14: chains and test clock"); its
sign-off left out the DRC and LVS decks and the mutants for time. Its TNS
is the functional mode's setup total, and its hold figure is the capture
mode's.

Run 15 is the partition's ECO stage again, with the routing session
writing its database before the extraction, so that the router's patch
wires are kept (record "Partition ECO, run 13", section "Run 15"); a
second repair round tried in the same run was discarded. Its figures are
sign-off's. Run 16 is the top built again from synthesis at commit
1b3cfc7, with the fill stage run again at 9f40fe4, on run 13's partition
Liberty and the routing-independent abstract, and judged with run 15's
views (record "Top, run 14: chains and test clock", section "Run 16");
its sign-off left out the DRC deck and the mutants. Its TNS is the
functional mode's setup total, and its hold figure is the capture mode's.

Run 17 is the partition's second pass at commit 15f9d30, on the frozen
outline, with corner-scaled wire estimates and repair margins (record
"Partition second pass, run 17"). Its figures are from the ECO session's
extraction of the routed database, which reads as sign-off does; its ECO
route was killed for memory, so it has no GDS and no sign-off. Run 17b is run 17 again from its
placement with setup repaired once more after hold, after the tree and at
global route, then the ECO stage (record "Partition second pass, run 17",
section "Run 17b"); its figures are sign-off's, from a run that left out
the RTL and bench groups, the DRC deck and the mutants, and its hold
figure is the worst of every mode and corner. Run 18 is
a trial of the top at commit 7414c8c on run 15's views, judged by
sign-off's slack, clocks and electrical groups only (record "Top trims and
hold, run 18"); its TNS is the functional mode's setup total and its hold
figure the capture mode's.
Run 19 is a second trial of the top on run 15's views at commit 5558a6d,
judged like run 18 (record "Top trims and hold, run 18", section "Trial
run 19"). Runs 20 and 21 are the top built from synthesis on run 17b's
views, at commits 66e30de and fdc4981, on 8 threads, to GDS (record "Top
trims and hold, run 18", section "Runs 20 and 21"). Their sign-off left
out the RTL and bench groups, the mutants and the DRC deck. Their TNS is the functional mode's setup total and their
hold figure the worst of every mode and corner. Trials 20t and 20A stopped
at global routing and trial 20u reached the final database on run 17b's
views before its ECO; they are named in that record only.

Runs 22 to 24 are the closure pass (record "Closure pass, runs 22 to 24").
Run 22 is the top built from synthesis at commit 2e24179 on run 17b's views,
on 4 threads, with its GDS streamed at the platform's cell LEF (the
filler LEF of that commit defined two cells twice), and judged by
sign-off's corners, parasitics, slack, clocks, electrical, antenna and
routing groups only. Run 22e is the top ECO stage of commit 23e996d on run
22's final database, judged by the same groups. Run 23 is the partition
built from synthesis at commit d7b4643 on 8 threads, whose ECO and views
ran with the ECO scripts of commit 5a5441e and the platform's cell LEF for
the GDS; its figures are sign-off's. Run 24 is the top at commit 5a5441e on
views of run 23 before its ECO, on 8 threads; global routing stopped with
67 overflows (``GRT-0116``), and its WNS and hold are the estimates after
the tree. Runs 25 and 26 are the second closure pass (record "Closure
pass, runs 25 and 26"). Run 26 is run 23's routed partition with the ECO
stages of commit fc1d8d7 (global routes kept), on 6 threads, judged by a
full sign-off run: its DRC column counts the kit's main, density and extra
rules. Run 25a is the top at commit 6840ae0 on run 23's views before its
ECO, stopped at global routing (407 overflows); its WNS and hold are the
estimates after the tree. Run 25 is the top at commit 8dcf3b2 on the same
views, 8 threads, with its ECO stage at commit f3c7f28 on run 26's final
views, judged by every sign-off group but DRC. Their TNS is the functional mode's setup total, and their hold
figure the worst of every mode and corner. Runs 27 and 28 are the third
closure pass (record "Closure pass, runs 27 and 28"). The partition's run 27
is a second ECO round on run 26 (commit d5e13ec, 6 threads) that was not
kept; its figures are the ECO route's own extraction. Run 28 is the second
ECO round of commit e73b5ae on run 26's final database, on 8 threads,
judged by a full sign-off run. The top's run 27 is the flow of commit
e3ffcf2 from synthesis on run 26's views (8 threads), with its ECO stage of
commit 03a1d14 on run 28's views, judged by every sign-off group but DRC.

Runs 29 and 30 are the fourth closure pass (record "Closure pass, runs 29
and 30"). The partition's run 29 is a third ECO round (commit fa66c53, 8
threads) on run 28's final database; its figures are the ECO route's own
extraction, and its sign-off ran every group but DRC, which was stopped
once run 30 was ready (setup, hold, clocks and parasitics passed, one pin
over its capacitance limit). Run 30 is a fourth round (commit 710cc96, 8
threads) on run 29's final database, judged by a full sign-off run. The
top's run 29 is run 27's base database with the ECO stage of commit 8ef1407
on run 30's views (8 threads), judged by every sign-off group but DRC; its
hold figure is the capture mode's at the fast corner. Six ECO trials on run
27's base database with run 28's views are named in that record only.

Runs 31 and 32 are the fifth closure pass (record "Closure pass, top runs
31 and 32"), each run 27's base database with a new ECO stage on run 30's
views. Runs 31a and 31b are tries of the reset repeater (commits 7e4d798
and 8361c68, 8 threads) whose figures are the ECO route's own timing; run
31 (commit 5c005b7, 8 threads) sized the reset chain too and was judged by
a full sign-off run, whose DRC broke one rule (AFil.g). Run 32 is run 31's
ECO stage with the partitions' supply shapes as obstructions (commit
f354120, 4 threads), its GDS with the Activ fill of commit 2666b7b; its full
sign-off run says SIGNOFF PASS, DRC clean. Its hold figure is the capture
mode's at the fast corner.

Runs 33 to 36 belong to release 1.0 (record "Release 1.0: clean rebuild,
runs 33 to 36"). Run 33 is the committed top flow from synthesis on
partition run 30's views, in a clean clone (8 threads, ECO 4 threads), the
first top built from synthesis since run 27; 33 is its ECO stage of commit
0518e8c, judged with the release bars by every group but DRC, which was
stopped, and 33c (commit 7cdfd2b) an ECO stage on the same base, judged by
a full release run; 33d (commit 2d9d6c9) is another, judged by the slack
group alone. Run 33b (commit bd12c2e) was stopped in its route.
Run 34 is the partition's clean rebuild for the release (commits 2785eee
to a4364d6, which change no stage input), 8 threads: its detailed route
differs from run 30's. Its first two rows are the second and third ECO
rounds' own extraction (the first: -0.27 ns, TNS -1.78 ns, hold -0.02 ns;
the fourth: +0.05 ns, 0.00, +0.04 ns), the third its full sign-off run
(SIGNOFF PASS, written to the record without the release bars). Run 35 is
a trial top on views of run 34's third round (commit 6e78c04, 6 threads,
ECO 4), judged by the slack group alone; 35t is the same routed top after
the trim stage of commit 132686c, run by hand. Run 36 is the top on run
34's final views (commit 132686c, 8 threads, ECO 4); its first sign-off
run passed every group but the five that read the partition's report,
which the partition's concurrent run had emptied, and its full record run
after the partition's passed every group (SIGNOFF PASS, DRC clean); flat
timing of run 36 failed (record "Release 1.0: clean rebuild, runs 33 to
36", section "Record runs and flat timing of run 36").

Run 37 is the partition's clean rebuild after the repairs of record "Design
repairs, run 37" (stage inputs of run 34, 8 threads): its row is the flow's
estimate after global-route repair, and its detailed route gave run 34's
wire length and via count. Run 37t is a trial top of commit daef58c on
views of run 37's base database (6 threads, ECO 4), judged by the slack,
crossings, constraint and structure groups and by power and drop over the
steady window; its slack rests on the partition's base views.
Run 37's sign-off row is the full sign-off run of its fourth ECO round in
the clean clone at commit 5384a1b, whose partition inputs are those of
d874056 (record "Design repairs, run 37"). Run 38 is the top from
synthesis on run 37's views in the same clone, with its ECO; 38L is the
late change on run 38, whose sign-off fails setup at one endpoint.

Runs 39 and 40 belong to record "Five taps per net and the late change,
runs 39". Run 39 is the partition's clean rebuild in a clean clone (stage
inputs of run 37, 8 threads), judged by a full sign-off run (SIGNOFF PASS).
Run 39t is a trial top on views of run 39's base database (6 threads, ECO
4), judged by the power and drop groups; 39u is the same trial after the
spare change, with its late change judged by the slack, equivalence and
frozen groups. Run 40 is the top on run 39's final views (8 threads, ECO
4) and 40L its late change; run 40's full sign-off run said SIGNOFF PASS,
but its netlist failed the scan shift of top chain 0, and 40L failed the
fan-out limit. Run 41 is the top of commit 244fb12 on run 39's final views
(8 threads, ECO 4), whose full sign-off run failed only ``levels`` (the
partition's report predates a top RTL file that its bench reads), and 41L
its late change, signed off by a full run (SIGNOFF PASS).

Rows R1 and R1L are release 1.0, made by ``make signoff`` in the same
clean clone at commit 4644da0, which found every stage up to date: they
are the release run's judgement (``signoff run --release``) of partition
run 39, top run 41 and late change 41L, each SIGNOFF PASS, and every own
check passed (record "Five taps per net and the late change, runs 39",
section "Release 1.0 on runs 39, 41 and 41L").

Runs 42 to 43L belong to record "SRAM input diodes, runs 42, 43 and 43L,
and release 1.1". Run 42a is run 39's database after a fifth ECO round
that put a protection diode beside each SRAM input (commit e206fab's
flow, 8 threads); its sign-off run, stopped once the timing groups had
run, failed ``electrical`` on six SRAM input transitions. Run 42 is run
42a after a sixth ECO round that repairs them, the partition's final
layout, judged by ``make signoff`` at commit 10b3447 in the working
checkout (SIGNOFF FAIL on ``slack`` alone). Run 43 is the top on run 42's
final views and 43L its late change (8 threads, ECO 4), built by the same
release run, whose sign-off of them had not ended when the table was
written; their rows carry no figure yet.

Run 44t belongs to record "Partition-edge diodes in the top's ECO, trial
44t": a trial top on views of the partition's clock-tree stage (4 threads,
ECO 4) with the ECO stage's new diode step, whose GDS, with the
partition's content left out, has no marker in the strict antenna
reading (the DRC column); it was not judged by sign-off.

Runs 45 to 46L belong to record "Release 1.1: clock margin and trim, runs
45, 46, 46L". Run 45 is the partition's clean rebuild with the flow of
commit c785a45 (8 threads): run 42's stages and six ECO rounds, which gave
run 42's figures again, and a seventh round that gives seven lane input
registers a second clock delay. Run 46 is the top on run 45's final views
(8 threads, ECO 4) and 46L its late change. ``make signoff`` at commit
566953f built all three and passed every own check; its sign-off runs of
the three failed the ``record`` check alone, on the bench's steady window,
which the exact-latency frames of commit 76f6312 had moved (the top's and
the late change's runs were stopped during their DRC, since ``levels``
and ``record`` could not pass). The figures were renewed in runs of their
own (``--record``), and the three ``signoff run --release`` were run again
on the same databases, each SIGNOFF PASS; those runs give the rows.
