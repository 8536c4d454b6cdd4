R13: one ``make signoff`` from a clean checkout, trunks without detours
=======================================================================

R13 is one ``make signoff FLOW_THREADS=7 SIGNOFF_ARGS=--record`` in a
clean clone of commit 7344c48. Against R11 (record
``r11-one-command.rst``) its flow has four changes: global route keeps
the 25% capacity adjustment on M2 to M4 only, so that trunks under the
double-spacing rule take no detours; the port skew step leaves
``scan_en`` and ``scan_mode`` out of its port list; slow or wide clock
nets are split again after the port skew step; and the SLVT stage leaves
cells without 15 ps of hold room alone and puts a round back by cell
name. Build folder ``r13/main``.

Run R12 was the same command from a clean clone of d02eb79 (the first
three changes), brought forward to 7344c48 before its SLVT stage. Its
clock tree log and global route figures were the same as R13's, line for
line, and its detailed route marker for marker as far as it went; it was
stopped after 14 passes (196 markers) to free its cores for R13 and a
trial (below).

.. image:: r13-route.png
   :width: 600

*Final layout, run R13 (macros grey, keep-out pink, one colour a unit).*

Layout
------

============================ ==============================================
Stage                        Result
============================ ==============================================
placement (3_3)              WNS -7.3 ps, TNS -40.7 ps, 22,879 um2 (63%), as in R09 and R11
clock tree (4)               WNS -3.0 ps, TNS -4.9 ps, hold +9.8 ps, 7,473 hold buffers
clock splits, after the tree 58, 35, 22, 10, 9, 7, 6, 6 nets over 38 ps or too wide; 137 buffers
port skew step               379 port registers; worst 122.1, 64.3, 37.7 ps late; 19 leaves moved up
clock splits, after the step 8, 8, 8, 8, 6, 6, 6, 6 nets; 18 more buffers
trunk nets with the rule     337
global route (5_1)           no overflow; before repair WNS -35.4 ps, hold +1.4 ps
global route, repaired       1,441 buffers in 780 slew nets; WNS -2.1 ps, TNS -2.1 ps, hold +10.0 ps
detailed route (5_2)         no marker after 23 passes, 1 hour 37 minutes on seven threads beside other runs; 585,275 um, 1,071,095 vias
SLVT stage (5_4)             1,040 cells for setup (-39.3 to +30.3 ps in the session), 407 slew drivers (2,814 to 705 pins); session hold -1.5 ps before and after
============================ ==============================================

The six clock nets left in each split pass have two loads within 30 um
of their buffer and slews of 14 to 34 ps on the M5 estimate; the split
rule flags them for their span and has nothing to do. At global route
one trunk pin read over 45 ps (48.4 ps, the multiplexer's gated clock),
against ten in a global route of R09's tree with the adjustment on every
layer (worst 201.9 ps).

The router's markers went 43,101, 13,099, 13,215, 3,506, 1,835, 1,237, 966, 795,
567, 485, 336, 307, 264, 196, 132, 101, 55, 55, 20, 12, 11, 11, 0. The report after the fourth
pass put 1,835 markers in the encoder: the selectors (x = 120 to 160 um,
y = 120 to 160 um) and the reliability memory's wrapper, whose 10 um
square next to the macro holds 325 of its buffers and 160 of its flops at
97% of the area.

Sign-off
--------

The run took 2 hours 16 minutes from synthesis to the views (clock tree
11 minutes, global route 16, detailed route 97 beside other runs), the
sign-off run 13 minutes, and the own checks and simulations a few more.

.. code-block:: text

   SIGNOFF FAIL ultx (not signed off): 24 passed; failed: slack; open: clocks, electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        46 of 48 items passed
         fail hold/func/FF: -0.001474 ns (at least 0), u_grid/qm[3]$_DFF_P_/QN to
              u_parser/port_data[18]$_DFFE_PP_/SI; 2 of 22428 endpoints miss, by 0.002745 ns in all
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.082456 ns (at most 0.04715),
              u_fifo/u_read_pointer_sync/stage1[1]$_SDFF_PN0_/CLK at 0.4302, mean 0.3477;
              10 of 263 port registers over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 705 pins over; worst output393/A 0.119 ns (at most 0.075)

Setup passed at every corner in both modes: +20.0 ps at SS. The two hold
misses are scan paths in the func mode's timing: a grid flop on the
grid's gated clock (arriving at 199 ps) feeds the SI pin of a parser port
register on the free clock, which comes 54 ps later through the tree
builder's fifteen delay buffers, through two buffers. The global route's hold
repair had left every endpoint at +10 ps or more on its own estimate. No cell on them is SLVT. Port skew is still set
by the FIFO read pointer synchronizer's first stage on the free clock
(82.5 ps at SS, 10 of 263 port registers over); the port skew step left it
37.7 ps late on its own estimate, since moving its leaf up stops at the
delay buffers. Data slew fell from 2,964 pins over 75 ps in R09 to 705,
and its worst from 254.5 to 119 ps.

Every other check passed: rtl, equiv, gatesim (24 of 24), DRC, LVS,
routing (no router violation), parasitics, IR (0.47%), power (36.2 mW),
bench, coverage (98.1% of lines, 98.4% of branches), mutants (93% and
85%), crossings, sdc, constrained, exceptions and sign-off's clock pin
slew (30.2 ps at TT). ``runs/signoff.csv`` holds this run's figures.

Own checks and simulations:

.. code-block:: text

   PASS slow func: 13064 pins, worst 37.6 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS clock slew within 45 ps at both corners in both modes
   FAIL clock_layers: 337 nets above the leaf level, 0 unrouted, 160 with wire off M5 to M7 beyond 0.50 um of their pins
   PASS slvt_share           1.48% of 97980 logic cells (limit 28%), 1.27% of all 347262 standard cells
   PASS utilization          47.7% at the floorplan over 19178 um2 free (specification 48%)
   PASS chain_lengths        529 to 530 flops, (max - min) / max = 0.19% (limit 5%)
   PASS late_ack_cycles 7 core cycles (limit 8)

The clock slew check passes for the first time: its worst pin fell from
153.4 ps (R09) and 143.9 ps (R11) to 37.6 ps, with the trunk detours
gone. The clock layer check still fails on 160 of 337 trunks.
The scan shift simulation passed through all 20 chains (10,582 flops
shifted, 2,641 took a new value in capture, no memory word changed), and
the four-state simulation passed on the synthesized and the final
netlist. ``make signoff`` then exited with status 2, for the sign-off
command's FAIL and the clock layer check: 2 hours 39 minutes in all.


Trial: the adjustment on every layer, trunks without their rule
---------------------------------------------------------------

R12's route fell slowly in the encoder, where R11 (adjustment on every
layer) had reached no marker after 14 passes, so a trial (R14, a clean
clone of commit 3a920d0 on a side branch, seven threads) kept the
adjustment on M2 to M7 and routed the trunks globally without their rule,
putting it back for the detailed router. Its global route read WNS
-110.2 ps and hold -2.0 ps before repair, and WNS -14.6 ps, hold +8.4 ps
after it (R13: -35.4 ps before repair, -2.1 ps after). It was stopped after three passes of
detailed route (43,012, 12,175, 11,234 markers) once R13's route had
begun to fall fast, so that R13 could finish alone; whether it routes
faster is not known. The side branch is not in main.
