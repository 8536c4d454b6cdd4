R04: registered unit ports and setup repair at placement
========================================================

Flow through detailed placement on the RTL that follows R03's diagnosis
(RTL of commit ``922207d``, the flow of the commit that lands this
record), eight threads. Same corner, derates
and parasitics as R03. Placement now ends with ``repair_timing -setup``
(sizing and buffering, SLVT allowed by slack).

.. image:: r04-placement.png
   :width: 600

What changed in the RTL, by path group of R03:

* Late HARQ-ACK. The parser's ``ack_`` outputs and the merge engine's bank
  requests are registers, the grid datapath is split into one lane a
  layer beside its banks, and ``asm_ready`` is a register.
  ``late_ack_cycles`` goes from 5 to 7, within the limit of 8.
* Bit-stream ports. Window, count and take are registers at both ends,
  and the multiplexer decides each take a cycle ahead from its own
  registers. The data window moved into the multiplexer, fed by 64-bit
  blocks on credits. The buffer's refill stalls went too, so
  ``symbol_cycles`` went from 1,717 to 1,645.
* Encoder. The reset is registered once inside, the wide selects and the
  packer are staged, and the transform runs as ten passes of one
  butterfly stage (512 XORs in place of 2,560).

============================= ========== ==========
Figure                        R03        R04
============================= ========== ==========
worst setup slack (ps)        -1,617     -5.5
total negative slack (ps)     -1,370,268 -29.8
placed cells                  82,067     86,349
SLVT share                    0%         0%
utilization of the free area  48.0%      47.9%
``symbol_cycles``             1,717      1,645
``late_ack_cycles``           5          7
============================= ========== ==========

Before ``repair_timing`` the same placement read -206 ps (the late
HARQ-ACK engine's entry register); repair took three minutes. The two
paths left end at the shared-channel buffer and the store, from the core
reset synchronizers (-5.5 and -4.3 ps). Both are within the 5% goal for
this stage and belong to the clock tree stage, which buffers the reset
net as well.

The readout region was redrawn: the readout's core side reads the
layer-1 banks and sits in their channel, so it belongs to the grid's
region, and the east column holds only the FIFO and the mapper. That
column is held at its 12 um minimum width, so the floorplan check applies
only its upper density bounds there (the lower bounds catch regions drawn
larger than their logic, which this one cannot avoid).

Cells by unit after placement: encoder 25,471, grid 17,204, multiplexer
14,856, store 11,575, parser 5,680, buffer 3,535, top level 2,798,
readout 2,770, FIFO 1,486, mapper 961. The stream windows added about
7,200 cells to the multiplexer and the store, and the encoder lost 4,100.

Not checked: hold, the clock tree, routing, IR drop.
