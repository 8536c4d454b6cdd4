R07: state encoding, clock leaves and port skew (stopped at global route)
=========================================================================

R07 was a ``make signoff FLOW_THREADS=8`` from a clean clone of commit
3afe9c2: the fixed RTL of ff4f498, four state registers kept in their
binary code, clock leaves clustered within 20 um, and slew repair at
global route with 20% in hand. It was stopped in the global route stage,
whose repair had taken setup to -536 ps. What it showed went into the
flow before run R09. A second trial from R07's placement (R08, commit
3bde240, seven threads) was stopped in its global route once the port
skew step had been rewritten. Both are recorded here, as is the sign-off
``rtl`` check run on their placed netlists.

Why the changes
---------------

An earlier run of the fixed RTL (build folder ``ultx-d``), stopped in detailed
route, read hold -28.7 ps at global route. Its worst hold path ended on a
planner register whose clock pin read 247 ps of slew: the tree builder had
clustered five of the planner's registers 26 um from the other eleven on
one leaf (its cluster limit was 40 um), and a leaf runs on M2 to M4. The
cluster limit is now 20 um, and the slew split also takes a leaf whose
loads span more than 24 um.

The sign-off ``rtl`` check of R05 found 254 registers without a proved
partner. Yosys's fsm pass found four state machines (the UCI encoder's,
the readout's, the planner's and the late HARQ-ACK fast path's) and
recoded them; the encoder's one-hot copies of its state then merged with
the recoded bits. Each of the four state registers now carries
``fsm_encoding = "none"``.

Layout
------

============================ ============================================
Stage                        R07
============================ ============================================
placement (3_3)              WNS -4.9 ps, TNS -21.3 ps, 63% of the core
clock tree (4)               WNS -16.2 ps, TNS -73 ps, hold +7.7 ps
clock nets over 38 ps        51, 22, 9, 6 over four rounds; 145 buffers added
trunk nets with the rule     334
port registers (estimates)   up to 148 ps after core_clk's mean (limit 47)
global route, before repair  no overflow, WNS -118.7 ps, hold -34.8 ps
slew repair, 20% in hand     6,043 nets over, 2,705 resized, 8,775 buffers in 4,450 nets
setup repair, first pass     WNS -536.3 ps, 698 endpoints; stopped
============================ ============================================

The 20% margin was meant for R05's sign-off slews (2,824 pins over 75 ps
against 456 at global route), but it buffered a twentieth of the nets and
destroyed setup. The stage is back at the limit, and the ECO stage on
extracted parasitics takes the slews.

Port skew
---------

Every split of the slew repair inserted a level, and the free clock's port
registers in the parser sat behind up to three of them: 148 ps after the
mean on R07's tree. R08 added a step that moves a late register's leaf
buffer one level up per round; six rounds left 89 ps (66 buffers moved),
since each move loaded the net above and delayed its other branches. The
flow of R09 instead (a) splits a slow net by a copy of its driving buffer,
fed from the same net, so no level is added, and (b) moves each late leaf
directly to the highest ancestor net whose measured delay leaves the
register at most 20 ps early. On R07's placement (a scratch run) the port
registers came within 43 ps of the mean, on placement estimates.

Two odb faults were met on the way: the resizer's ``insert_buffer`` after
odb's own edits stopped with EST-0104 (inconsistent parasitics), so every
clock edit is now made by odb; and a buffer shared by two moved leaves
was read after it had been destroyed, which aborted OpenROAD, so removed
buffers are looked up by name.

RTL check
---------

``signoff run --only rtl`` on R07's placed database (3afe9c2) left 51
registers unproved, from 254: every difference came through
``u_select_*.pattern[0]`` and ``below[4]``, which each selector loads with
a constant 1 and never resets, so synthesis ties them off and the RTL's
register has no partner. Listing them under ``[[retimed]]`` made the check
stop with an error (its random runs never moved what they feed), so that
entry was taken out again. The selectors now hold only the varying bits as
registers (commit 7574f1d; ``pattern[0]`` and ``below[7:0]`` are the
constants 1 and 8'h10 they always held; the mux unit bench passes). On
R09's placed netlist the check then passed every item, equiv too, and
failed only because its pending row was still there; the row is gone.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 238 s
         fail pending/registers: nothing fails under the pending row
              ultx:rtl:registers: remove the row
         note: not a full proof: 53 of 33127 compare points rest on 20000
              random cycles (u_encoder.block_seven[18], u_fifo.entry[0].data[27],
              u_fifo.entry[10].data[27] and 50 more)
