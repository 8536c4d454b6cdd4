R24: the three RTL mends laid out, trunk rounds on the whole die
================================================================

R24 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of commit fbe1242 with an empty build folder and the
specification's lock folder beside the clone, 19:44 to 23:41. Against
R22 it carries the three RTL mends of fbe1242 (the grid's settings copy,
the shared-channel occupancy, the core reset's view in out_clk) and the
flow of commit 7e09478, whose trunk rounds obstruct M2 to M4 over the
whole die. No flow file changed after 7e09478. While the trunk stage ran,
the clone was brought forward to commit 757f32e, which adds tests, the
faults that sign-off plants and documents only; ``make vectors`` was run
in it before sign-off, since the running make had listed the bench cases
at its start. Every stage from synthesis on ran from the empty folder.

Verdict: ``SIGNOFF FAIL``, 28 checks passed and one failed: electrical,
on 4 clock pins over the 75 ps slew limit at SS in both modes. faults
passed (3 of 3 planted faults caught). The own clock layer check passes
for the first time in a whole run, 0 of 321 trunks, and the own clock
slew check fails on the same trunk buffers (8 pins over 45 ps at SS, 6
at FF). Every other own check and simulation passes.

Stages
------

=========================== ======== =====================================
Stage                       Finished What it read
=========================== ======== =====================================
synthesis to detail place   19:56    73,739 cells from synthesis
global route                ~21:00   setup -14.1 ps, hold +13.7 ps on its
                                     own estimate (R22: -9.3, +14.4); the
                                     worst path before repair ended at
                                     ``u_grid/u_lane0/ready``, through the
                                     grid's new settings compare
detailed route, fix         21:30    38,828 / 9,124 / 8,065 / 1,017 / 238
                                     / 106 / 96 / 22 / 10 / 8 / 4 / 4 / 0
                                     markers; nothing to fix
trunk round 1               22:16    check: 157 of 321 failing; 849
                                     pins, 681 with a stack, 168 windows
                                     (104 narrowed); held route 1,311 /
                                     542 / ... / 185 markers (27 min);
                                     repair route 71 / 71 / 71 / 3 / 3 /
                                     0 (19 min)
trunk round 2               22:36    check: 10; held route 82 / ... / 11
                                     (6 min); repair 5 / 5 / 5 / 0
check after round 2         22:36    0 of 321 failing: the rounds end
extraction, SLVT stage      22:39    setup -42.5 to +31.5 ps in four
                                     rounds (1,510 cells), hold +4.1 ps;
                                     107 pins over 75 ps, 34 drivers to
                                     SLVT, 20 left
slew ECO round 1            ~22:55   4 drivers sized, 26 nets routed,
                                     markers 131 / 17 / 8 / 4 / 4 / 0
round 2                     ~23:00   1 driver left with no room to grow
sign-off                    ~23:28   ``SIGNOFF FAIL``, electrical only
own checks, simulations     23:41    clock slew fails; the rest pass
=========================== ======== =====================================

Clock slew on the trunks
------------------------

The trunk rounds take every trunk's wire off M2 to M4, and the 157 that
failed at the start come back on M5 to M7 with longer paths between their
pin stacks. The tree was sized at the clock stage for the trunks' first
routes, and the slew ECO stage that follows the rounds sizes data
drivers only, so four trunk buffer inputs now exceed the data limit at
SS:

.. code-block:: text

   slew/func/SS fail 4 pins over; worst clock_split_0_7/A 0.08022 ns (at most 0.075), clkbuf_3_4__f_core_clk_regs/A 0.08007 ns (at most 0.075)
   slew/func/TT pass 0 pins over; worst clock_split_0_7/A 0.0713 ns (at most 0.075)
   slew/func/FF pass 0 pins over; worst clock_split_0_7/A 0.06931 ns (at most 0.075)

   own clock slew, SS: 80.2 clock_split_0_7/A, 80.1 clkbuf_3_4__f_core_clk_regs/A,
   77.1 clock_split_1_91/A, 73.8 clock_split_2_125/A, 70.8 clkbuf_3_7__f_core_clk_regs/A,
   67.1 clock_split_1_92/A, 62.2 clock_split_3_151/A, 54.5 clock_split_1_149/Y (ps)

R22, whose last trunks stayed partly on M2 to M4, had 40.1 ps at SS on the
own check. (This reading was wrong: run R25 found the same pins at 76.4 ps on the
detailed route before any trunk round, all loads of one net that the
port skew step at the clock repair stage had made; see the record
r25-clock-copy.rst.) The drivers of these nets must be sized, or the trunks'
drivers re-placed, after the rounds and before the SLVT stage. That was
not tried in this session; the three items stand on the pending list.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ultx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record
   setup/func/SS 0.031483 ns (at least 0), u_grid/u_lane0/offset[1]$_DFF_P_/QN to u_grid/u_lane0/carry[12]$_DFF_P_/D
   hold/func/FF 0.003123 ns (at least 0), pkt_data[14] to u_parser/skid_data[14]$_DFFE_PP_/D
   port_skew/func/SS/core_clk 0.035232 ns (at most 0.04715), mean 0.371; 0 of 263 port registers over
   drop/VDD 0.399 % (at most 2), drop/VSS 0.41371 % (at most 2)
   total 36.18 mW on the run test=workload, mode func, corner TT
   faults: sch_zero_words_counted caught by bench (errors run); core_view_unsynchronized
   caught by crossings (core_rst_n to u_core_view_sync.u_first/u_second unlisted);
   grid_settings_every_edge caught by make bench-lanes8 (expected tdata)

==================================== ================== ==================
Figure                               R22                R24
==================================== ================== ==================
verdict                              PASS, 28 checks    FAIL, electrical
setup, SS (shift)                    +27.7 ps (+146.1)  +31.5 ps (+86.2)
hold, FF (TT, SS)                    +5.8 ps (+22.3,    +3.1 ps (+21.8,
                                     +30.9)             +23.4)
port register skew, SS (TT, FF)      37.0 ps (30.4,     35.2 ps (28.8,
                                     28.5)              27.0)
slew, SS                             none over, 74.47   4 clock pins over,
                                     ps                 80.2 ps
clock pin slew, TT (sign-off)        29.6 ps            32.6 ps
clock layers (own check)             1 of 326           0 of 321
clock slew (own check), SS / FF      40.1 / 34.3 ps     80.2 / 69.3 ps
IR drop, VDD / VSS                   0.47% / 0.51%      0.40% / 0.41%
power, TT, workload                  36.24 mW           36.18 mW
wire length                          602,492 um         601,439 um
logic cells, placed cells            73,552, 100,707    73,666, 101,451
SLVT share                           1.33%              1.53%
mutants, all / control               28/30, 17/20       28/30, 17/20
coverage, lines / branches           98.3% / 98.5%      98.2% / 98.5%
bench symbol, interval, late ACK     1,645, 7,066, 7    1,645, 7,066, 7
==================================== ================== ==================

The own checks: abstract LEF (246 pins), timing models (within 0.14 ps of
the full timing), size, SLVT share, utilization (47.8%), 20 chains of 529
or 530 flops, late HARQ-ACK (7 cycles) pass, as do the scan shift,
four-state and clock-gate idle simulations on the final netlist. The
views were not compared with R22's table by table. ``runs/signoff.csv``
is the file R24 wrote with ``--record``, and ``r24-route.png`` is its
layout picture.
