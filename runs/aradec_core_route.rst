==========================================
Partition global routing
==========================================

Overflow at D's pin edge
========================

The first global routes of the partition (run 6 and its repeat) ended with
overflow in 44 tiles, all in the 7.2 um column along the pin edge of D,
which is turned by 270 degrees and stood flush with the east edge::

    Metal2          173251         98236    56.70%     1 /  1 /  8
    Metal3          360467        204871    56.83%     2 /  0 / 27
    Total          1585005        526034    33.19%     4 /  4 / 49
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put every tile at x = 1965.6 to 1972.8 um or just
inside the macro, with capacity 0 or 3 and the read data and BIST nets of D
as sources. L, on the west edge and turned the other way, had none. The
macros' pins are 0.26 um squares on Metal2 at the edge. D's pins spanned
x = 1972.63 to 1972.89 um and the Metal2 track through them lay at 1972.80,
exactly on the boundary of two routing tiles, so the pins' access points
fell in the tile inside the macro, whose horizontal capacity is zero. L's
pins end at 136.97 um, and their track at 136.80 starts a tile outside.

Two trials did not help: raising the capacity of the halo tiles with a
region adjustment, and moving the routing grid's origin. Allowing the
congestion through the first global route only moved the failure to the
incremental route after repair (``GRT-0232``), after 22 minutes.

Fix
===

D now stands one site (0.48 um) from the east edge (``macros.tcl``). The
track through its pins lies at 1972.32 um, inside the outer tile. The
partition's run 9, placed anew with this change, routed globally with no
overflow. (A trial route of the old placement with only D moved was
stopped before it finished.)

The following table compares the global routes before and after.

==================  =============  ==============
Figure              Run 6          Run 9
==================  =============  ==============
Overflow            49             0
Setup WNS (ns)      not reached    +0.077
Hold buffers        not reached    238
==================  =============  ==============

The setup figure of run 9 is from global-route parasitics at the slow
corner after the flow's repair.
