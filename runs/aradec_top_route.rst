==========================================
Top routing, first full pass
==========================================

The top was routed first with trial views of the partition taken after its
clock tree (runs 10 and the trials after it), and then with the views of the
routed partition (run 12).

Global routing
==============

With the per-shape partition abstract the first global route had no
overflow, but the incremental route after the flow's repair stopped::

    [ERROR GRT-0232] Routing congestion too high.

The top now repairs slew, capacitance and timing after its clock tree, with
margins of 30% (slew) and 20% (capacitance) for the longer routed wires, and
skips the repair at global routing.

The per-shape abstract also let the top's wires cross the partitions
between their shapes, and two of the top's clock nets ran over the
partitions' L macros, where the partition's supply vias leave no Metal5
track (capacity 0). Keep-outs over the partitions on Metal1 to Metal4, with
a 3 um band left open along each partition's port edge, moved the overflow
into the west end of the centre channel (10 tiles, 1 track short each),
where the loader and dispatch cells had been packed against the symbol
ports. A clock tree without wider spacing on its nets (``-apply_ndr none``)
and a lower placement density (0.35) did not remove it. Starting the
loader's placement region 150 um in from the west end did: run 12 routed
globally with no overflow.

The following table gives the overflow of the global routes.

====================================================  ========
Change                                                Overflow
====================================================  ========
per-shape abstract, no keep-outs                      2
keep-outs on Metal1 to Metal5                         10
keep-outs on Metal1 to Metal4, density 0.35           10
and clock nets without wider spacing                  10
and the loader 150 um from the west end (run 12)      0
====================================================  ========

Later stages
============

The GDS merge first left the partition cells empty
(``LEF Cell 'aradec_core' has no matching GDS/OAS cell``): the merge now
takes the partition's final GDS. Sign-off's netlist reader then refused the
top's netlist, because each spare tie cell and its net had one name; the
nets are now named apart, and the top was routed again from placement.
