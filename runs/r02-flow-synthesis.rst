R02+: the planned size from the flow's synthesis
=================================================

Commit ``c8657ed``. R02 had chosen ``LANES`` from a flat Yosys synthesis
that gave 48,636 cells at 4 lanes, while the flow's synthesis of the same
RTL has always given far more (66,984 at R03). We synthesized the RTL
again with the flow's own settings, once for each width, and counted the
cells by unit in the hierarchical netlist:

.. code-block:: text

   VERILOG_TOP_PARAMS="LANES 2" make flow-synth ULTX_BUILD=build/lanes2 FLOW_THREADS=1
   VERILOG_TOP_PARAMS="LANES 8" make flow-synth ULTX_BUILD=build/lanes8 FLOW_THREADS=1

``LANES`` = 4 is the flow's own ``make synth`` of the same commit. Each
run takes under two minutes (``Elapsed time: 1:22.89`` and ``1:47.50``
for 2 and 8 lanes). The counts leave out the 18 tie cells:

========= ======== ============ ==================================
LANES     Cells    Area (um2)   Against 4 lanes
========= ======== ============ ==================================
2         67,790   8,533        -7.9%
4         73,618   9,155
8         92,744   11,441       +26.0%
========= ======== ============ ==================================

The specification's Sizing gives the figures by unit. The encoder
(21,672 cells) barely changes with the lanes, and 8 lanes add 11,035
cells to the multiplexer and 6,505 to the store's stream windows. The
gap to R02 is the mapping: ABC's speed buffering, and an output inverter
with every DFFHQN. So the specification now plans 73,600 logic cells,
and ``LANES`` stays at 4.

We then gave ``scripts/check_targets.tcl`` one definition of a logic
cell: a synthesized cell as it stands in the layout. Ties, lockup latches,
clock tree cells, hold buffers and other repair buffers are counted apart.
The README had quoted 66,691 logic cells for R13, and the check itself
97,980, which held every cell but fill and taps. On the placement of
``c8657ed`` and on R13's final database the check reads:

================================ ========== ========== ==========
Cells                            3_2_chains 3_3_detail R13 final
================================ ========== ========== ==========
logic                            73,598     73,593     73,582
repair                           0          13,961     15,584
hold                             0          0          7,554
clock                            0          0          1,095
tie                              163        163        163
lockup latches                   2          2          2
placed                           73,763     87,719     97,980
================================ ========== ========== ==========

.. code-block:: text

   PASS size_cells           73582 logic cells, -0.0% against 73600 (tolerance 5%), 97980 placed cells in all
   PASS slvt_share           1.48% of 97980 placed cells (limit 28%), 1.27% of all 347262 standard cells

With the old planned figure the check fails as it should:

.. code-block:: text

   FAIL size_cells           73598 logic cells, +47.2% against 50000 (tolerance 5%), 73763 placed cells in all

Not run: placement of 2 or 8 lanes, so their repair and hold cells are
not known.
