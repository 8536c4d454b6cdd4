R18: slew ECO in rounds, room by pushing neighbours
===================================================

R18 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit 8ab000e, build folder ``r18/main``, started with
a copy of R17's build folder. Every stage whose inputs were unchanged
since R17 kept R17's database by its stamp (synthesis to detailed route);
R17 itself is one ``make signoff`` on 12 threads in a clean clone of
commit 7bf1867. The fix stage ran again, since its script had changed
(tap cells counted in its search for room), and so did every stage after
it. Two things changed against R17 (implementation notes, the slew ECO
stage):

- the slew ECO stage runs in rounds, each an openroad session of its own
  that judges the last round's route on a fresh extraction, four rounds
  at most;
- a wider cell gets room in place by pushing up to eight plain
  neighbours along its row (no flop, tap cell or cell on a net of more
  than 32 pins), else the nearest free place within 40 sites and three
  rows.

Fix stage
---------

The fix stage gave R17's result pass for pass: its first attempt stopped
on DRT-1231 at the same two scan enable pins, its second read 1,166
markers after the first pass and 2 shorts after 20 (R17 the same). The
tap cell change found no move that differed. The extraction and the
SLVT stage then gave R17's figures (setup +31.1 ps, hold +1.4 ps in the
session, 39 pins over 75 ps on six selector drivers).

Slew ECO rounds
---------------

Each round's first lines are the pins over 75 ps at SS on the last
round's fresh extraction; the route figures are the router's markers
after each pass.

====== ========= ========== ======= =========== ========== ==============
Round  Pins over Worst (ps) Drivers Sized (nets Neighbours Markers left
       75 ps                        routed)     pushed     (router passes)
====== ========= ========== ======= =========== ========== ==============
1      39        91.70      6       6 (24)      4          4 (21)
2      14        93.06      4       4 (32)      10         0 (12)
3      7         90.39      1       1 (21)      7          0 (8)
4      10        81.56      2       2 (34)      10         0 (10)
====== ========= ========== ======= =========== ========== ==============

The stage took 2 hours 43 minutes on 12 threads: round 1 about 68
minutes, round 2 about 44, round 3 about 21 and round 4 about 27, with
under a minute of extraction between rounds (file times). No cell left
its row.

Round 1 sized all six of R17's drivers, the two that R17 left without
room included (``_1055_`` BUFx3 to BUFx4 with two neighbours pushed one
site, ``_1211_`` AND2x4 to AND2x6 with two pushed two sites). Its router
needed 21 passes, about an hour on 12 threads, most of it in
single-threaded "guides tiles" passes, and left 4 shorts on M2 and M4
in the selectors, which round 2's router cleared.

Each round then found nets that its own route had made slower. The
selector nets gain capacitance when routed again in that window (the
extraction's total net capacitance, in fF):

================================ ======== ======== ========
Net (driver)                     SLVT     round 1  round 2
================================ ======== ======== ========
selector 0 ``_0007_`` (_1055_)   16.6     17.0     21.4
selector 0 ``_0061_`` (_1109_)   6.5      10.8     10.5
================================ ======== ======== ========

``_1109_``'s net is the input of ``_1271_``, sized in round 1; routed
again it rose from 6.5 to 10.8 fF and its loads from under 75 ps to
93.06 ps, R17's worst pin again. Round 2 sized ``_1109_`` (AND3x2 to
AND3x4, seven sites more, eight neighbours pushed) and ``_1055_`` a
second time (BUFx4 to BUFx5); routed again, ``_1055_``'s net rose to
21.4 fF and 90.39 ps, and round 3 took it to BUFx10. Round 4's two nets
are those of cells that round 3 pushed (``wire8034``, 81.56 ps, and
``_1287_``, 78.71 ps): a pushed cell's nets are routed again and are not
judged before the push. Setup (+31.1 ps) and hold (+1.4 ps) in each
round's session stayed as they were.

Sign-off
--------

The make target's first sign-off step was stopped: an
``--only electrical`` run on the final layout beside it had read no pin
over the limit, and a pending row with nothing under it fails
(``nothing fails under the pending row ultx:electrical:slew/*: remove
the row``). The row was removed in commit a511951, the clone moved
forward to it (no flow input changed) and ``make signoff FLOW_THREADS=12
SIGNOFF_ARGS=--record`` run again; every stage kept its stamp.

.. code-block:: text

   SIGNOFF PASS ultx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slew/func/SS 0 pins over; worst u_encoder/g_selector[2].u_selector/_1863_/A3 0.07486 ns (at most 0.075)
   setup/func/SS 0.03112 ns (at least 0), u_grid/u_lane1/load$_SDFF_PN0_/QN to u_grid/u_l1a/wdata_q[120]$_DFF_P_/D
   hold/func/FF 0.001368 ns (at least 0), u_grid/qm[3]$_DFF_P_/QN to u_parser/port_data[6]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk 0.033938 ns (at most 0.04715), u_parser/port_last$_DFFE_PP_/CLK at 0.3806, mean 0.3466; 0 of 263 port registers over

Lock had nothing to compare because the clone had no lock folder beside
it; CI's run compares the lock.

==================================== ================== ==================
Figure                               R17                R18
==================================== ================== ==================
verdict                              OPEN (electrical)  PASS
setup, SS                            +31.1 ps           +31.1 ps
hold, FF                             +1.4 ps            +1.4 ps
port register skew, SS (TT, FF)      33.9 ps (26.1,     33.9 ps (26.1,
                                     23.1)              23.0)
data slew, SS                        30 pins, 93.4 ps   none, 74.86 ps
data slew, TT / FF                   pass               65.0 / 62.5 ps
clock pin slew, TT                   30.6 ps            30.6 ps
router markers, sign-off routing     0                  0
IR drop, VDD / VSS                   0.33% / 0.46%      0.33% / 0.46%
power, TT, workload                  36.09 mW           36.09 mW
==================================== ================== ==================

The worst data pin, 74.86 ps, lies on a selector net that no round
sized: its slew moved with its neighbours' new wires. The margin is
0.14 ps.

The own checks: clock slew at every tree pin 41.3 ps at SS (pass),
clock layers 143 of 316 trunks with M2 to M4 pieces beyond 0.5 um of
their pins (fail, as in R17), SLVT 1.48%, 73,562 logic cells,
utilization 47.7%, chains, late HARQ-ACK 7 cycles, the abstract LEF
and the timing models (within 0.15 ps) pass, and so do the scan shift,
four-state and clock-gate idle simulations. ``make signoff`` exits 1 on
the clock layer check.

Open after R18
--------------

- Clock layers (own check), unchanged in cause; the block is not
  released.
- The slew ECO stage does not converge by itself: a round's route can
  make nets slower than judged, and the last round is judged only by
  sign-off. Sizing to a lower target where a net is routed again in the
  selectors, and judging a neighbour's nets before pushing it, have not
  been tried.
- R18 reused R17's databases to detailed route by their stamps; no
  single command from a clean checkout of a511951 has been run.
