R21: the trunk reroute rounds in the flow
=========================================

R21 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit decd47e, with the specification's lock folder
beside the clone and R20's build folder copied in. Against R20's flow
(ccf2b53) it has one change, the clock trunk reroute rounds after the
marker fix (commit 1a98d4b, from trial t28b); the picture option of
decd47e is not in the chain. The stages up to the fix stage have the
same inputs as R20's, so ``flow/stage.sh`` kept R20's databases by their
content stamps (synthesis to the fix stage, as R20 made them on twelve
threads); everything from the trunk rounds on ran here. It is not a run
from an empty build folder.

It started at 00:25 and ended, own checks and simulations included, at
02:03 of the next day: 1 hour 38 minutes, of which the trunk
rounds took 36.

Verdict: ``SIGNOFF PASS``, 28 checks passed (lock included), and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
own clock layer check fails with 86 of 326 trunks (R20: 147), so ``make
signoff`` exits 1. Every other own check and simulation passes.

Stages
------

=========================== ======== =====================================
Stage                       Finished What it read
=========================== ======== =====================================
synthesis to fix            kept     R20's databases (no marker after the
                                     detailed route's pass 10)
trunk round 1               00:37    check: 147 of 326 failing; 147 nets
                                     routed again, markers 1,177 / 47 /
                                     1 / 0, 9 minutes
trunk round 2               00:49    check: 110; markers 705 / 20 / 0
trunk round 3               01:01    check: 95; markers 609 / 19 / 0
check after round 3         01:01    86 of 326 failing
extraction, SLVT stage      01:03    setup -39.0 to +31.0 ps in three
                                     rounds (1,248 cells; 17 of round
                                     0's 1,219 put back for hold), hold
                                     +5.6 ps; 154 pins over 75 ps, 44
                                     drivers to SLVT, 12 left (R20: the
                                     same counts)
slew ECO round 1            01:16    12 pins (worst 82.97 ps), 4 drivers
                                     sized, 12 nets routed, markers 195,
                                     14, 16, 6, 0
round 2                     01:30    7 pins (77.18 ps), 2 sized, 4 nets,
                                     no marker left
round 3                     01:32    none over: the stage ends
final, GDS                  01:33
views                       01:37    every view written
sign-off                    01:49    ``SIGNOFF PASS``, 28 passed
own checks, simulations     02:03    clock layers fail (86 of 326); the
                                     rest pass
=========================== ======== =====================================

Trunk wire by layer on the rounds' checks, um:

=============== ====== ====== ====== ======== ======== ======= =======
Database        M2     M3     M4     M5       M6       M7      Failing
=============== ====== ====== ====== ======== ======== ======= =======
fix (R20)       81.6   202.8  242.7  4,927.4  4,579.2  58.4    147
round 1         68.9   179.6  214.7  4,412.8  4,658.0  634.6   110
round 2         68.0   181.4  206.1  4,445.8  4,681.3  612.4   95
round 3, final  68.5   186.5  203.1  4,346.7  4,690.2  711.1   86
=============== ====== ====== ====== ======== ======== ======= =======

Each round passes about a tenth to a quarter of the nets it takes (37,
15, 9), and no round left a router marker. The 314 pieces that remain
lie in 86 nets: 158 of them within 0.75 um of a pin of their own net (by
the corner-by-corner measure of trial t28; 74 more than 2.5 um away).
By kind: 21 nets of the core clock's split levels, 9 of the FIFO's entry
clocks at the block's east edge, 6 of the grid's bank clocks, 6 of the
encoder's gated clock, 5 of the reliability bank's, and single nets
elsewhere. The cause as read in t28: the router joins a branch to a
pin's via stack on M4 at the cost of one via, where a step on M6 costs
another, and its guides do not outweigh that.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.02827 ns (at least 0), pkt_data[29] to u_parser/port_data[29]$_DFFE_PP_/D
   hold/func/FF 0.005587 ns (at least 0), u_sch/beats_left[8]$_DFFE_PP_/QN to u_parser/port_data[7]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk 0.037837 ns (at most 0.04715), u_parser/port_data[20]$_DFFE_PP_/CLK at 0.4092, mean 0.3714; 0 of 263 port registers over
   slew/func/SS 0 pins over; worst u_encoder/g_selector[0].u_selector/_1244_/A 0.07489 ns (at most 0.075)
   drop/VDD 0.47329 % (at most 2), 3.31 mV at clkbuf_0_core_clk_regs (140.022, 73.17)
   drop/VSS 0.51186 % (at most 2), 3.58 mV at clock_split_3_122 (223.398, 79.92)
   total 36.24 mW on the run test=workload, mode func, corner TT

==================================== ================== ==================
Figure                               R20                R21
==================================== ================== ==================
verdict                              PASS, 28 checks    PASS, 28 checks
setup, SS                            +28.2 ps           +28.3 ps (the same
                                                        input path)
setup, SS, shift                     +146.0 ps          +146.0 ps
hold, FF (TT, SS)                    +5.0 ps (+22.2,    +5.6 ps (+22.2,
                                     +29.7)             +29.1)
port register skew, SS (TT, FF)      37.6 ps (31.0,     37.8 ps (31.1,
                                     29.0)              29.1)
data slew, SS (TT, FF)               none over, 74.89   none over, 74.89
                                     ps (62.9, 62.6)    ps (62.9, 62.6)
clock pin slew, TT                   29.6 ps            29.6 ps
router markers, sign-off routing     0                  0
IR drop, VDD / VSS                   0.47% / 0.51%      0.47% / 0.51%
power, TT, workload                  36.24 mW           36.24 mW
wire length                          602,344 um         602,463 um
cell area                            12,571.9 um2       12,572 um2
clock layers (own check)             147 of 326         86 of 326
==================================== ================== ==================

The own checks: clock slew at every tree pin 40.1 ps at SS and 34.3 ps
at FF (pass; R20 40.3 and 34.5), clock layers 86 of 326 (fail), and the
SLVT share, size, utilization and chains, late HARQ-ACK, abstract LEF
and timing model checks pass, as do the scan shift, four-state and
clock-gate idle simulations on the final netlist. ``make signoff`` exits
1 on the clock layer check alone. ``runs/signoff.csv`` is the file R21
wrote.

``r21-route.png`` is its final layout (``make flow-image
IMAGE_STAGE=final IMAGE_HIGHLIGHT_NETS=`` the 86 failing trunks): the
cells on those nets are black, most of them buffers of the core clock's
split levels spread over the block, and a cluster of FIFO entry clock
buffers at the east edge.

Open after R21
--------------

- Clock layers (own check, on the pending list): 86 of 326 trunks;
  ``make signoff`` exits 1 on it. Release 1.0 (R20) stands.
- Data slew passes by 0.11 ps at SS, as in R20.
