R17: port skew step on the finished tree, slew ECO stage, fix stage hardened
============================================================================

R17 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit 7bf1867, build folder ``r17/main``. Against R16
(record "R16 and R16b: detailed route in 40 passes, marker rounds, fix
stage") two things changed. The clock repair stage runs the port skew
step again on the finished tree, and a slew ECO stage after the SLVT
stage sizes up the drivers of nets still over 75 ps and routes only
their nets again (implementation notes, "Port registers" and the slew
ECO stage).

Every stage up to the clock tree gave R16's figures. At the clock repair
stage the new step read:

.. code-block:: text

   port skew round 0: 8 of 379 port registers over 25 ps late, worst offset 42.9 ps
   port skew round 0: 3 leaf buffers moved up, 1 buffers left without load removed
   port skew round 1: 0 of 379 port registers over 25 ps late, worst offset 36.4 ps

The worst late port register went from 42.9 to 24.1 ps on the placement
estimate, the parser's to 21.0 ps (the early side, 36.4 ps, is the first
flop of a scan chain). Hold buffers at the clock stage: 2,168 (R16
2,180). Global route ended at setup -26.8 ps (R16 -26.2), hold +14.8 ps
(R16 +15.0), no overflow.

Detailed route
--------------

The router's markers followed R16's closely (pass 16: 207 against 181)
and ended the 40 main passes at 3 (R16: 3). The two rounds left 5 and
then 6, all in the encoder's selectors at x 141.6 to 144.1 um, y 139.8
to 143.2 um, beside a column of supply vias.

The fix stage then stopped four times, and was changed each time; the
clone was moved forward to each change, and every stage before the fix
kept its stamp:

================= ===================================================== ============
Attempt           Stop                                                  Change
================= ===================================================== ============
commit 7bf1867    no free place within 12 sites for a selector cell     e57bead
commit e57bead    DRT-1231 on the scan enable pins of two flops far     8114b81
                  from the four moved cells (nets of 8 and 10 pins)
commit 8114b81    the same (the moved cells' nets were small)           7c6c92e
commit 7c6c92e    the router called again in the failed session:        44b0329
                  1,681 markers after its first pass, 700 after ten
commit 44b0329    two attempts: the first lists the two pins, the       \-
                  second routes their nets again and ends with 2 shorts
                  on M2 in the selectors
================= ===================================================== ============

The fix stage's second attempt read 1,166 markers after its first pass
(R16b's fix: 297) and 2 after 20. The cause of DRT-1231 on pins that no
move touched, in a new session on a routed database, is not known; the
same pins stopped the slew ECO stage's router too until their nets were
routed again there as well.

The slew ECO stage found 6 drivers over 75 ps (the SLVT stage had left
39 pins, worst 91.7 ps, all on selector nets), sized four of them
(BUFx4 to BUFx8, BUFx3 to BUFx5 and two BUFx4 to BUFx5) and left two
whose larger size found no room within 12 sites of their row (BUFx3 to
BUFx4 would give 70.3 ps, AND2x4 to AND2x6 68.5 ps). Its first form
stopped twice: on DRT-1231 at the pin the fix stage had listed, and then
at its placement check, because its search for room did not count tap
cells (a sized buffer landed on one). With both changed (commits d95bac0
and 0cdd2dc) its router ended with no marker after its passes.

Sign-off
--------

The signoff run reads ``SIGNOFF OPEN ultx (not signed off): 26 passed;
open: electrical``. Every check but data slew passes, DRC, LVS and the
routing check included.

==================================== ================== ==================
Figure                               R16b               R17
==================================== ================== ==================
setup, SS                            +23.0 ps           +31.1 ps
hold, FF                             +3.4 ps            +1.4 ps
port register skew, SS (TT, FF)      53.9 ps, 8 over    33.9 ps (26.1,
                                     (40.5, 34.2)       23.1), none over
data slew, SS                        4 pins, 77.8 ps    30 pins, 93.4 ps
clock pin slew, TT                   25.0 ps            30.6 ps
router markers, sign-off routing     0                  0
IR drop, worst rail                  0.46%              0.46%
power, TT, workload                  36.09 mW           36.09 mW
==================================== ================== ==================

.. code-block:: text

   fail slew/func/SS: 30 pins over; worst u_encoder/g_selector[0].u_selector/_1271_/A 0.09341 ns (at most 0.075)
   port_skew/func/SS/core_clk pass 0.033943 ns (at most 0.04715), u_parser/port_last$_DFFE_PP_/CLK at 0.3806, mean 0.3466
   hold/func/FF pass 0.001363 ns, u_grid/qm[3]$_DFF_P_/QN to u_parser/port_data[6]$_DFFE_PP_/SI

Port register skew passes at every corner for the first time. A side
run of ``signoff run --only clocks,slack,electrical`` on the SLVT
stage's database (final stage run on it in a folder of its own) read the
same skew and slack before the slew ECO.

Data slew is worse than R16b's, and the ECO made part of it. The
slowest pin, 93.4 ps, is the input of ``_1271_``, one of the four sized
buffers: its input net, routed again, read 93.4 ps against the 66.9 ps
the stage had judged on the old wires. The other misses are the loads
of the two drivers that found no room (81 to 85 ps before the ECO). The
hold margin at FF fell from 3.4 to 1.4 ps, on the same scan path into
the parser's port registers.

The own checks after it: clock slew at every tree pin 41.3 ps at SS
(pass), clock layers 143 of 316 trunks with M2 to M4 pieces beyond 0.5 um
of their pins (fail; R16 156 of 317), SLVT 1.48%, 73,562 logic cells,
utilization 47.7%, chains, late HARQ-ACK 7 cycles, the abstract LEF and
the timing models (within 0.15 ps) pass, and so do the scan shift,
four-state and clock-gate idle simulations. ``make signoff`` exits 1 on
the clock layer check.

Open after R17
--------------

- Data slew: 30 pins at SS. The stage judges a sized driver's input net
  on its old wires, and the new route of that net can be slower; the
  stage should judge it again after its route, or leave the input net's
  wires alone. The two drivers without room need the rows above and
  below, which the fix stage now searches and this stage does not.
- The fix stage's search for room does not count tap cells either; it
  found room beside none in R17, so no harm came of it.
- DRT-1231 on pins far from any change, in a new session on a routed
  database: not understood, worked round by routing those nets again.
- Clock layers (own check), unchanged in cause.
