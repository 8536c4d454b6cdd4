R06: frozen outline and clock slew repair
=========================================

This run repeated R05 on the same RTL (commit f6ad3e0) with the outline
frozen at 233.712 x 156.06 um and the clock tree stage's slew repair, at
seven threads. It used the flow of commit 9dec1dd (the global route stage
as in 9c725a7) and left out the ECO stage, which was written during the
run: the final stage read the detailed route directly
(``ULTX_FINAL_SOURCE=5_2_route``).

.. image:: r06-route.png
   :width: 600

Outline
-------

R05's own check read 46.7% over the free area, against the 48% of the
specification. The floorplan had sized the core with whole halo rings,
but the macros sit on the core's edges and about 490 um2 of the rings lie
outside it. With the halos clipped to the core the outline comes out 1.6
um narrower and 1.1 um lower, and the floorplan check reads 47.9% of
19,178 um2. The arithmetic is in the specification's Outline.

Clock slew
----------

The tree builder left 46 clock nets over 38 ps on M5 estimates at the slow
corner, most of them nets from an H-tree branch to a dozen leaf buffers
50 um away (R05: 127 ps at the grid's leaf buffer inputs after routing).
The stage now splits each such net after the tree: its loads are halved
at the median of the longer side of their box until a group fits 20 um,
each group gets a BUFx12f at its centre, and a lone far load gets one
halfway. Four rounds added 109 buffers and left no net over 38 ps. The
clock gates are sized from ICGx1 to ICGx3, whose output drives each gated
tree's root. A first version judged later rounds on stale slews and kept
adding buffers on nets that were already fast. The timer now re-reads the
network after each round.

The nets that feed clock gates were counted as leaves in R05, because odb
takes an ICG for a sequential cell, so they had no trunk rule. They have
it now: 318 trunk nets, against 214.

Layout
------

============================ ================================== =====================
Stage                        R05                                R06
============================ ================================== =====================
placement (3_3)              WNS -9.0 ps, 87,111 cells          WNS -12.4 ps, 86,823 cells
clock tree (4)               WNS -22.8 ps, hold +9.4 ps         WNS -28.5 ps, hold +8.7 ps
clock nets over 38 ps        46 (not repaired)                  0 after 109 buffers
global route (5_1)           WNS -3.1 ps, TNS -7.6 ps           WNS -8.4 ps, TNS -20.7 ps
data slew misses at 5_1      456                                464, none on a clock pin
detailed route (5_2)         0 markers after 12 passes          201 markers after 16 passes
============================ ================================== =====================

Detailed routing
----------------

R05's route fell from 42,557 markers to none in twelve passes. R06's fell
from 50,785 to 793 in eight passes as well, but then only slowly (440,
352, 241, 240, 231, 225, 201), at about four minutes a pass on seven
threads. The router writes no marker report before it ends, so the kind of
marker was not seen. R06 differs from R05 in a core 1.5% smaller, 109
clock buffers from the slew repair, ICGx3 gates, and 318 trunk nets under
the double-spacing rule against 214. The stage now writes its marker
report every four passes, so that the next run shows where the markers
are.
