R16: detailed route in 40 passes and rounds for the markers left
================================================================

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

R16's detailed route was still running when this part of the record was
committed (pass 17 of 40, 140 markers, matching R15); its result is not
recorded here yet.
