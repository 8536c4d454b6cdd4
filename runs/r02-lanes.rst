R02: choice of LANES at the first synthesis
===========================================

Commit ``1747b79``. Flat Yosys synthesis with ABC at 943 ps on the RVT
slow-corner cells (``synth -flatten``, ``dfflibmap``, ``abc -D 943``), the
nine macros as black boxes, once for each width:

========= ======== ============
LANES     Cells    Area (um2)
========= ======== ============
2         45,984   6,257
4         48,636   6,500
========= ======== ============

Both are near the plan's 50,000, and the lanes move the count by 5%,
because the encoder (about 16,900 cells), the grid and the store do not
scale with them. ``LANES`` = 2 doubles the assembly time of a 273-PRB
two-layer symbol to about 3,300 cycles, past the goal of 1,722, so we
keep ``LANES`` = 4. ``LANES`` = 8 was not synthesized: it adds about 5,000
cells in the multiplexer alone (its unit synthesis) for a rate nobody
needs, since readout sets the sustained rate.

The flow's synthesis of the same RTL (ORFS, ``abc_speed``, flops mapped to
DFFHQN with output inverters) gave 66,984 cells, and placement 82,067
(R03). That gap is the mapping, not the RTL, and it stays open against the
plan's 50,000 placed cells.
