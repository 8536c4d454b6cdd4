R11: the first whole ``make signoff`` from a clean checkout
===========================================================

R11 is one ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a
clean clone of commit 1809c8c, which put the SLVT swap into the stage
chain (detailed route, extraction, SLVT stage, final) and left the ECO
stage out of it. It ran from synthesis to the hand-off views in 1 hour 45
minutes, then the whole sign-off run in both modes at every corner and
the project's own checks and simulations: 2 hours 17 minutes in all.
Build folder ``r11/main``. It
ended ``SIGNOFF FAIL``: hold missed by 2.9 ps at FF after its SLVT stage.
What it showed went into runs R12 and R13 (record ``r13-clean-trunks.rst``).

Layout
------

============================ ==============================================
Stage                        Result
============================ ==============================================
placement (3_3)              WNS -7.3 ps, TNS -40.7 ps, 22,879 um2 (63%), as in R09
clock tree (4)               WNS -15.4 ps, TNS -23.6 ps, hold +9.9 ps, 7,111 hold buffers
clock splits                 58, 35, 22, 10, 9, 7, 6, 6 nets over 38 ps or too wide; 137 buffers
port skew step               637 of 10,593 "port registers" late; 120 leaves moved up
trunk nets with the rule     298
global route (5_1)           no overflow; before repair WNS -374.1 ps, hold -79.0 ps
global route, repaired       2,091 buffers in 1,090 slew nets; WNS -19.5 ps, TNS -94.2 ps, hold +9.8 ps
detailed route (5_2)         no marker after 14 passes, 49 minutes on eight threads
SLVT stage (5_4)             1,246 cells for setup and 425 slew drivers, none put back (below)
============================ ==============================================

The router's markers went 44,140, 11,866, 11,279, 1,686, 517, 144, 95,
34, 32, 31, 20, 15, 15, 0. Stage times (log dates): synthesis to detail
placement 5 minutes, clock tree 7, global route 33, detailed route 53,
extraction, SLVT, final, GDS and views 6; the sign-off run then took 21
minutes and the own checks and simulations a few more.

Two faults of the flow showed:

- The port skew step took every input but the clocks, so ``scan_en``,
  which the flow leaves free, made all 10,593 flops port registers
  (sign-off's func mode, which holds it at 0, counts 263). The step moved
  120 leaf buffers onto ancestor nets and left a trunk with 24 loads over
  97 um, 159 ps on the M5 estimate.
- The SLVT stage's setup round lowered the session's hold from -1.1 to
  -8.5 ps. Its put-back handed ``replace_cell`` the cells' network
  objects, which it did not apply, so every swap stayed (the log says
  "1246 cells put back" and the final slack is the swapped one).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ultx (not signed off): 24 passed; failed: slack; open: clocks, electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  slack        46 of 48 items passed
         fail hold/func/FF: -0.002936 ns (at least 0), pkt_valid to u_parser/pkt_ready$_DFF_PN0_/D;
              1 of 22428 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.058708 ns (at most 0.04715), u_sch/low_half[22]$_DFFE_PP_/CLK
              at 0.4078, mean 0.3491; 131 of 263 port registers over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 805 pins over; worst u_store/g_stream[1].u_window/_2665_/A 0.2352 ns

Setup passed at every corner (+7.6 ps at SS in the func mode). Every other
check passed as in R09: rtl, equiv, gatesim, DRC, LVS, routing (no router
violation), parasitics, IR (0.56%), power, bench, coverage, mutants,
crossings, sdc, constrained and exceptions. The slew repair of the SLVT
stage took the data pins over 75 ps at SS from 3,001 to 805.

Own checks: clock slew failed (62 tree pins over 45 ps at SS, worst
143.9 ps), clock layers failed (149 of 298 trunks with M2 to M4 pieces
beyond 0.5 um of their pins); SLVT share 1.69% of logic cells,
utilization 47.7%, chains, late HARQ-ACK (7 cycles) and scan shift passed.

Trunk detours
-------------

Global routes of R09's clock tree (its ``4_cts.odb``, route only, three
threads) showed why trunks were slow after routing although the clock
stage's estimates passed. With the platform's 25% capacity adjustment on
M5 to M7, trunks under the double-spacing rule went round: a 51 um net of
the schedule buffer's bank clock took 205 um of wire along the die's west
edge (202 ps at global route, 154 ps at sign-off), and another 33.9 um
net 193 um. M5 to M7 were only 13%, 18% and 1.5% used.

================================= ======== ============ ============== ===========
Global route of R09's tree        Trunks   Wire (um)    Over 45 ps     Worst (ps)
================================= ======== ============ ============== ===========
as R09 (rule, 25% on M2 to M7)    318      5,574        10             201.9
no rule                           318      5,334        3              69.6
rule, 25% on M2 to M4 only        318      5,195        3              69.0
double width, normal spacing      318      5,565        3              97.7
================================= ======== ============ ============== ===========

The trunks keep the double-spacing rule, since every trunk is to run on
M5 to M7 under a non-default rule (implementation notes, Clock tree), and
the adjustment now stays on M2 to M4 only.
