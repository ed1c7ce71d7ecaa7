==========================================
Top scan chains and shift-mode hold
==========================================

The top was built through its clock tree (stage ``4_cts``) with trial views
of the partition taken after the partition's own clock tree. These are runs
7 and 8 of the run table.

Chains by location
==================

The four top chains were first stitched by location alone. The tree delays
the decode clock's top registers by about 5 ns, so that they meet the
partitions' insertion delay, while the test clock's own registers (the
synchronizers of the TAP's domain) stay near the root. In shift mode one
test clock runs every register, and a link from a test clock register to a
decode clock register missed hold by 5.1 ns at the fast corner::

    0.599   data arrival time
    u_status_sync/gen_bit[1].u_sync/stage1 -> u_run_sync/run_last/SCD
    5.691 ^ u_run_sync/run_last$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -5.124   slack (VIOLATED)

The flow's constraints hold the functional mode, in which such a link runs
between two clocks and was reported as a setup miss of 10.7 ns. A hold
repair there inserted 419 buffers and then failed to legalize them
(``DPL-0036``).

Fix
===

The chains now run from the decode clock's registers to the fabric clock's
and then to the test clock's, from the latest clock to the earliest, so no
link between domains needs hold repair. The flow's constraints take the
paths into scan inputs out of the functional mode, and a session of its own
after the tree repairs hold with the shift constraints alone
(``flow/aradec_top/shift_repair.tcl``).

The following table gives the shift-mode hold at the fast corner on the
trial top (run 8).

=========================  ===============  ==============
Figure                     Before repair    After repair
=========================  ===============  ==============
Shift hold WNS (ns)        -8.99            +0.03
Hold buffers               \-               282
=========================  ===============  ==============

The remaining worst path before repair was a scan output port, whose
output delay counts from the mean arrival of the test clock at the
registers.

Partition pin access
====================

Global routing of the trial top stopped in pin access::

    [ERROR DRT-0073] No access point for u_core0/bist_cmd[0] (aradec_core).
    [ERROR DRT-0073] No access point for u_core2/bist_cmd[0] (aradec_core).

The partition abstract had one obstruction over the whole of each occupied
layer, 0.63 um beyond the outline, over the pins too. Moving the two
instances by 0.48, 2.4 and 6.24 um did not help. An abstract whose
obstructions follow the partition's shapes, bloated by one spacing, gave
every pin an access point, and the partition's views are now written so
(``flow/aradec_core/views.tcl``). Why the one pin failed with the old
abstract was not found.
