R20: the spread selector window, one make signoff from a clean checkout
=======================================================================

R20 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit ccf2b53, with an empty build folder
(``r20/main/build``) and the specification's lock folder beside the
clone, so that sign-off's lock check compares it. Against R19's flow
(3a272e6) it has three changes, each from a trial:

- the SLVT stage puts back only the swaps on failing hold paths where a
  round lowers hold (commit 82f426b, trial t21);
- global placement spreads the selector window in a second pass from
  the first pass's placement, under a 50% blockage that is taken away
  before legalization (commit ccf2b53, trial t25);
- the port skew step gives port registers clocked over 25 ps early a
  later leaf buffer (commit ccf2b53, trial t22).

It started at 16:11 and ended, own checks and simulations included, at
18:25 of the same day: 2 hours 14 minutes, against R19's 8 hours 55
minutes, with three-thread trials beside it for part of the time.

Verdict: ``SIGNOFF PASS``, 28 checks passed (lock included), and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
own clock layer check fails (147 of 326 trunks, on the pending list), so
``make signoff`` exits 1 and the block is not released. Every other own
check and simulation passes.

Stages
------

=========================== ======== =====================================
Stage                       Finished What it read
=========================== ======== =====================================
synthesis                   16:13    73,598 logic cells at the floorplan
                                     check's count (as R19)
floorplan to scan swap      16:14
global placement, chains    16:15    HPWL 441,526 um before
                                     legalization (the first pass alone,
                                     t25a: 416,401; +6.0%), 453,949
                                     legalized; every
                                     unit region passes (parser 87%,
                                     multiplexer 83%, scheduler buffer
                                     85%); t25h's figures to the digit
detail (repair)             16:17    worst slack -4.4 ps
clock tree                  16:23    port skew step: 4 late port
                                     registers (worst 79.4 ps) to none
                                     with 3 leaf buffers moved; early
                                     side: 35 early (worst -32.3 ps) to
                                     none with 6 buffers
clock repair                16:28    the step again: 1 late, 1 early,
                                     one buffer each; 2,106 hold buffers
                                     (R19: 2,168); setup -2.7 ps, hold
                                     +10.0 ps
global route                16:47    setup -9.3 ps, hold +14.4 ps (R19:
                                     -26.8, +14.8); 779 hold buffers
                                     more (R19: 641); no overflow;
                                     751,607 um of guides
detailed route              17:26    no marker after pass 10, in 35
                                     minutes; no marker round
fix                         17:26    nothing to fix (0 markers)
extraction, SLVT stage      17:28    setup -38.8 to +30.4 ps in three
                                     rounds (1,248 cells; 11 of round
                                     0's 1,213 put back for hold), hold
                                     +4.5 ps; 154 pins over 75 ps, 44
                                     drivers to SLVT, 12 left
slew ECO round 1            17:41    12 pins (worst 82.97 ps), 4 drivers
                                     sized, 12 nets routed, markers 211,
                                     19, 11, 0
round 2                     17:54    1 pin (76.29 ps), 1 sized, 2 nets,
                                     markers 26, 0
round 3                     17:56    none over: the stage ends
final, GDS, abstract        17:57
views (eight sessions)      18:01    every view written
sign-off                    18:11    ``SIGNOFF PASS``, 28 passed
own checks, simulations     18:25    clock layers fail (147 of 326); the
                                     rest pass
=========================== ======== =====================================

Detailed route
--------------

Markers after each pass (R19 as R17 on twelve threads; t20 on three):

====== ======== ======== ========
Pass   R19      t20      R20
====== ======== ======== ========
0      41,931   39,753   38,012
1      13,744   9,736    9,025
2      13,032   8,467    7,820
3      4,164    1,093    939
4      2,641    366      360
5      1,968    256      58
6      1,595    199      45
7      1,294    161      45
8      1,214    146      2
9      1,091    65       2
10     838      62       0
19     103      0        \-
40     3        \-       \-
====== ======== ======== ========

R20 reached no marker after pass 10, where R19 needed 40 passes, two
marker rounds and an hour in the fix stage, and R13 23 passes; the
router took 35 minutes (R19: 3 hours 47 minutes, and 63 in the fix
stage). The count falls at every pass but two (6 to 7, 8 to 9), and the
fix stage had nothing to do. Global route's guides (um per 10 um bin, M2
to M7) were t20's: the window x 110 to 150 um, y 130 to 150 um 52,508
(t20 51,760, R17 76,497), the densest bin 9,583 (9,100, 10,388), the
whole block 950,622 (948,391, 915,967).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ultx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.028207 ns (at least 0), pkt_data[29] to u_parser/port_data[29]$_DFFE_PP_/D
   hold/func/FF 0.005025 ns (at least 0), u_sch/beats_left[8]$_DFFE_PP_/QN to u_parser/port_data[7]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk 0.037627 ns (at most 0.04715), u_parser/port_data[20]$_DFFE_PP_/CLK at 0.4092, mean 0.3716; 0 of 263 port registers over
   slew/func/SS 0 pins over; worst u_encoder/g_selector[0].u_selector/_1244_/A 0.07489 ns (at most 0.075)
   drop/VDD 0.46971 % (at most 2), 3.29 mV at clkbuf_0_core_clk_regs (140.022, 73.17)
   drop/VSS 0.50929 % (at most 2), 3.56 mV at clock_split_3_122 (223.398, 79.92)
   total 36.24 mW on the run test=workload, mode func, corner TT; annotated 100 % of 334713 pins

==================================== ================== ==================
Figure                               R19                R20
==================================== ================== ==================
verdict                              PASS, 28 checks    PASS, 28 checks
setup, SS                            +31.1 ps           +28.2 ps (an input
                                                        path into a parser
                                                        port register)
setup, SS, shift                     +167.3 ps          +146.0 ps
hold, FF (TT, SS)                    +1.4 ps (+21.5,    +5.0 ps (+22.2,
                                     +32.0)             +29.7)
port register skew, SS (TT, FF)      33.9 ps (26.1,     37.6 ps (31.0,
                                     23.0)              29.0)
data slew, SS (TT, FF)               none over, 74.86   none over, 74.89
                                     ps (65.0, 62.5)    ps (62.9, 62.6)
clock pin slew, TT                   30.6 ps            29.6 ps
router markers, sign-off routing     0                  0
IR drop, VDD / VSS                   0.33% / 0.46%      0.47% / 0.51%
power, TT, workload                  36.09 mW           36.24 mW
wire length                          572,766 um         602,344 um
cell area                            12,463.6 um2       12,571.9 um2
==================================== ================== ==================

The own checks: clock slew at every tree pin 40.3 ps at SS and 34.5 ps
at FF (pass), clock layers 147 of 326 trunks with M2 to M4 pieces beyond
0.5 um of their pins (fail), SLVT 1.34% of 100,707 placed cells, 73,552
logic cells (23,016 repair, 2,885 hold and 1,089 clock cells), 47.7%
utilization at the floorplan, 20 chains of 529 to 530 flops, late
HARQ-ACK 7 cycles, the abstract LEF against the layout, and the timing
models against the full timing (within 0.05 ps; the check allows 2 ps)
pass; so do the scan shift, four-state and clock-gate idle simulations
on the final netlist. ``make signoff`` exits 1 on the clock layer check
alone. ``runs/signoff.csv`` is the file R20 wrote.

``r20-route.png`` is its final layout (``make flow-image
IMAGE_STAGE=final``); the selector window, upper middle, is the thinner
part of the encoder's cells.

What changed against R19, and why
---------------------------------

- Routability: the second global placement pass thins the window where
  the four selectors overlap (trial t25), and the router's markers fall
  by a tenth or more from pass 3 on. Its cost is 5.2% more wire and
  2.9 ps of setup slack at SS.
- Port register skew: 37.6 ps at SS against 33.9, within the 47 ps. The
  early side of the port skew step added 7 buffers for 36 early port
  registers; without it, t21's placement had read 59.4 ps at sign-off.
- Hold: +5.0 ps at FF against +1.4, with 2,885 hold buffers in all
  (R19: 2,809).
- Data slew: the SLVT stage left 12 pins over 75 ps (R19: 39), and two
  slew ECO rounds cleared them (R19: four); the margin at SS is still
  small (0.11 ps).
- Clock layers: 147 of 326 trunks (R19: 143 of 316). The cause is not
  congestion (trial t26: the trunks routed alone carry the same M2 to M4
  wire); the thinner window did not change it.

Open after R20
--------------

- Clock layers (own check, on the pending list): 147 of 326 trunks;
  ``make signoff`` exits 1 on it, and the block is not released.
- Data slew passes by 0.11 ps at SS.
