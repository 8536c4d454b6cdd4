R03: first placement of the full netlist
========================================

Flow through detailed placement on commit ``675a62c``
(``make ci-flow place``, four threads, 3 minutes to global placement).
Slack is at the slow corner with scan flops, clock gates, 5% OCV, the
grade's 5% late cell derate, 28 ps of uncertainty and placement
parasitics, after slew repair and before any timing repair. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

.. image:: r03-first-placement.png
   :width: 600

Size
----

Synthesis gave 66,984 cells and placement 82,067 (plus 5,631 taps, end
caps and ties), against the plan's 50,000. The encoder alone is 29,578.

=========== ======== =========
Unit        Cells    Area (um2)
=========== ======== =========
u_encoder   29,578   3,805.1
u_grid      17,097   2,119.6
u_mux       9,631    1,176.0
u_store     8,230    1,069.7
u_parser    5,764    720.3
u_sch       4,779    618.0
u_readout   2,530    288.5
top level   2,022    262.8
u_fifo      1,490    288.2
u_mapper    933      122.7
=========== ======== =========

Cells and macros take 22,029 um2. The core is 229.18 x 152.82 um at
48.0% of the free area at the
floorplan and 52.8% after placement. Cell area per cell is 0.13 um2,
below the plan's 0.16, so the area is close to plan while the count is
not: the RTL maps into many small cells (each 2:1 mux costs three).

Timing
------

Worst setup slack is -1,617 ps, total -1,370 ns, 2,094 failing
endpoints. By start and end unit:

============================ ============ =========
Group                        Worst (ps)   Endpoints
============================ ============ =========
u_parser -> u_grid           -1,617       1,103
u_parser -> u_mux            -1,052       107
u_mux -> u_store             -636         25
u_sch -> u_store             -565         48
u_mux -> u_mux               -440         156
u_sch -> u_sch               -375         19
u_store -> u_mux             -342         28
u_mux -> u_sch               -334         9
u_out_in_core_sync -> enc.   -276         10
u_sch -> u_mux               -249         50
u_encoder -> u_encoder       -238         271
u_grid -> u_mux              -110         67
u_grid -> u_grid             -105         23
pkt_valid -> u_parser        -101         44
============================ ============ =========

Diagnosis. The worst group is the late HARQ-ACK path as the
specification drew it: the parser's port register decodes the packet and,
in the same cycle, the merge engine loads the grid wrapper's address
register. Placed, that is about 60 gate levels plus long wires from the
parser column to the grid band (2.5 ns). The multiplexer group follows
from it, because ``asm_ready`` depends on the merge engine's write. The
second cause is the bit-stream port: a window and count leave the buffer
or the store, the multiplexer decides its takes combinationally, and the
takes come back to update the source, all in one cycle across three
units. The reset reaches deep logic in the encoder.

Fix that follows. The late HARQ-ACK command is registered at the parser
(the limit is 8 cycles and the path had 5), the bit-stream port is
decided a cycle ahead from registers, and the reset enters each
register only at its last mux. Global placement is not timing-driven
yet, because the timing-driven mode took 13 minutes at this size.

Not checked in this run: hold, clock tree, routing, IR drop.
