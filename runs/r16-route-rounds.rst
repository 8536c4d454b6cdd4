R16 and R16b: detailed route in 40 passes, marker rounds, fix stage
===================================================================

R16 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit d61630e, build folder ``r16/main``. Against R15
(record ``r15-clock-targets.rst``) only the detailed route changed: it
stops after 40 passes, and the signal nets named by the markers left then
lose their wires and are routed again among the finished ones, in at most
two rounds of up to 20 passes (``flow/detail_route.tcl``).

The thread count was raised from R15's 7 to 12, with nothing else
running but short trials on the remaining three. Every stage to the end
of global route gave R15's figures to the digit: 2,180 hold buffers at
the clock stage, setup -7.3 ps after placement, and at the end of global
route setup -26.2 ps (TNS -76.8 ps), hold +15.0 ps, no overflow. The
detailed route's marker counts also followed R15's pass for pass.

Trials on the selectors' density
--------------------------------

The encoder's selectors (x 120 to 160 um, y 120 to 157 um) hold every
marker after pass 12 in both R13 and R15. Three ways of thinning them at
global placement were tried on R15's scan database, four threads each,
with the cell area of each 20 um tile read after legalization:

========================================== =================================
Trial                                      Result
========================================== =================================
``-routability_driven``, default target    no inflation: the placer's own
                                           congestion estimate reads 0.80
                                           at worst, under its 1.01 target
same, target 0.70 or 0.75                  no inflation either (0.00%);
                                           the inflation acts only on
                                           overflowing tiles
``create_blockage -max_density 40`` over   the placer treats it as a full
the window                                 blockage: no cell inside, HPWL
                                           +12% (428,906 to 481,451 um)
same at 50                                 legalization failed (DPL-0036)
``set_placement_padding`` on the 4,196     no effect on global placement,
selector cells                             which reads only its own global
                                           padding; legalization moved them
                                           0.07% in HPWL
========================================== =================================

At global placement the window's tiles are at 43 to 52% of their area
(the core's movable cells stand at 58% of the free area); at global
route, in R13 and R15 alike, the 40 um window holds 64% cell area, about
the block's mean (66%). The global route's guides in the window are the
same in both runs to within 3% on every layer (M2 22,691 and 22,868 um2,
M4 11,834 and 11,860 um2), so the window is not more crowded in R15; its
logic is simply the hardest to reach, and the difference in the router's
later passes (567 markers after pass 8 in R13, 1,351 in R15) is not
explained by the global route. No change to placement was kept.

ECO with new cells, tried on R13's route
----------------------------------------

``flow/eco.tcl`` was changed to repair only slew and load (10% margin)
and hold, with scan flops allowed to grow from SDFHx1, and leave setup to
the SLVT stage. Run on R13's routed database and parasitics (three
threads), its repair found 1,781 nets over the margin, resized 934 cells
and inserted 1,850 buffers in 1,170 nets; with the moved cells' nets,
5,543 nets lost their wires. Setup in the session fell from -39.3 to
-103.8 ps, hold rose from -1.5 to +5.1 ps. The router's first pass then
ended with 50,487 markers, more than R13's fresh route (43,101), so an ECO
of that size is a new route. It was stopped there. The ECO stays outside
the chain; its size must come down before it can serve as the last step.

Detailed route
--------------

The stages to global route took 33 minutes (09:33 to 10:06), the main
passes of the detailed route 2 hours 27 minutes, its two rounds 38
minutes more. Markers by pass (``logs/5_2_route.log``):

* passes 0 to 39: 41,743, 13,560, 12,900, 3,728, 2,475, 2,124, 1,876,
  1,575, 1,351, 964, 739, 523, 506, 380, 311, 181, 140, 140, 91, 76, 48,
  44, 44, 43, 43, 43, 42, 41, 41, 13, 13, 12, 12, 12, 12, 4, 4, 4, 4, 3
  (R15's counts to pass 35, to the marker);
* round 1, 5 nets routed again: 53, 8, 6, 6, 6, 6, then 4 for 14 passes;
* round 2, the same 5 nets: 48, 7, then 5 for 18 passes.

The three markers left after pass 39 came back at the same places in
both rounds: two shorts on M2 between selector nets (146.12, 135.95 and
124.74, 139.90 um) and one on M3 between a selector net and a VDD via
(136.53, 140.65 um). Routing the named nets again does not move the
pins' access, so the rounds cannot reach them.

Sign-off of the route as it stood
---------------------------------

The chain went on from the route with its 5 markers, and ``make
signoff`` ended ``SIGNOFF FAIL`` (report excerpts, build folder
``r16/main``):

.. code-block:: text

   FAIL  lvs       fail shorts: 1 shorts: VDD to u_encoder/g_selector[3].u_selector/_0949_
   OPEN  electrical  slew/func/SS: 5 pins over; worst output393/A 0.07788 ns (at most 0.075)
   FAIL  slack     fail pending/hold/*: nothing fails under the pending row ultx:slack:hold/*
   OPEN  clocks    port_skew/func/SS/core_clk: 0.053932 ns (at most 0.04715),
                   u_parser/port_data[30]$_DFFE_PP_/CLK at 0.4013, mean 0.3474; 8 of 263 over
   PASS  drc       3 of 3 items passed
   FAIL  routing   shorts: 1 shorts: VDD to u_encoder/g_selector[3].u_selector/_0949_ on M3
   SIGNOFF FAIL ultx (not signed off): 22 passed; failed: routing, lvs, slack; open: clocks, electrical

Sign-off saw one of the three router markers, the short to VDD; the two
M2 shorts between selector nets are not in its routing or LVS report.
Against R13: setup at SS +23.0 ps (R13 +20.0), hold at FF +3.4 ps (R13
-1.5 ps; the pending hold row now fails because nothing fails under it),
slew 5 pins over at SS (R13 705), port register skew 53.9 ps at SS, 8 of
263 (R13 82.5 ps, 10), with TT and FF passing. The own checks: clock
slew passes (worst 37.8 ps at SS), clock layers fail with 156 of 317
trunk nets (R13 160 of 337), SLVT 1.43%, size 73,561 logic cells (-0.1%),
utilization 47.7%, chains 529 to 530 flops, late HARQ-ACK 7 cycles, the
abstract and the timing models pass.

The fix stage
-------------

The fix stage (``flow/route_fix.tcl``) was written from these three
markers and run on R16's route and marker report in a build folder of
its own, on 8 threads while R16's sign-off ran. It moved three cells 3
sites (0.162 um) west, the next free places, and routed their 14 nets
again. The moved cells landed under other nets' wires, so its first pass
read 297 markers; then 64, 58, 51, 51, 11, 6, 6, 2, 1 and 0, in 30
minutes. Its database and stamp were put into a copy of R16's build
folder (R16b below), whose stamps matched the committed stage's inputs,
so that ``make signoff`` in a clone of the commit that adds the stage
took every stage to the fix from R16 and ran the rest.

R16b: the fix stage's route signed off
--------------------------------------

R16b is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clone
of commit f8cb47d, which adds the fix stage to the chain, over a copy of
R16's build folder to the detailed route with the fix stage's database
and stamp put in. Every stage to the fix kept its database (the stamps
compare content), and extraction, the SLVT stage, the final stage, GDS,
the views, sign-off and the own checks ran. The SLVT stage moved 1,376
cells for setup and 37 slew drivers, and left 4 pins over the slew limit
on its own extraction.

.. image:: r16-route.png

.. code-block:: text

   OPEN  electrical  slew/func/SS: 4 pins over; worst output393/A 0.07778 ns (at most 0.075),
                     u_encoder/g_selector[0].u_selector/_1490_/A 0.07554 ns (at most 0.075)
   FAIL  slack     fail pending/hold/*: nothing fails under the pending row ultx:slack:hold/*: remove the row
   PASS  lvs       7 of 7 items passed
   OPEN  clocks    port_skew/func/SS/core_clk: 0.053921 ns (at most 0.04715),
                   u_parser/port_data[30]$_DFFE_PP_/CLK at 0.4013, mean 0.3474; 8 of 263 port registers over
   PASS  routing   6 of 6 items passed
   PASS  drc       3 of 3 items passed
   SIGNOFF FAIL ultx (not signed off): 24 passed; failed: slack; open: clocks, electrical

Figures (``signoff.csv`` and the report): setup +23.0 ps at SS, +161.3
at TT, +213.2 at FF; hold +31.0 ps at SS, +22.0 at TT, +3.4 at FF (a scan
path from ``u_grid/qm[3]`` into ``u_parser/port_data[6]``), the same in
both modes; port register skew 53.9 ps at SS (8 of 263), 40.5 at TT and
34.2 at FF; clock pin slew 25.0 ps worst in sign-off; IR drop 0.33% on
VDD and 0.46% on VSS; power 36.1 mW; coverage 98.26% of lines and 98.52%
of branches; mutants 28 of 30 and 17 of 20; wire 572,859 um; cell area
12,464 um2 beside 11,387 um2 of macros.

Own checks and simulations: clock slew passes (37.8 ps at SS), clock
layers fail (156 of 317 trunk nets with M2 to M4 pieces beyond 0.5 um of
their pins), SLVT 1.42% of placed cells, size 73,561 logic cells
(-0.1%) with 22,189 repair, 2,811 hold and 1,075 clock cells, utilization
47.7%, 20 chains of 529 to 530 flops, late HARQ-ACK 7 cycles, abstract
and timing models pass; scan shift, four-state and clock-gate idle
simulations pass.

The hold row is taken out of the pending list in the commit that lands
this record. The other failures, port skew and slew, were on the list
and reported open. With the new list, ``signoff run --only
slack,clocks,electrical`` in R16b's clone read slack PASS (48 of 48
items), clocks and electrical OPEN, verdict SIGNOFF PARTIAL as ``--only``
gives; the whole sign-off has not been run again.
The clock layer check is the own check's, outside sign-off's verdict.

Port register skew, read on R16's final database
------------------------------------------------

The eight late port registers are all in the parser (port_data[30], [1],
[2], [6], [7], [9], port_last, port_valid), 52 to 59 ps over the mean of
the 263 in an own session on sign-off's SS parasitics (sign-off: 53.9 ps
for the worst). Their branch runs from the free root through
``clock_split_0_8`` (x 166 um), ``clock_split_1_131`` (x 173 um),
``clock_split_2_105`` (x 133 um) and ``clock_split_1_57`` (x 97 um).
``clock_split_1_131`` is one of the 12 buffers that the slew splits
added after the port skew step: the split log's figure of 132 was the
running total of both passes (120 after the tree builder), which the
clock stage now reports per pass. That step had measured these
registers before the buffer came, so the next change is to run the port
skew step after the last split, or keep the splits off port register
branches. A trial of the first (t5: the clock stage on R16's placement,
four threads, with the port skew step sourced once more after the last
split) stopped there: the step reads the constraints again, and the
second reading failed on ``pkt_data[31]``, whose input delay has a
reference pin that OpenSTA can neither replace nor unset.

Not done in this run
--------------------

* The chain from a clean checkout of f8cb47d has not run as one
  command: R16b's fix stage ran apart on 8 threads, with the committed
  script and inputs of the same content.
* The 4 slew pins and the port skew are open; the ECO that could add
  cells for the slew pins is outside the chain.
* The selectors' routing time (over three hours on 12 threads) is not
  cut; no placement change tried there acted.
