R19: one make signoff from a clean checkout
===========================================

R19 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit 3a272e6, with an empty build folder
(``r19/main/build``) and the specification's lock folder beside the
clone, so that sign-off's lock check compares it. It is the run that R18
was not: every stage made from one commit's files by one command. Against
R18's flow, commit 3a272e6 changes three things that do not change a
result: the view sessions run side by side, the edited Liberty copy is
renamed into place, and the slew ECO keeps each finished round by a
content stamp (implementation notes, "Routing and final views").

It started at 05:00 and was stopped in its fix stage, after detailed
route, when the session ended. The same command in the same clone, run
again at 10:43 of the same day, went on from the first stage whose stamp
was missing (the fix stage) and ran to its end at about 15:25 (own
checks and simulations included). Every stage before the fix stage
kept the database it had made in the first part by its stamp.

Verdict: ``SIGNOFF PASS``, 28 checks passed (lock included: the
specification's lock folder stood beside the clone), and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The own
clock layer check fails (143 of 316 trunks, on the pending list), so
``make signoff`` exits 1 and the block is not released. Every sign-off
figure equals R18's: the ``runs/signoff.csv`` that R19 wrote is R18's,
byte for byte, and so is its final layout picture (``r19-route.png``).

Stages
------

=========================== ======== =====================================
Stage                       Finished Against R17 (12 threads, 7bf1867)
=========================== ======== =====================================
synthesis                   05:02    netlist the same but for its source
                                     attributes, which carry the clone's
                                     path
floorplan to scan swap      05:03
global placement, chains    05:04    chain report the same
detail (repair)             05:07    worst slack, setup paths, slew and
                                     load misses, units, SLVT: the same
clock tree, clock repair    05:21    clock groups, skew, slack, hold
                                     buffers, paths: the same
global route                05:44    slack (-26.8 ps, hold +14.8 ps),
                                     paths, slew and load, antennas: the
                                     same
detailed route              09:31    markers pass by pass the same, 41,931
                                     after pass 0 to 3 after pass 40, and
                                     6 after the two marker rounds; marker
                                     reports at passes 4, 20 and 40 the
                                     same
=========================== ======== =====================================

The detailed route took 3 hours 47 minutes, against R17's 2 hours 55
minutes, with a three-thread trial beside it for most of that time. The
databases differ from R17's in their bytes; that was not examined
further, since every report compared is the same.

Second part (10:43 on)
----------------------

=========================== ======== =====================================
Stage                       Finished Against R18 (same stages on R17's
                                     databases, flow of 8ab000e)
=========================== ======== =====================================
fix, attempt 1              10:52    stopped on DRT-1231 at the same two
                                     scan enable pins
fix, attempt 2              11:46    4 cells moved, 21 nets routed again;
                                     markers 1,094 after its first pass
                                     (R18: 1,166), then the same fall to 2
                                     shorts, which the slew rounds clear
extraction, SLVT stage      11:49    setup -49.5 to +31.1 ps in four
                                     rounds (1,417 cells), hold +1.4 ps,
                                     47 drivers for slew; 262 pins over
                                     75 ps, then 39: the same
slew ECO round 1            13:12    39 pins over (worst 91.70 ps), 6
                                     drivers sized, 24 nets routed, 4
                                     markers after 21 passes: the same
round 2                     14:03    14 pins (93.06 ps), 4 sized, 32
                                     nets, no marker after 12 passes
round 3                     14:26    7 pins (90.39 ps), 1 sized, 21 nets,
                                     none after 8
round 4                     14:48    10 pins (81.56 ps), 2 sized, 34
                                     nets, none after 10
final, GDS, abstract        14:50
views (eight sessions side  14:54    every view written; the own checks
by side)                             of the LEF and the models pass
sign-off                    15:06    ``SIGNOFF PASS``, 28 passed; figures
                                     the same as R18's
own checks, simulations     about    clock layers fail (143 of 316);
                            15:25    the rest pass
=========================== ======== =====================================

The fix stage took 63 minutes (R18: 44, on a quieter machine), the slew
ECO stage 2 hours 59 minutes (R18: 2 hours 43; 82, 50, 22 and 22 minutes
a round), the views 4 minutes (R18: 17, one session after another) and
sign-off 12 minutes. With the first part's 4 hours 31 minutes to the end
of detailed route, the whole run took about 8 hours 55 minutes of
machine time on 12 threads, trials beside it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.03112 ns (at least 0), u_grid/u_lane1/load$_SDFF_PN0_/QN to u_grid/u_l1a/wdata_q[120]$_DFF_P_/D
   hold/func/FF 0.001368 ns (at least 0), u_grid/qm[3]$_DFF_P_/QN to u_parser/port_data[6]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk 0.033938 ns (at most 0.04715), u_parser/port_last$_DFFE_PP_/CLK at 0.3806, mean 0.3466; 0 of 263 port registers over
   slew/func/SS 0 pins over; worst u_encoder/g_selector[2].u_selector/_1863_/A3 0.07486 ns (at most 0.075)
   drop/VDD 0.32629 % (at most 2); drop/VSS 0.46443 % (at most 2)
   total 36.09 mW on the run test=workload, mode func, corner TT; annotated 100 % of 332878 pins

==================================== ==================
Figure                               R19 (= R18)
==================================== ==================
verdict                              PASS, 28 checks
setup, SS                            +31.1 ps
hold, FF (TT, SS)                    +1.4 ps (+21.5,
                                     +32.0)
port register skew, SS (TT, FF)      33.9 ps (26.1,
                                     23.0)
data slew, SS (TT, FF)               none over, 74.86
                                     ps (65.0, 62.5)
clock pin slew, TT                   30.6 ps
router markers, sign-off routing     0
IR drop, VDD / VSS                   0.33% / 0.46%
power, TT, workload                  36.09 mW
==================================== ==================

The own checks: clock slew at every tree pin 41.3 ps at SS (pass),
clock layers 143 of 316 trunks with M2 to M4 pieces beyond 0.5 um of
their pins (fail), SLVT 1.48% of 99,790 placed cells, 73,562 logic
cells, utilization 47.7%, 20 chains of 529 to 530 flops, late HARQ-ACK 7
cycles, the abstract LEF against the layout, and the timing models
against the full timing (within 0.15 ps at the outputs and 0.01 ps at
the inputs; the check allows 2 ps) pass; so do the scan shift,
four-state and clock-gate idle simulations on the final netlist. ``make
signoff`` exits 1 on the clock layer check alone. The final DEF,
netlist, timing models, SDC and abstract LEF are R18's byte for byte,
and the SPEF differs only in its date line.

Open after R19
--------------

- Clock layers (own check, on the pending list): 143 of 316 trunks, the
  cause as in R17 and R18; ``make signoff`` exits 1 on it, and the block
  is not released.
- Data slew passes by 0.14 ps at SS, after four slew ECO rounds that
  do not converge by themselves.
- Routability: the route needs 40 passes, two marker rounds and the fix
  stage, against R13's 23 passes. Trials t20 to t22 (record
  ``t19-selector-window.rst``) show the cause and a remedy that is not
  yet in the flow.
