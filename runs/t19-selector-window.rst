Trials t19 to t25: the selector window's routing demand
=======================================================

Since R15 the detailed router spends most of its passes in one window of
the encoder, where its four selectors overlap: R17's markers after pass
4, 12 and 40 lay in x 110 to 150 um, y 130 to 150 um (2,561 of 2,641,
541 of 543 and all 3). R16's record tried three ways of thinning the window at
global placement (the placer's routability mode, cell padding and a
partial blockage kept through legalization), and none acted. These
trials measure what the window holds, repeat those three on the present
flow, and try the one form not tried: a partial blockage that the placer
honours and that is taken away before legalization (t20, taken on
through detailed route and the SLVT stage). They ran beside the
clean run R19 on the three cores it left free, from R17's (and R19's
identical) stages up to the scan swap; none of their changes is in the
flow.

What the window holds
---------------------

Figures per 10 um square ("bin"); wire lengths from R18's final DEF,
cell areas from R17's databases.

- Routed wire: the window's bins carry the block's most wire on every
  layer from M2 to M7, about 1,100 um of M2, 1,650 of M3, 1,600 of M4,
  1,200 of M5, 1,050 of M6 and 300 of M7 per bin; the bin with the
  block's densest cells (91%, at x 90-100, y 130-140 um), which has no
  marker, carries 480, 1,390, 1,184, 730, 214 and 10. On M4 that is about 75 to 80% of the tracks
  (pitch 48 nm). In the window, 75% of the M4 wire and 68% of the M6
  wire belong to the selectors' own nets.
- Cells: not dense. At global placement the window's bins hold 45 to 52%
  cell area, less than the encoder around them (53 to 60%); after the
  detail stage's repair (the selectors grow from 4,196 to about 5,170
  cells) 53 to 72%.

So the window's trouble is wire demand, not cell area: four selectors of
about 1,300 cells each, each a constant-table multiplexer whose
synthesized BUFx3 and BUFx2 drive ten loads, laid over one another in
about 44 x 16 um (each selector's cells from its 10th to its 90th
percentile). The slew misses that the SLVT and slew ECO stages
chase sit on the same nets (R18's record).

Trials
------

All at global placement unless said otherwise, judged by the window's
bin densities and the placer's own figures. t19a to g4 repeat R16's
trials with the same outcome.

========= ========================================= ===================================================
Trial     Change                                    Result
========= ========================================= ===================================================
t19b      padding of one site on each side of       the placer ignores instance padding (its HPWL
          every selector cell                       before legalization is R17's, 416,401.1 um); only
                                                    legalization applies it, and after the repair the
                                                    window's bins differ from R17's by under 1%
                                                    (stopped at global route)
t19a      the same, kept through the detail stage's the same as t19b within 1% (stopped at the clock
          repair                                    stage)
t19c, g2, routability mode of the placer, target    the placer's estimate puts the top 0.5% of its
g3        0.72 or 0.75, density 0.62, 0.66 or 0.70  tiles at 0.80 to 0.82; its inflation rounds did
                                                    not lower that and were put back (0.00%
                                                    inflation in every trial)
g1        routability mode at its default target,   nothing to do (0.80 under 1.01); t19a's first
          density 0.70                              form, at 0.62, the same
g4        partial placement blockage of 40% over    the placer honours it (fixed area +692 um2), but
          x 106-154, y 128-152 um, kept through     legalization takes it as a full blockage and
          legalization                              empties the window (0.5% left, taps only)
g5        the same blockage, removed before         window bins at 18 to 21% after global placement,
          legalization                              the selectors over x 105-158, y 123-146 um;
                                                    HPWL +5.5%
t20       a 50% blockage, removed before            window bins at 28 to 39% after the repair (R17:
          legalization, then the flow through       53 to 72%); HPWL +4.2%; on to detailed route,
          global and detailed route (3 threads)     below
========= ========================================= ===================================================

t20 at global route
-------------------

Global-route guides on M2 to M7, um per bin (M1 pin guides left out):

================================= ======== ========
Figure                            R17      t20
================================= ======== ========
densest bin                       10,388   9,100
mean of the eight densest         9,570    8,263
window x 110-150, y 130-150 um    76,497   51,760
x 100-160, y 120-150 um           140,185  125,794
whole block                       915,967  948,391
setup at the end of global route  -26.8 ps -8.1 ps
hold at the end of global route   +14.8 ps +14.5 ps
================================= ======== ========

The blockage thins the window by a third, but the selectors spread to
its lower edge, where the densest bins now lie (y 120 to 140 um), and
the peak falls by 12% only; the block's guides grow by 3.5%.

The pictures show the selectors' cells in black at global route, R17
(``t19-selectors-r17.png``) and t20 (``t19-selectors-t20.png``), drawn by
``make flow-image IMAGE_STAGE=5_1_grt IMAGE_HIGHLIGHT='u_encoder/g_selector*'``.

t20 at detailed route
---------------------

t20's router ran on three threads (R17's on twelve, so the two routes are
not the same route, only the same router on the same kind of input).
Markers after each pass (R17 then went on to two marker rounds and the
fix stage; t20 stopped with none after pass 19):

====== ======== ========
Pass   R17      t20
====== ======== ========
0      41,931   39,753
1      13,744   9,736
2      13,032   8,467
3      4,164    1,093
4      2,641    366
5      1,968    256
6      1,595    199
7      1,294    161
8      1,214    146
9      1,091    65
10     838      62
11     641      62
12     543      17
13     413      17
14     227      3
15     207      3
16     143      1
17     143      1
18     122      1
19     103      0
20     97       \-
40     3        \-
====== ======== ========

From pass 3 on, t20 has a fourth to a tenth of R17's markers after the
same pass, and fewer still later; it reached no marker after pass 19,
where R17 needed its 40 passes, two marker rounds and the fix stage, and
R13 23 passes. Its route took 2 hours 44 minutes on three threads (7 h
33 min of processor time; R17's 40 passes 9 h 18 min on twelve), and its
fix stage found nothing to do. Its markers sat at the blockage's lower
edge, where the guides are densest: after pass 4, 332 of 366 in x 120 to 160 um, y 120 to 130 um; after pass 8,
145 of 146 there (32 shorts, 63 end-of-line keep-outs, 21 metal spacing,
19 end-of-line spacing, 11 cut spacing).

t20 after extraction and the SLVT stage
---------------------------------------

t20 then ran the extraction and the SLVT stage of the flow (three
threads) and was stopped in the slew ECO's first round:

================================= ============= =============
Figure (the SLVT stage's session) R17           t20
================================= ============= =============
setup at SS before any swap       -49.5 ps      -32.8 ps
hold before any swap              +1.4 ps       +3.0 ps
setup swaps kept                  1,417 cells,  none: the first
                                  four rounds   round's 1,780 cells
                                                lowered hold by more
                                                than 0.5 ps and were
                                                put back
setup at SS after the stage       +31.1 ps      -32.8 ps
pins over 75 ps before the slew   262           130
round
pins over 75 ps after it          39            6
================================= ============= =============

So the spread placement leaves far less for the slew ECO (6 pins against
39), but the SLVT stage's rule, which puts a whole round back when
the session's hold falls by more than 0.5 ps, kept none of its setup
swaps and left setup at -32.8 ps. Taking the blockage into the flow
needs the put-back to work cell by cell (or by halves of a round)
first.

What it means
-------------

The window's trouble is the selectors' own wire demand, and spreading
their cells at global placement, with a blockage the placer honours but
legalization never sees, cuts the router's work by an order of magnitude
in the passes measured. The blockage's box and strength here were set by
hand from R17's markers; the hot band they leave at the lower edge says
the box should cover the selectors' whole extent, or be drawn from it.
Setup at the end of global route improved (-8.1 against -26.8 ps) and
the slew left after the SLVT stage fell from 39 pins to 6, but the SLVT
stage kept none of its setup swaps; port skew and sign-off were not
reached. It is not in the flow: the clean run R19 runs the flow of commit
3a272e6, and a change to placement makes every later stage new.

t21: t20 with the SLVT stage's put-back cell by cell
----------------------------------------------------

t21 is t20's routed database taken on through the SLVT stage again, with
the stage's put-back changed, and then through the slew ECO, the final
stages, the views and ``make signoff`` (three threads, beside R19). The
change to ``flow/vt_swap.tcl``: when a round lowers the session's worst
hold by more than 0.5 ps, the swapped cells that lie on hold paths below
that line are put back, the worst 200 paths at a time, until hold is
within it again, and those cells are refused in later rounds; the rest of
the round stays. Where no round lowers hold, as in R17 and R19, the
stage does what it did before. The change is in the flow since commit
82f426b; on R19's database the SLVT stage's log lines and reports are
the same with it.

=============================================== ============== ==============
Figure                                          R19 (R17's     t21
                                                route)
=============================================== ============== ==============
SLVT stage, setup round 0                       1,353 swapped, 1,780 swapped,
                                                kept           15 put back
                                                               (hold 3.0 ps
                                                               again)
setup in the SLVT stage's session at its end    +31.1 ps       +30.9 ps
cells to SLVT (setup, slew)                     1,417, 47      1,835, 36
pins over 75 ps after the SLVT stage            39             6
slew ECO rounds until none over                 4 (R18)        1 (2 drivers
                                                               sized, 14 nets
                                                               routed again;
                                                               markers 115,
                                                               20, 16, 0)
slew ECO stage time                             2 h 43 min     1 h 2 min on
                                                (R18, 12       3 threads
                                                threads)
=============================================== ============== ==============

Sign-off on t21 (not recorded; the trial's folder has no lock beside it):
``SIGNOFF FAIL``, 26 passed, failed ``clocks`` and ``record``.

- Setup +20.1 ps at SS (an input path into the parser's port register
  ``port_data[17]``), hold +5.6 ps at FF (a scan path between the
  parser's port registers), both modes; data slew none over at any
  corner, worst 74.7 ps at SS (``u_mux/wire1161/A``); DRC, LVS, routing,
  IR, gate simulation and the rest pass.
- ``clocks`` fails on port register skew at SS in the func mode: 59.4 ps
  against 47.15, 11 of 263 port registers over, the worst
  ``u_parser/port_data[9]`` clocked 59 ps *before* the mean (TT 43.0 ps
  and FF 34.8 ps pass). The flow's port skew step at the clock tree stage
  reported it (worst offset 78.3 ps) and left it, since it only moves up
  the leaf buffers of registers that are late; R17's tree had no early
  register that far out (worst offset 36.4 ps after the step).
- ``record`` fails on wire length: 598,310 um against R18's recorded
  572,770 um (tolerance 11,500 um), the 4.2% longer placement.
- Own checks: clock layers fail with 158 of 322 trunks (R19's flow: 143
  of 316); clock slew (worst 36.0 ps), SLVT share (1.92%), size (73,551
  logic cells, 101,473 placed), chains, late HARQ-ACK, abstract LEF and
  timing models pass; scan shift, four-state and gate-idle simulations
  pass.

``t21-route.png`` is its final layout (``make flow-image
IMAGE_STAGE=final``).

So the spread placement with the put-back cell by cell reaches every
setup, hold and slew figure that R18 reached, with a route of a third of
R17's passes and a single slew ECO round, but its tree leaves early port
registers that the port skew step does not treat. Before the blockage
goes into the flow, that step needs an early side: a register clocked
more than the limit before the mean gets a later leaf (a buffer added on
its clock pin, or a move to a deeper leaf).

t22: an early side for the port skew step
-----------------------------------------

t22 is t20's placement (stages to the detail stage kept by their
stamps) with the flow of commit 82f426b and one more change: after the
port skew step has moved up the leaf buffers of late port registers, the
registers clocked more than 25 ps *before* their clock's mean get a
later clock. The early registers of each leaf net are moved behind one
new BUFx4 at their centroid, in rounds while they stay early. It ran the
clock tree, clock repair and global route stages on three threads
(beside R19) and was left going in detailed route, where it read
32,136 markers after pass 0, 8,950 after pass 1 and 7,931 after pass 2
(t20: 39,753, 9,736 and 8,467) before it was stopped.

=================================== ============= =============
Figure                              t20           t22
=================================== ============= =============
port registers early by over 25 ps  18 (left)     18, then 15,
at the tree stage, worst                          11 and none;
                                                  worst -78.5,
                                                  -54.3, -29.6
                                                  ps
buffers added for them              \-            17 (about 24
                                                  ps each at SS)
worst port register offset after    78.3 ps       23.1 ps
the clock repair stage's step       (early)
hold buffers at the clock repair    2,885         2,829
stage
setup after clock repair            -2.8 ps       +0.2 ps
setup, hold at the end of global    -8.1, +14.5   -8.3, +14.2
route                               ps            ps
global route wire                   748,237 um    747,790 um
=================================== ============= =============

The step takes the port register offsets at the clock tree stages within
25 ps on both sides at no cost in setup, hold or wire at global route.
Whether sign-off's port skew then passes at SS is not measured: t22 did
not reach sign-off in this session.

The floorplan check of ``make ci`` (``make floorplan-check``), run on
t20's placement (t22's is the same), fails: the blockage pushes other
units' cells out of their regions. The multiplexer keeps 74% of its
cell area inside its region, the parser 64% and the scheduler buffer
75%, against the 80% the check asks (R17's placement: parser 93%); the
encoder keeps 85%, the store 82%, the grid 88%. The early parser port
registers that t21's tree left are the same displacement seen from the
clock. So the blockage cannot go into the flow as it stands: it (or the
regions) must be drawn so that the units stay in their regions, and
``make ci`` would fail on it today.

t22's changes (the blockage in ``flow/global_place.tcl`` and the early
side in ``flow/port_skew.tcl``) were kept apart from the flow until t25
below; the early side is in the flow since commit ccf2b53, the blockage
in t25's form.

t23: the blockage against the unit regions
------------------------------------------

Three forms of the blockage, each judged by ``make floorplan-check`` on
its global placement and scan chains (four threads each, side by side),
against the placement without a blockage (CI's run of commit 08af7fb,
which is R19's). Each figure is the share of the unit's cell area inside
its region:

======================== ====== ====== ====== ====== ====== ========
Unit                     none   t20    t23a   t23b   t23c   asked
======================== ====== ====== ====== ====== ====== ========
encoder                  91%    85%    87%    91%    87%    80%
multiplexer              82%    74%    76%    79%    75%    80%
parser                   93%    64%    73%    86%    71%    80%
scheduler buffer         85%    75%    73%    65%    73%    80%
readout                  100%   100%   100%   61%    100%   80%
store                    88%    82%    83%    84%    82%    80%
======================== ====== ====== ====== ====== ====== ========

- t20: 50% over x 106-154, y 128-152 um, placement density 0.62;
- t23a: the same box at 65%;
- t23b: the same box at 50%, placement density 0.70;
- t23c: 50% over the window alone, x 110-150, y 130-150 um.

Every form fails the check, a weaker or smaller blockage included, and
the scheduler buffer, far from the window in the south-west, moves as
much as the parser beside it: the global placer, which knows nothing of
the regions, settles anywhere once the window is perturbed, and the
multiplexer's 82% leaves little room at any change. A blockage needs
the regions to be held in global placement as well (the units' cells
kept near their regions), or the regions drawn again from a placement
made with it; neither has been tried.

t24, a first try at holding the regions: t20's blockage with the
parser's, multiplexer's and scheduler buffer's cells in INCLUSIVE
regions (``odb::dbRegion_create`` with the boxes the macros stage
records, and a group of the unit's cells) during global placement, the
regions taken away before legalization. The placer diverged (GPL-0305,
the scheduler buffer's region, whose two boxes are 12 um wide, at an
overflow of 3.2); with the parser and the multiplexer alone, the two
regions' overflow stayed at 1.75 and 4.82 for 4,350 iterations while
the rest moved, and the run was stopped. How the placer counts a
region's capacity here was not read further.

t25: a second pass of global placement
--------------------------------------

t23 and t24 show that the placer, started afresh under the blockage,
settles anywhere. t25 keeps the first pass as it is and adds a second:
from the first pass's placement, the blockage (t20's, 50% over x 106 to
154 um, y 128 to 152 um) is made, ``global_placement -density 0.62
-skip_initial_place`` runs again, and the blockage is taken away before
legalization. Each variant ran the global placement and scan chain
stages and ``make floorplan-check`` from R19's scan stage (commit
ee80cf8 with t22's changes), on four threads, t25a and t25h on twelve.
Shares of each unit's cell area inside its region, HPWL before
legalization, and the 10 um bins of the window (x 110
to 150 um, y 130 to 150 um) and of the band below it (x 100 to 160 um,
y 120 to 130 um) after legalization:

=========== ============ ====== ====== ====== ====== ======== ========== ==========
Variant     density      parser mux    sch    store  HPWL     window     band
            penalty at                                         bins       bins
            the start
=========== ============ ====== ====== ====== ====== ======== ========== ==========
t25a        -incremental 93%    82%    85%    88%    416,401  46-52%     55-58%
t25b        default      69%    75%    73%    83%    \-       \-         \-
t25c        8e-4         70%    75%    68%    82%    \-       \-         \-
t25d        8e-3         86%    85%    75%    83%    425,891  \-         \-
t25e        2            88%    83%    85%    86%    449,775  23-26%     44-52%
t25f        16           89%    83%    88%    86%    485,566  23-27%     43-52%
t25g, h     0.3          87%    83%    85%    86%    441,526  23-27%     45-53%
=========== ============ ====== ====== ====== ====== ======== ========== ==========

t25a's ``-incremental`` found every cell placed and skipped the pass, so
its figures are those of the first pass alone, R19's placement. The
encoder keeps 83 to 85% in every other variant (91% without the
pass), the grid 83 to 89%, the readout 98 to 100%. The second pass
starts from a spread placement (overflow 0.17 to 0.18), but with the
penalty far below the weight the first pass ended at, the cells first
gather as from a fresh start and then scatter again: the overflow rose
to 0.66 after 20 iterations at 8e-3 (and the scheduler buffer left its
region), to 0.34 at 0.3 and 0.17 at 2, and at the default and 8e-4 the
regions fail as in t23. From 0.3 up every region passes, and 0.3 gives
the least wire of those. Its window bins (23 to 27%) lie near g5's (18
to 21%, a 40% blockage from the start), and the band below, where t20's
markers lay, is thinner than without the pass. t25h (the flow's change,
twelve threads) gave t25g's HPWL and shares to the digit, so the pass
repeats across thread counts.

The change is in the flow since commit ccf2b53, with t22's early side
for the port skew step. The whole run R20 made with it (record
``r20-clean-run.rst``) reached no router marker after pass 10.
