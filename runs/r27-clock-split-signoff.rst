R27: the clock split stage through sign-off
===========================================

R27 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of commit a724e75, with the specification's lock folder beside
the clone, from 21:41. Its build folder is R26's (record
r26-clock-split.rst), kept from that run. The content stamps kept
synthesis to the tree stage. The clock skew stage ran again, because
comments in its scripts had changed, and wrote the same database, so the
stamps kept the clock split, clock repair, global route, detailed route
and fix stages: R27's layout up to the fix stage is R26's. The trunk
rounds and every stage after them ran at a724e75.

Verdict: ``SIGNOFF OPEN``, not signed off: 28 checks passed, and
electrical is open on one data pin over 75 ps at SS in both modes,
which is on the pending list. The own clock slew check passes at every
corner; the own clock layer check fails on 1 of 326 trunks, also on
the pending list. ``make signoff`` ended with status 1, from the own
clock layer check; the other own checks (clock slew, targets, late
HARQ-ACK 7 cycles, abstract, timing models within 0.15 ps of the full
timing) and the own simulations (scan shift,
four-state, clock gates idle) pass.

Clock slew
----------

The own clock slew check passes at every corner after the trunk rounds:

.. code-block:: text

   PASS slow func: 13062 pins, worst 37.0 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS slow shift: 13062 pins, worst 37.0 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS typical func: 13062 pins, worst 33.9 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS typical shift: 13062 pins, worst 33.9 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS fast func: 13062 pins, worst 33.5 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS fast shift: 13062 pins, worst 33.5 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS clock slew within 45 ps at the three corners in both modes

The same check on the database after the second trunk round
(``trunks_round2.odb``, extracted in a scratch folder by
``flow/extract.tcl``, check run by hand) read the same worst figures:
37.0 ps at SS, 33.9 ps at TT and 33.5 ps at FF, none over 45 ps. R26's
detailed route, before any round, read the same. R24 and R25 read
80.2 ps at SS, 71.3 ps at TT and 69.3 ps at FF on
``clock_split_1_149_net``, which the clock split stage has split.

The clock slew stage after the trunk rounds found nothing to do:

.. code-block:: text

   clock resize: round 1, 1128 tree nets, setup WNS -47.4 ps, hold WNS -0.5 ps
   clock resize: 0 drivers with a net over 40.0 ps
   clock resize: 0 drivers sized or copied, 0 left
   clock rounds: round 1: clean

Sign-off's slew items at TT and FF pass, and at SS no clock pin is over
75 ps.

Trunk rounds
------------

.. code-block:: text

   trunk rounds: round 1: FAIL clock_layers: 326 nets above the leaf level, 0 unrouted, 163 with wire off M5 to M7 beyond 0.50 um of their pins
   trunk rounds: round 1: the held route left 219 markers; repair route
   trunk repair: round 1 leaves 0 markers
   trunk rounds: round 2: FAIL clock_layers: 326 nets above the leaf level, 0 unrouted, 12 with wire off M5 to M7 beyond 0.50 um of their pins
   trunk rounds: round 2: the held route left 38 markers; repair route
   trunk repair: round 2 leaves 0 markers
   trunk rounds: round 3: FAIL clock_layers: 326 nets above the leaf level, 0 unrouted, 3 with wire off M5 to M7 beyond 0.50 um of their pins
   trunk rounds: round 3: the held route left 30 markers; repair route
   trunk repair: round 3 leaves 0 markers
   trunk rounds: round 4: FAIL clock_layers: 326 nets above the leaf level, 0 unrouted, 1 with wire off M5 to M7 beyond 0.50 um of their pins

The flow runs three rounds. The check after the third reads one trunk:

.. code-block:: text

   net                   driver      M1   M2   M3   M4    M5    M6    M7   M8   M9  off
   clock_split_0_50_net  BUFx12f    0.0  0.3  2.2  0.5  12.6  23.1  19.8  0.0  0.0    4

It was one of the third round's three trunks. Every round needed its
repair route, which frees every net, after the held route left markers
(219, 38, 30). R24 reached 0 of 321 in two rounds, whose second held
route left 11 markers. The own clock layer check fails (pending row
``clock_layers``). The rounds ran from 21:45 to 01:18.

SLVT and slew ECO stages
------------------------

.. code-block:: text

   vt swap setup round 0: setup WNS -47.4 ps, hold WNS -0.5 ps
   vt swap setup round 3: setup WNS 30.5 ps, hold WNS -0.5 ps      (1,325 cells to SLVT in rounds 0 to 2)
   vt swap slew round 0: 80 pins over the slew limit at the slow corner
   vt swap slew round 0: 31 drivers to SLVT
   vt swap slew round 1: 2 pins over the slew limit at the slow corner
   slew resize: u_grid/wire3986/A at 76.96 ps, driver u_grid/wire3987 (BUFx2_ASAP7_75t_SL)
   slew resize: u_grid/wire4000/A at 76.89 ps, driver u_grid/wire4001 (BUFx2_ASAP7_75t_SL)
   slew resize: u_grid/wire4001 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, moved -0.054 um across, 0.000 um up, 7 neighbours pushed
   slew resize: no room in place or within 40 sites and 3 rows for u_grid/wire3987 as BUFx3_ASAP7_75t_SL; left as it is
   slew resize: 0 markers left
   slew resize: round 2: the same, 0 cells sized up, 1 drivers left

``u_grid/wire3987`` is the driver R25's record also names as left for
lack of room; sign-off's extraction passed it on R25 and reads
76.96 ps on R27. It fails sign-off's slew at SS in both modes (pending
rows ``ultx:electrical:slew/func/SS`` and ``slew/shift/SS``).

Hold on the flow's own extraction
---------------------------------

The flow's extraction reads one hold path below 0 at FF from the
trunk rounds on: ``pkt_data[10]`` into ``u_parser/skid_data[10]``,
-0.5 ps. The capture clock at the skid register arrives 253.9 ps after
the edge, the input delay's reference 201.9 ps. The next four are
skid registers at +1.6 to +3.0 ps. A scratch session on the clock slew
stage's database that swapped the path's two LVT wire buffers
(``u_parser/wire14929``, ``wire14928``, BUFx3) to RVT read +5.3 ps of
hold and 64.4 ps of setup on the path; it was not applied, since
sign-off's slack check passes (below).

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ultx (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record
   slew/func/SS fail 1 pins over; worst u_grid/wire3986/A 0.07696 ns (at most 0.075)
   slew/func/TT pass 0 pins over; worst u_encoder/_21397_/B 0.06613 ns (at most 0.075)
   slew/func/FF pass 0 pins over; worst u_encoder/_21397_/B 0.06634 ns (at most 0.075)
   setup/func/SS 0.030491 ns (u_encoder/index_sequential to u_encoder/u_interleaver/first[4])
   hold/func/FF 0.002245 ns (pkt_data[10] to u_parser/skid_data[10]); TT 0.022217, SS 0.030442
   port_skew/func/SS/core_clk 0.027392 ns (at most 0.04715), 0 of 263 port registers over; TT 0.02156, FF 0.01979
   faults 5 of 5; mutants 28 of 30, 17 of 20; coverage lines 98.337 %, branches 98.586 %
   ir drop/VDD 0.39943 %, drop/VSS 0.41243 %; drc, lvs, routing pass

Figures (``runs/signoff.csv``, written by this run):

=============================== ================== ==================
Figure                          R25                R27
=============================== ================== ==================
verdict                         OPEN, electrical   OPEN, electrical
slew at SS, sign-off            4 clock pins,      1 data pin,
                                80.2 ps            77.0 ps
setup SS (shift)                +31.5 ps (+86.2)   +30.5 ps (+79.6)
hold FF (TT, SS)                +3.1 (+21.8,       +2.2 (+22.2,
                                +23.4) ps          +30.4) ps
port register skew SS           35.2 ps            27.4 ps
clock slew, own, SS / TT / FF   80.2 / 71.3 / 69.3 37.0 / 33.9 / 33.5
clock layers                    0 of 321           1 of 326
SLVT share                      1.53%              1.34%
faults                          5 of 5             5 of 5
power TT                        36.18 mW           36.21 mW
wire                            601,439 um         601,899 um
placed cells                    101,451            101,504
=============================== ================== ==================

``r27-final.png`` is R27's final layout (``make flow-image
IMAGE_STAGE=final`` on a copy of ``final.odb``).

Not measured
------------

- The views were not compared with R25's.
- Whether a fourth trunk round would take ``clock_split_0_50_net``
  back onto M5 to M7 was not tried.
