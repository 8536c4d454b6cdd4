R25: the slow clock net found, a copy tried and taken back
==========================================================

R25 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of commit 4e8f63e with an empty build folder and the
specification's lock folder beside the clone, from 14:28. When its trunk
stage had finished (17:05), the make was stopped during extraction, the
clone was brought to commit 5157b2d, and the same command ran again in
the same folder from 17:05 to 18:41. It kept every stage up to the trunk
rounds by their content stamps, since 5157b2d changes none of their
inputs, and ran the rest: the new clock slew stage, extraction, the SLVT
and slew ECO stages, the views and sign-off. 5157b2d also brings the
``errors_stream_wait`` and ``uci_spans`` bench cases and the two faults
that sign-off plants for them, and the own clock slew check at the
typical corner.

Verdict: ``SIGNOFF OPEN``, 28 checks passed and electrical open on the
two pending slew rows at SS, which are R24's four clock pins. faults
passed (5 of 5 planted faults caught, the two new ones by the errors and
uci runs). The own clock slew check fails at SS, TT and FF on the same
net; every other own check passes, as do the scan shift, four-state and
clock-gate idle simulations. ``make signoff`` ends with status 2 on the
own clock slew check.

Where the slow net comes from
-----------------------------

The synthesis to the trunk rounds repeat R24 exactly (global route
-14.1 ps setup and +13.7 ps hold on its own estimate, detailed route
markers 38,828 down to 0 in 13 passes, trunk rounds 157, 10 and 0 of
321). R24's record put the clock slew on the trunk rounds. Measured on
R25's detailed route before any trunk round, the own check already reads
the same eight pins, all on one net:

.. code-block:: text

   == slow corner, func mode (5_2_fixed.odb, extracted)
       76.4 ps  buffer clkbuf_3_4__f_core_clk_regs/A
       76.4 ps  buffer clock_split_0_7/A
       73.6 ps  buffer clock_split_1_91/A
       71.4 ps  buffer clock_split_2_125/A
       67.5 ps  buffer clkbuf_3_7__f_core_clk_regs/A
       64.2 ps  buffer clock_split_1_92/A
       59.8 ps  buffer clock_split_3_151/A
       53.1 ps  buffer clock_split_1_149/Y
   clock_split_1_149_net: 7 loads, load box 185.2 um, 190.9 um of wire (M5 43.8, M6 144.8)

At the tree stage ``clock_split_1_149_net`` had two loads. The port skew
step of the clock repair stage (``4_cts``) moved four buffers that clock
parser port registers (x 79 to 109 um) and the inputs of two more up the
tree onto it; its driver stands at x 167 um and its other load at 195 um.
The step only reconnects inputs, no slew split follows it at that stage,
and hold repair then fixes the tree as it is. The trunk rounds only took
the net from 76.4 to 80.2 ps. Sizing its BUFx12f driver is no remedy:
BUFx16f gives 70.2 ps and BUFx24 66.5 ps, since the wire dominates.

The clock slew stage
--------------------

Commit 991737c adds a stage after the trunk rounds (implementation,
"Routing and final views"): a clock net over 40 ps at
SS gets a larger driver, or, where no size reaches 40 ps, a copy of its
buffer fed from the buffer's own input net that takes the farther group
of loads; the nets are routed again and the trunk rounds run on the
result. In R25 its first round copied ``clock_split_1_149`` beside
``clock_split_1_148`` at (117.72, 92.61) um, took the four western loads
and routed three nets with no marker left (12 minutes). The trunk rounds
then found one trunk with wire off M5 to M7 and left none after one
round (322 trunks, the copy's net being new).

.. code-block:: text

   clock resize: round 1, 1123 tree nets, setup WNS -42.5 ps, hold WNS 4.1 ps
   clock resize: clock_split_1_149_net at 80.2 ps, driver clock_split_1_149 (BUFx12f_ASAP7_75t_L)
   clock resize: clock_split_1_149 copied as clock_copy_1_0 at (117.720, 92.610), 4 loads moved to clock_copy_1_0_net
   clock rounds: round 1: after the trunk rounds, PASS clock_layers: 322 nets above the leaf level, 0 unrouted, 0 with wire off M5 to M7
   clock resize: round 2, 1124 tree nets, setup WNS -42.5 ps, hold WNS 0.2 ps
   clock resize: hold 0.2 ps is below 3.6 ps
   clock rounds: round 1 lowered hold; keeping 5_2_trunks.odb

On the copy's routed wires the western loads read 26.5 to 31.1 ps and the
eastern ones 53.4 to 56.3 ps at SS. The copy cost hold, though. The
worst hold path is the packet input into the parser's skid register,
whose clock did not move, but whose input delay is referenced to the
mean clock arrival at the port registers: that reference fell from
206.1 to 202.2 ps at FF because the moved branches now clock their port
registers 5 to 20 ps earlier, and the path's slack fell with it, from
4.1 to 0.2 ps in the flow's session (sign-off read 3.1 ps on R24 where
the session read 4.1). The stage's hold test took the round back, so
R25's layout is R24's. Changing the copy's size in the session does not
help: a BUFx3 keeps the old arrival (409.1 against 408.4 ps at SS) at
73.1 ps of slew, a BUFx5 gives 403.9 ps at 51.3 ps, and a BUFx8 gives
39.9 ps at 399.5 ps.

The remedy belongs at the clock stage, before hold repair. Trial t30
(branch of 5157b2d, from R25's placement, 3 threads beside R25) keeps a
port skew move only where the net it joins stays within 38 ps on the M5
estimate, else tries the next net down. At the clock repair stage it
moved 4 leaf buffers instead of 9 and left 8 of 378 port registers more
than 25 ps late (worst 44.2 ps on the estimate, against 1 at 28.9 ps in
R25), with setup -0.7 ps and hold +9.7 ps on the stage's estimate (R25:
-2.6 and +9.6). Sign-off allows 47.2 ps of port register skew at SS, and
R24 read 35.2 ps where the estimate had 28.9, so this form trades the
slew for port skew; it was stopped at global route and is not in the
flow. What is left to try is a slew split after the port skew step at
the clock repair stage, ahead of its hold repair, as the tree stage does
after its own port skew step.

Sign-off
--------

The figures equal R24's except coverage, which the two new cases move:

.. code-block:: text

   SIGNOFF OPEN ultx (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record
   slew/func/SS fail 4 pins over; worst clock_split_0_7/A 0.08022 ns (at most 0.075), clkbuf_3_4__f_core_clk_regs/A 0.08007 ns (at most 0.075)
   setup/func/SS 0.031483 ns, hold/func/FF 0.003123 ns (pkt_data[14] to u_parser/skid_data[14])
   port_skew/func/SS/core_clk 0.035232 ns (at most 0.04715), 0 of 263 port registers over
   faults: mux_one_re_step_skipped caught by bench:run/test=uci (ifft beat 11 of case uci_spans);
   sch_discard_grant_lost caught by bench:run/test=errors; the three earlier faults caught as in R24
   coverage lines 98.337 % (R24 98.2), branches 98.586 % (R24 98.5); mutants 28 of 30, 17 of 20
   own clock slew: FAIL slow 80.2 ps (8 over 45), typical 71.3 ps (7), fast 69.3 ps (6), both modes

=============================== ================== ==================
Figure                          R24                R25
=============================== ================== ==================
verdict                         FAIL, electrical   OPEN, electrical
setup SS (shift)                +31.5 ps (+86.2)   +31.5 ps (+86.2)
hold FF (TT, SS)                +3.1 (+21.8,       +3.1 (+21.8,
                                +23.4) ps          +23.4) ps
port register skew SS           35.2 ps            35.2 ps
clock slew, own, SS / TT / FF   80.2 / - / 69.3    80.2 / 71.3 / 69.3
clock layers                    0 of 321           0 of 321
faults                          3 of 3             5 of 5
coverage lines / branches       98.2% / 98.5%      98.3% / 98.6%
power TT                        36.18 mW           36.18 mW
wire                            601,439 um         601,439 um
=============================== ================== ==================

``runs/signoff.csv`` is the file R25 wrote with ``--record``; its 16
rounded figures equal R24's. ``r25-route.png`` is R25's final layout
(``make flow-image IMAGE_STAGE=final``), the same as R24's.

Not checked
-----------

The views were not compared with R24's. The record's figures besides
those above were not compared one by one with R24's; sign-off's record
check compares them with the file R24 wrote.
