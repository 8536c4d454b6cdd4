R22: trunk rounds with the other nets held
==========================================

R22 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main with an empty build folder and the specification's lock
folder beside the clone. Against R21's flow (decd47e) it has one change,
from trial t29: the trunk reroute rounds hold every other net as
special wiring and close M2 to M4 to the failing trunks over their
footprints, with a repair route in a session of its own where that
route leaves markers (commit 5b74fa4).

It ran in two invocations in the same folder:

- at commit 5b74fa4, from the empty build folder, 05:21 to 06:38: every
  stage from synthesis to the detailed route's marker fix, then the
  trunk stage stopped at its first round on a fault of its script (a
  via's type read by a method that gave no name);
- at commit 9e0d7f4, which mends that line and changes nothing else,
  06:46 to 08:57: ``flow/stage.sh`` kept synthesis to the marker fix
  by their content stamps (their inputs are the same at both commits),
  and everything from the trunk stage on ran.

So it is a run from an empty build folder whose stages up to the fix
stage come from 5b74fa4 and the rest from 9e0d7f4. Up to the fix stage
its figures equal R20's to the digit (HPWL, 2,106 hold buffers at the
clock stage, 779 at global route with setup -9.3 ps and hold +14.4 ps,
the detailed router's passes 38,012 / 9,025 / 7,820 / 939 / 360 / 58 /
45 / 45 / 2 / 2 / 0, no marker to fix), since the flow is the same and
the thread count is pinned. The picture (``r22-route.png``) marks in
black the cells on the one trunk that still fails.

Verdict: ``SIGNOFF PASS``, 28 checks passed (lock included), and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
own clock layer check fails with 1 of 326 trunks (R21: 86, R20: 147),
so ``make signoff`` fails on that check alone (make's status 2). Every
other own check and simulation passes.

Stages
------

=========================== ======== =====================================
Stage                       Finished What it read
=========================== ======== =====================================
synthesis to clock repair   05:35    as R20
global route                05:50    as R20: setup -9.3 ps, hold +14.4
                                     ps, 779 hold buffers
detailed route, fix         06:38    as R20: no marker after pass 10;
                                     nothing to fix
trunk stage, first try      06:38    stopped on the script fault
trunk round 1               07:18    check: 147 of 326 failing; 791
                                     pins, 630 with a stack, 161
                                     windows (112 narrowed); held route
                                     1,014 / 476 / 380 / ... / 154
                                     markers after 20 passes (18 min);
                                     repair route 50 / 50 / 49 / 5 / 0
                                     (11 min)
trunk round 2               07:43    check: 17; held route 119 / ... /
                                     19 (12 min); repair 6 / 6 / 6 / 0
                                     (9 min)
trunk round 3               07:58    check: 2; held route 27 / ... / 4
                                     (1.5 min); repair 4 / 4 / 4 / 0
                                     (10 min)
check after round 3         07:58    1 of 326 failing
extraction, SLVT stage      08:00    setup -38.6 to +30.2 ps in three
                                     rounds (1,253 cells; 17 of round
                                     0's 1,207 put back for hold), hold
                                     +5.8 ps; 160 pins over 75 ps, 46
                                     drivers to SLVT, 12 left
slew ECO round 1            08:13    12 pins (worst 82.96 ps), 4 drivers
                                     sized, 12 nets routed, markers 211
                                     / 18 / 11 / 0
round 2                     08:28    1 pin (76.11 ps), 1 sized, 2 nets,
                                     markers 26 / 0
round 3                     08:29    none over: the stage ends
final, GDS                  08:30
views                       08:34    every view written
sign-off                    08:44    ``SIGNOFF PASS``, 28 passed
own checks, simulations     08:57    clock layers fail (1 of 326); the
                                     rest pass
=========================== ======== =====================================

Trunk wire by layer on the rounds' checks, um:

=============== ====== ====== ====== ======== ======== ======= =======
Database        M2     M3     M4     M5       M6       M7      Failing
=============== ====== ====== ====== ======== ======== ======= =======
fix (as R20)    81.6   202.8  242.7  4,927.4  4,579.2  58.4    147
round 1         57.0   144.5  137.2  4,405.4  4,755.3  722.2   17
round 2         55.1   146.7  132.1  4,365.2  4,765.8  758.1   2
round 3, final  55.0   141.9  132.1  4,368.4  4,766.4  760.6   1
R21, final      68.5   186.5  203.1  4,346.7  4,690.2  711.1   86
=============== ====== ====== ====== ======== ======== ======= =======

The last failing trunk, ``clock_split_0_15_net`` (a BUFx12f driving five
leaf buffers of a scheduler bank clock), failed in rounds 2 and 3 with
three pieces: an M4 step of 0.12 um between two M5 tracks (x 7.92 to
8.04 um, y 16.99 um in round 3) with its two vias, 1.9 um from the A pin
of ``clkbuf_leaf_1_u_sch\/u_sch1\/bank_clk``. The trunk comes down M5 from
that pin's stack and steps over on M4 to the next M5 track, outside the
trunks' footprints, where this form of the rounds put no obstruction.
The flow after R22 (commit 7e09478) obstructs the whole die and keeps
each stack opening within its pins' allowance; that stage, run on R22's
trunk database, routed the trunk again with no marker and the check
passed, 0 of 326 (trial t29g, record ``t29-trunks-held.rst``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.027665 ns (at least 0), pkt_data[29] to u_parser/port_data[29]$_DFFE_PP_/D
   hold/func/FF 0.005798 ns (at least 0), u_sch/beats_left[8]$_DFFE_PP_/QN to u_parser/port_data[7]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk 0.036969 ns (at most 0.04715), u_parser/port_data[20]$_DFFE_PP_/CLK at 0.4086, mean 0.3716; 0 of 263 port registers over
   slew/func/SS 0 pins over; worst u_grid/wire3931/A 0.07447 ns (at most 0.075)
   drop/VDD 0.47014 % (at most 2), 3.29 mV at clkbuf_0_core_clk_regs (140.022, 73.17)
   drop/VSS 0.50929 % (at most 2), 3.56 mV at clock_split_3_122 (223.398, 79.92)
   total 36.24 mW on the run test=workload, mode func, corner TT

==================================== ================== ==================
Figure                               R21                R22
==================================== ================== ==================
verdict                              PASS, 28 checks    PASS, 28 checks
setup, SS                            +28.3 ps           +27.7 ps (the same
                                                        input path)
setup, SS, shift                     +146.0 ps          +146.1 ps
hold, FF (TT, SS)                    +5.6 ps (+22.2,    +5.8 ps (+22.3,
                                     +29.1)             +30.9)
port register skew, SS (TT, FF)      37.8 ps (31.1,     37.0 ps (30.4,
                                     29.1)              28.5)
data slew, SS (TT, FF)               none over, 74.89   none over, 74.47
                                     ps (62.9, 62.6)    ps (67.9, 67.4)
clock pin slew, TT                   29.6 ps            29.6 ps
router markers, sign-off routing     0                  0
IR drop, VDD / VSS                   0.47% / 0.51%      0.47% / 0.51%
power, TT, workload                  36.24 mW           36.24 mW
wire length                          602,463 um         602,492 um
cell area                            12,572 um2         12,571.9 um2
clock layers (own check)             86 of 326          1 of 326
==================================== ================== ==================

Data slew, which had 0.11 ps of margin at SS on R20 and R21, is judged
again after the new trunk routing: 74.47 ps at SS on the input of a
repair buffer in the grid (``u_grid/wire3931/A``), a margin of 0.53 ps;
at TT and FF the worst pin is 67.9 and 67.4 ps (R21: 62.9 and 62.6), on
an encoder wire buffer's input whose driver the second slew ECO round
sized from BUFx8 to BUFx10 (the first had sized it from BUFx5).

The own checks: clock slew at every tree pin 40.1 ps at SS and 34.3 ps
at FF (pass), clock layers 1 of 326 (fail), and the SLVT share (1.33%),
size (73,552 logic cells), utilization and chains, late HARQ-ACK (7),
abstract LEF and timing model checks (within 0.13 ps) pass, as do the
scan shift, four-state and clock-gate idle simulations on the final
netlist.
``runs/signoff.csv`` is the file R22 wrote with ``--record``.
