=====================================
Partition wire estimates, run 17b
=====================================

Repair at global route judges the partition by ``estimate_parasitics
-global_routing``, with the layer and via values of ``flow/aradec_core/rc.tcl``.
On run 17b that estimate read the worst setup path at -0.12 ns, and OpenRCX
extraction of the routed database read it at -0.88 ns. The values were
correlated with extraction on run 17b's routed database before the ECO
(``base/5_route.odb`` with ``5_route.sdc``) and checked on the ECO's
(``eco/5_route.odb``), in OpenROAD sessions of 2 threads. Both databases
keep their global-route guides. Read from them, the estimate gave the
stage's own figure (-0.125 ns, TNS -0.27 ns). Extraction with the kit's
rules, scaled by 1.12 at the slow corner and 0.88 at the fast one as
sign-off scales it, gave -0.882 ns and TNS -57.29 ns, as in the run table.

Method
======

The global-route length of every net on each layer, and its count of each
via, were read from the estimate itself, with one layer or via at a time
given a unit value and the rest none. Rebuilt from these, the estimate's
own capacitance and resistance came back within 0.1%. Wire capacitance and
summed resistance of each net were then fitted to extraction by least
squares, once over the 38,498 nets with at least 20 um of wire and once
over the 460 nets on the failing paths of the 300 worst setup endpoints.
The global-route lengths of Metal3 to Metal5 agree with the routed wires
within 2%. Metal2 carries twice the routed length in the estimate, which
counts the pin connections there, so its fitted capacitance is low.

Results
=======

The following table lists the values per um of global-route wire (kohm and
pF) and per via (kohm). The fit on the failing nets is the one taken into
``rc.tcl``, and the ratio is to the platform's value. The net count is of
failing nets by their dominant routed layer.

==========  ===========  ===========  ===========  =====  ====
Value       Platform     All nets     Failing      Ratio  Nets
==========  ===========  ===========  ===========  =====  ====
Metal2 C    1.691E-04    1.134E-04    1.233E-04    0.73   93
Metal3 C    1.828E-04    1.561E-04    1.588E-04    0.87   215
Metal4 C    1.665E-04    1.615E-04    1.607E-04    0.97   93
Metal5 C    8.574E-05    1.556E-04    1.772E-04    2.07   59
Metal2 R    2.535E-03    7.28E-04     5.25E-04     0.21   93
Metal3 R    1.543E-03    5.09E-04     4.03E-04     0.26   215
Metal4 R    6.314E-04    5.12E-04     5.20E-04     0.82   93
Metal5 R    6.841E-04    4.56E-04     4.58E-04     0.67   59
Via1        2.0E-03      1.69E-02     1.55E-02     7.8    \-
Via2        2.0E-03      8.79E-03     1.34E-02     6.7    \-
Via3        2.0E-03      1.60E-02     1.58E-02     7.9    \-
Via4        2.0E-03      2.10E-02     2.29E-02     11.5   \-
==========  ===========  ===========  ===========  =====  ====

The platform's values come from small designs with little Metal5. Its
Metal5 capacitance is half of extraction's, and its vias are a tenth of
the 20 ohm a cut of the kit's technology LEF, which OpenRCX uses. The
failing path, from ``u_sched/var_zero`` through the variable slots into
the lane inputs, runs its long nets on Metal4 and Metal5. For example
``net28973`` (598 um of Metal4, 698 um of Metal5) was estimated at
0.196 pF and extracted at 0.256 pF, so the path read fast.

The following table compares the estimate with extraction before and after
the change. Each of the 20 worst paths of the extraction was estimated
along the same pins, and the gap is the estimated slack less the extracted
one (ns).

======================================  ========  ========  =========
Figure                                  Platform  Fitted    Extracted
======================================  ========  ========  =========
Base, worst setup slack                 -0.125    -0.624    -0.882
Base, setup TNS                         -0.27     -21.76    -57.29
Base, worst path (``g_lane[6]``)        +0.254    -0.624    -0.882
Base, its data path delay               7.039     7.575     7.994
Base, mean setup gap of 20 paths        1.175     0.331     \-
ECO, worst setup slack                  -0.307    -0.470    -0.297
ECO, mean setup gap of 20 paths         0.613     0.331     \-
Base, fast corner, worst hold slack     +0.013    -0.143    -0.125
Base, mean hold gap of 20 paths         0.174     -0.031    \-
======================================  ========  ========  =========

The fit over all nets, tried first, left a mean setup gap of 0.600 ns on
the base database, because the nets in the open Metal5 field over the
memories couple less than those in the lane area. With the fitted values
the estimate is still 0.26 ns optimistic on the worst setup path. The rest
is spread over the slot logic, where short nets that climb to Metal5 carry
via and pin-access capacitance that a per-um value cannot hold. The setup
margin of 0.2 ns at global route covers most of it. Hold at the fast
corner, which read 0.17 ns optimistic, now reads within 0.03 ns.

The ECO database has six nets whose new pins have no global route
(``EST-0026``). One of them (``u_sched/flag``) carries its worst estimated
path, which both value sets read worse than extraction, so its worst-slack
line compares unlike paths.

Not checked
===========

The new values were not run through the flow, so the repair and routing
that they give are not known. Repair will see more setup delay and more
hold slack lost at the fast corner, so it adds more buffers than in run
17b. The file was sourced in a two-corner session and gave the fitted
values, scaled per corner, with the vias at every corner. The placement
estimates (``set_wire_rc``) are unchanged.

The top sources this file, so its Metal2 to Metal5 and via values follow
without a change to ``flow/aradec_top/rc.tcl``. They were fitted in the
lane area only, and the top's channel nets and its clock wire value
(Metal4's platform figures) were not correlated here. The top also routes
on TopMetal1, for which neither the platform's file nor the top's sets a
value, and in a session with this file the estimator held TopMetal1 and
TopVia1 at no resistance and no capacitance. The top needs values of its
own for them, fitted to its own extraction.
