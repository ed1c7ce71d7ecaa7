==========================================
Partition clock tree, first full pass
==========================================

The partition was taken from its stitched placement through the clock tree
and timing repair (stage ``4_cts``) with the tree builder's stock settings
for IHP (leaves of 8 sinks, 100 um between buffers) and level balancing of
the gated branches. The runs are runs 5 and 6 of the run table.

Clock gate enable from a port
=============================

The first tree left a setup miss of 2.26 ns at the enable of the read path's
clock gate. The enable came straight from the ``bist_en`` port through two OR
gates, and the gate's clock arrives near the root of the tree, 1.2 ns after
the source, while the port's budget counts from the mean arrival at the
registers, 4.1 ns::

    4.340    8.434 v input external delay
    0.536   10.179 v _173_/X (sg13g2_or2_2)
                   10.379 v u_path_gate/u_cell/GATE (sg13g2_slgcp_1)
    1.175    9.855   clock network delay (propagated)
                   -1.168   slack (VIOLATED)

The partition now registers ``bist_en`` and ``bist_cmd`` together at the
port, so that the collars see both one cycle later and in step. Registering
the request alone made the collars miss the one-cycle clear command, which
the coverage run showed as an unreached branch, and the command register was
added for that reason. The BIST controller leaves three idle cycles on each
side of the march, and the bench's ``bist`` run still counts 10,332 cycles.

SRAM clock pins
===============

The tree builder put the five SRAMs on a tree of their own, which reached
them 0.5 to 0.9 ns after the flops that capture their read data. The flow now
moves each macro's four clock pins (``A_CLK``, ``A_BIST_CLK``, ``B_CLK`` and
``B_BIST_CLK``) to one new buffer hung from the ungated tree, at the net
whose arrival plus one buffer is nearest the read data flops' mean arrival
(``flow/aradec_core/clock.tcl``). The figures below are from run 6, slow
corner, placement parasitics.

The following table compares each macro's clock arrival with its read data
flops after the move.

======  ====================  =====================
Macro   Read data flops (ns)  Macro clock pins (ns)
======  ====================  =====================
E0      3.774                 3.745
E1      3.756                 3.896
E2      3.786                 4.316
L       3.773                 4.311
D       4.337                 4.047
======  ====================  =====================

E2 and L are still 0.5 ns late, because the net chosen for them lies up to
300 um from the macro and the new buffer's input wire is longer than the
estimate allowed for.

Skew between gated branches
===========================

Latency at the registers spans 1.68 to 4.74 ns. The clock gates of the
loader and of the read path sit near the root, and the 64 gates of the
a-posteriori array about 2.9 ns down the tree, so their registers differ by
up to 3 ns. Level balancing (``-balance_levels``) added 168 delay buffers
and did not close the gap. Repair then needed 2,677 hold buffers. This is
open: the registers of the short branches need delay ahead of their gates.

The following table gives the timing of run 6 at the slow corner (setup)
and both corners (hold), from placement parasitics.

==================  ===============  ==============
Figure              Before repair    After repair
==================  ===============  ==============
Setup WNS (ns)      -0.89            -0.65
Hold WNS (ns)       -1.20            +0.03
Hold buffers        \-               2,677
==================  ===============  ==============

The worst setup path after repair runs from the scheduler's ``var_zero``
through a variable unit and the crossbar to a lane's input register, 28
levels, and is left to the repair at global routing.
