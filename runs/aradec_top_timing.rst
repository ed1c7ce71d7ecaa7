==========================
Top trims and hold, run 18
==========================

Run 18 is a trial of the top built from synthesis at commit 7414c8c on run
15's partition views (the old outline), on 4 threads, through detailed
routing, fill and the final report, without a GDS. Sign-off's slack,
clocks and electrical groups judged it; nothing else was run on it. It
follows run 16, whose five timing and clock misses each had a cause in the
clock trims or the hold repair.

Causes and changes
==================

Run 16's trims brought each clock's port registers within 0.2 ns of their
latest leaf, but sign-off counts port skew from the mean of every register
of the clock. The BIST controller, the synchronizers and the merger's
pointers sat early on the decode tree (6.25 to 7.5 ns), which pulled the
mean to 7.58 ns and left 29 of 38 port registers over 0.5 ns. The same
trims put five delay cells ahead of each of the merger's entry clock gates
(8.25 ns) while the write pointer that enables them sat at 6.74 ns, which
was the hold miss at the gates. The trims now aim every register of a clock
at its latest port leaf less 0.2 ns, reading each arrival as the mean of
the slow corner's late and the fast corner's early arrival, since long
wires scale less between corners than cells do.

The flow's hold repair had put two buffers (0.67 and 1.09 ns) on the
shared ``out_ready`` net, which cost its long paths into the merger's
pointers their setup. Input hold is now padded first at the pin of each
short path that has the most setup slack, with delay cells up to 0.7 ns.

Capture mode had no hold repair. The shift-mode session now repairs it
first, with the decode inputs' cones held, since in a trial its buffer on
``out_ready`` cost 0.69 ns of functional setup.

Leaf buffers legalized into the vertical channel drove up to 1.8 mm of wire
to the BIST controller's ``fail_seen`` registers, which gave the 403 ps
clock-pin slew. Clock wires longer than 250 um now get a buffer next to
their far registers, or are split into equal segments, before the trims
and again after the test-mode hold repair.

Results
=======

The following table compares sign-off's figures of runs 16 and 18.

=================================  ======================  ======================
Figure                             Run 16                  Run 18
=================================  ======================  ======================
Setup, func slow                   -0.930 ns, 6 endpoints  -0.812 ns, 5 endpoints
Hold, func slow / fast             -0.573 / -0.205 ns      -0.040 / -0.065 ns
Hold, shift slow                   -0.573 ns               -0.189 ns
Hold, capture slow / fast          -0.613 / -0.205 ns      -0.351 / -0.080 ns
Decode-clock port skew             0.761 ns, 29 of 38      0.50003 ns, 1 of 38
Clock-pin slew, typical            403 ps, 22 pins         57.5 ps, pass
Slew, capacitance, fanout          pass                    pass
=================================  ======================  ======================

Left
====

The setup miss still runs from ``out_ready`` to ``u_merger/write_pointer[0]``
through a 0.66 ns hold buffer of the flow's repair, two of the new input
pads (about 1 ns together) and a weak ``nor3_1`` (0.93 ns): the pads must
keep off pins that long paths share. Capture hold misses at 8 endpoints
(``haddr[2]`` into ``u_ahb/id_selected``, -0.351 ns), which the flow reads
as met, probably because the flow places the port budgets with both corners
loaded and sign-off with one. New misses are ``scan_en`` into a toggle
synchronizer's scan enable in shift (-0.189 ns) and a partition output into
``u_merger/in_beat`` at the fast corner (-0.065 ns). One port register is
0.03 ps over the skew bar. The flow now adds 188 input delay cells, 33 trim
cells and about 330 clock-wire buffers. Area, power, static drop, the GDS,
DRC and LVS were not run on this trial.

Trial run 19
============

Run 19 is a second trial on run 15's views, built from synthesis at the
flow settings of commit 5558a6d on 4 threads to the final database, and
judged by sign-off's slack, clocks and electrical groups only.

Most of the gap between the flow and sign-off in run 18 came from the wire
estimates that repair judged after the tree, and not from the two corners
loaded at once. The platform's clock wires (2.5 ohm/um) put the merger's
far leaves 0.8 ns late at the fast corner (``read_pointer[0]`` clock pin
4.65 ns estimated, 3.83 ns extracted), so ``out_ready``'s paths were
padded for hold that sign-off found 0.5 to 0.9 ns over, and the nominal
capacitance made the slow corner's setup optimistic. The sessions after
the tree now scale wire capacitance per corner as the partition does and
give clock wires Metal4's values (``flow/aradec_top/rc.tcl``); on run 18's
layout the tightest ``out_ready`` hold then read 0.614 ns against 0.631 ns
at sign-off. Each input pad is sized from its pin's setup slack read just
before it goes in, less the setup margin, which is now 0.4 ns (hold 0.1
ns). In capture mode the delay cells at the fabric clock mux's test input
came out 0.67 ns longer extracted than estimated, so the test-mode
sessions give the fabric registers 0.3 ns more hold margin (a clock
uncertainty in the flow's own session; the constraints are unchanged).

The following table compares sign-off's figures of runs 18 and 19.

=================================  ======================  ======================
Figure                             Run 18                  Run 19
=================================  ======================  ======================
Setup, func slow                   -0.812 ns, 5 endpoints  -0.794 ns, 3 endpoints
Hold, func slow / fast             -0.040 / -0.065 ns      -0.129 / -0.144 ns
Hold, shift slow / fast            -0.189 / -0.065 ns      +0.070 / -0.201 ns
Hold, capture slow / fast          -0.351 / -0.080 ns      +0.139 / -0.178 ns
Decode-clock port skew             0.50003 ns, 1 of 38     0.234 ns, none
Slew, capacitance, fanout          pass                    pass
=================================  ======================  ======================

The ``out_ready`` path into the merger's write pointer went from -0.812 to
+0.402 ns. The worst setup path is now ``sym_valid`` into
``u_loader/sym_ready`` (-0.794 ns), nine gate levels in the loader's ready
logic, which the flow read at -0.43 ns and could not repair. ``hwdata[0]``
into ``u_ahb/error_count[15]`` (-0.493 ns) is new and follows from the
fabric hold margin (3.3 ns of hold cells on a path whose weak gates drive
about 100 fF in the south band). ``out_ready`` into the event
synchronizer's toggle (-0.110 ns, was -0.575 ns) crosses 3.5 mm of the
die. At the fast corner, hold misses on ``scan_en`` into the BIST
controller's scan enables (shift, -0.201 ns at 13 endpoints), on the
partitions' ready outputs into ``u_dispatch/core_ready`` (-0.114 ns) and
on ``sym_valid`` into ``sym_ready`` (func, -0.129 ns slow and -0.144 ns
fast), where setup repair upsized two gates after the pads went in. The BIST
controller's ``fail_seen`` into ``fail`` (run 18's slow func hold miss)
now has +0.69 ns.

A third trial with a second pad pass stopped in detailed routing with
``ODB-0373``: antenna repair had to add a diode to a spare's tie net, which
had taken the gate's dont_touch. The top now clears dont_touch on nets
before detailed routing (``flow/aradec_top/decap.tcl``). Area, power, the
GDS, DRC and LVS were not run on run 19.

Runs 20 and 21
==============

Runs 20 and 21 are the top built from synthesis on run 17b's views (the
frozen partition outline), on 8 threads, to GDS. Three trials on the way
stopped at global routing or were judged for timing only:

- Trial 20t (commit 5558a6d, on views of run 17b before its ECO) overflowed
  by 426 on Metal2: two nets from the merger to the south band crossed
  partition u_core1, since the 5.28 um east margin is narrower than one
  global-route tile (7.2 um) and got no capacity. The same build with the
  die 4.8 um wider routed globally with 16 overflow left, all at the
  loader's end of the centre channel. The side margins are now 10.08 um
  (commit bc03716), and trial 20u routed with no overflow.
- Run 20's first build on the final views overflowed by 40 at the loader's
  end again. At a placement density of 0.25 (trial 20A) it routed clean,
  and run 20 was built with it (commit 66e30de).
- Run 20 missed the test-clock port skew by 0.78 ns and capture hold by
  1.06 ns. The tree builder had cloned the decode clock's root mux three
  ways, with its insertion delay ahead of the original and behind the
  clones, so the test clock met the three copies at offsets of -2.1, +0.9
  and +1.6 ns, and the trims averaged them. The BIST controller and the
  synchronizers then ran 3 ns ahead of the loader in the test modes.
  The trims now give every copy the largest offset first (13 delay cells),
  the gate that drives the event toggle is moved onto its register (it
  was left 480 um away, in the vertical channel), and the input pads get a
  second round after repair. Run 21 was built with these (commit fdc4981).

The following table compares sign-off's figures of runs 16, 20 and 21.

=================================  ==================  ==================  ==================
Figure                             Run 16              Run 20              Run 21
=================================  ==================  ==================  ==================
Setup, func slow                   -0.930 ns           -0.064 ns           -0.021 ns
Hold, func fast                    -0.205 ns           -0.108 ns           -0.131 ns
Hold, capture worst                -0.613 ns           -1.058 ns           -0.177 ns
Hold, shift worst                  -0.573 ns           +0.015 ns           -0.107 ns
Decode-clock port skew             0.761 ns            pass                0.318 ns
Test-clock port skew               1.178 ns            2.284 ns            0.526 ns
Clock-pin slew, typical            403 ps              pass                111 ps
Slew, capacitance, fanout          pass                pass                pass
Antennas                           pass                pass                1 net, ratio 249
Crossings, routing, structure      pass                pass                pass
=================================  ==================  ==================  ==================

Every remaining setup and hold miss of run 21 but one ends at
``u_loader/sym_ready``, whose input budget (0 to 5.6 ns of 8.68 ns) leaves
a narrow window between its nine-level path from ``sym_valid`` and its
short one; the other is ``scan_en`` into a BIST scan enable in shift
(-0.107 ns, fast). One net of the merger breaks the antenna rule after the
router's three rounds of antenna repair. LVS compares run 21's top clean
(71,754 instances, 4,613 nets, 170 ports; run 20: 71,445), with a static
drop of 0.45% and 11.6 mW of the top's own logic on the workload, and shows
the partition clean only once the partition's own sign-off passes. DRC was
not run on either.

