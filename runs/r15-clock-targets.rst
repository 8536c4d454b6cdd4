R15: clock arrivals to targets, scan order by leaf, slew margin
===============================================================

R15 is ``make signoff FLOW_THREADS=7 SIGNOFF_ARGS=--record`` in a clone
of main, build folder ``r15/main``. It was started at commit 8463c8e and
stopped in its global route, when trial t4 showed that the last slew
repair there cost 72.6 ps of setup. The clone was brought forward to
commit e328cd4, which changes only ``flow/global_route.tcl``, and the
same command was run again in it. Synthesis to the clock repair kept
their databases, since their inputs' content had not changed (the flow
compares content, not dates), so the run is the one a clean clone of
e328cd4 would make.

Against R13 (record ``r13-clean-trunks.rst``) the flow has these changes,
each from a reading of R13's own databases:

* The clock stage is split in two. The tree step taps each SRAM's clock
  buffer at its bank's clock gate, trims the builder's delay chain above
  the free registers to the gated mean, and stops the slew splits from
  growing chains of halfway buffers. The repair step first orders each
  scan chain by clock leaf.
* Global route takes M6 off the 15 gcell rows under the M6 strap pairs,
  repairs slew with a 25% margin on placement estimates, then at the limit
  on routed ones, repairs hold to 15 ps instead of 10, and repairs setup
  once more without unbuffering after its last slew repair.
* The macros stage records the redrawn unit regions.

Trials
------

Four trials ran the clock stage from the placement of the same flow:

===== ================================================ ==================
Trial Flow                                             Reached
===== ================================================ ==================
t1    scan order by clock leaf alone                   clock repair
t2    the builder with ``-balance_levels``             tree (obsolete
                                                       option, no change)
t3    t1 with SRAM taps and the free-chain trim        global route,
                                                       stopped
t4    t3 with the halfway-buffer rule; R15's clock     global route
      stage, line for line
===== ================================================ ==================

Clock arrivals
--------------

R13's free registers sat behind the builder's 15 delay buffers and then
eight more buffers that the slew splits had added, one a round, on the
branch's long last wire: 27 ps later than the gated registers on
average, and up to 543 ps against their mean near 375 ps. The encoder's
data window registers sat behind 16 such buffers, about 140 ps of them,
on a net that the splits flagged only for its width. In R15 the
chain above the free registers is cut from 15 buffers to 12, by
measurement, and the splits no longer add a buffer to a net that is only
wide.

Arrival at the slow corner on placement estimates, min/mean/max in ps
(``reports/4_cts_clock_groups.txt``; the 16 FIFO entry gates, 377 to 395
ps, are left out):

=============================== ================ ================
Group                           R13              R15
=============================== ================ ================
core_clk free (85)              383/402/543      343/365/427
encoder gate (2,324)            330/347/578      332/346/390
grid gate (1,395)               361/391/446      361/391/446
multiplexer gate (1,471)        356/368/378      356/368/378
parser gate (612)               384/389/394      369/373/378
store gate (1,075)              361/375/382      348/362/369
bank gates, nine                352 to 389 mean  375 to 410 mean
SRAM clock pins (9)             352/376/400      308/339/367
out_clk free (15)               149/161/187      149/160/174
=============================== ================ ================

The SRAM pins now come 30 to 70 ps ahead of their banks' registers at
the slow corner and 20 to 45 ps at the fast one. Every SRAM buffer is
tapped on its bank gate's output, the highest net its clock may take,
and stays 12 to 34 ps short of the 60 ps target at the fast corner.

Hold buffers
------------

Hold buffers at the clock stage by the class of the path they sit on
(``reports/4_cts_hold_buffers.txt``, traced through buffers in the
database; "data" ends at a register's D pin):

============ ======= ======= =======
Class        R13     t3      R15
============ ======= ======= =======
scan input   3,413   795     775
SRAM input   1,236   18      19
data         2,824   1,493   1,386
all          7,473   2,306   2,180
============ ======= ======= =======

Ordering each chain by clock leaf cut the leaf changes along the chains
from 5,351 to 1,301 and dropped 140 buffers that served only scan
inputs. The SRAM taps took the SRAM inputs' hold buffers from 1,236 to
19.

Global route
------------

A first version repaired slew with a 20% margin on the routed estimates.
It had not ended after 33 minutes (R13's whole global route stage took
16): every repeater routes its nets again (a stack taken with gdb showed
``updateDirtyRoutes`` under ``makeRepeater``). On placement estimates
the 25% margin inserted 8,052 buffers in 3,637 nets in under five
minutes, and the repair at the limit on routed estimates then found 6
nets. Opened after that repair, the incremental global route crashed in
the legalizer (signal 11 in ``addDirtyNet``), so it now opens before it.
In trial t4 the slew repair after timing repair (81 buffers in 39 nets)
took setup from +0.05 to -72.6 ps, because it put back buffers that
setup repair had removed. In a session on t4's database, a setup repair
without unbuffering then brought it back to +0.05 ps with 255 resized
cells and 69 buffers, and hold repair added 47 buffers.

Layout
------

============================ ============================== ==============================
Stage                        R13                            R15
============================ ============================== ==============================
clock repair (4)             WNS -3.0 ps, hold +9.8 ps,     WNS -0.1 ps, hold +9.7 ps,
                             7,473 hold buffers, 23,691 um2 2,180 hold buffers, 23,289 um2
global route, before repair  no overflow, WNS -35.4 ps,     no overflow, WNS -41.0 ps,
                             hold +1.4 ps                   hold +6.7 ps
slew repair                  1,441 buffers in 780 nets      8,052 buffers in 3,637 nets
                                                            (margin), 11 in 6 (limit)
timing repair                +0.6 ps, 81 hold buffers       +0.05 ps, 629 hold buffers;
                                                            after the last slew repair
                                                            +0.15 ps, 2 more
end of global route          WNS -2.1 ps, hold +10.0 ps,    WNS -26.2 ps, TNS -76.8 ps,
                             23,815 um2                     hold +15.0 ps, 24,012 um2
============================ ============================== ==============================

R15's setup loss at the end of the stage comes from its last legal
placement and incremental route, after the repairs; R13 lost 2.7 ps
there. The SLVT stage after the detailed route repairs setup again.

The encoder's selector window (x and y 120 to 160 um) holds 64% of its
area in cells at the end of global route, against 62% in R13, and its
densest 10 um tile 82% against 80%: the margin added about 250 repair
buffers there, to some 5,600 logic cells and 2,200 earlier buffers.

Detailed route
--------------

The router's markers by pass, on seven threads beside trials:

.. code-block:: text

   R15  41,743  13,560  12,900  3,728  2,475  2,124  1,876  1,575  1,351  964
        739  523  506  380  311  181  140  140  91  76  48  44  44  43  43  43  42
        41  41  13  13  12  12  12  12
   R13  43,101  13,099  13,215  3,506  1,835  1,237  966  795  567  485
        336  307  264  196  132  101  55  55  20  12  11  11  0

R15 fell more slowly than R13 from the fifth pass on, stalled at 41 to
44 markers from pass 22 to 29 and at 12 from pass 32; it was still
routing after 35 passes (2 hours 38 minutes) when the session ended, so
it has no routed database, no sign-off run and no own checks. The report after pass 24 put all 43
markers in the encoder's selector window (x 120 to 150 um, y 130 to
150 um), mostly spacing and end-of-line rules on M2 and M3. The clusters
are the same as R13's, and the selector window carries about 250 more
repair buffers than in R13 (above), so the cause is read as the
selectors' pin density at 64% cell area; cutting it there (cell padding
or a density limit over the selectors, or fewer of the margin's buffers
there) is the next step. Fewer hold buffers did not by themselves make
the route faster.

Slew misses of R13
------------------

R13's 705 pins over 75 ps at SS, by the net they are on (111 drivers):

======================================== =====
Class                                    Pins
======================================== =====
fanout over 8 (encoder selector buffers) 531
register output (SDFHx1)                 124
net across a macro                       29
logic output                             16
repair buffer output                     4
port output buffer input                 1
======================================== =====

Most are synthesized buffers in the encoder's selectors, BUFx2 and
BUFx3 with ten loads, which read just under 75 ps at global route; the
scan flops cannot be upsized, because SDF cells are kept from the
resizer.

Clock layers of R13
-------------------

R13's 218 M2 to M4 pieces beyond 0.5 um on 160 trunks come from the
detailed router; the global route's guides keep every trunk's M1 to M4
boxes inside its pins' own gcells. By kind: 107 pin stubs (130 um), 54
links between pins 1 to 7 um apart (115 um, 18 of them a clock gate and
its root buffer), 57 jogs of 0.1 to 0.14 um from M5 to M4 and back
(13.7 um), and 7 detours under M6 strap rows with no usable track (52.9
um, all the longest). With the allowance at 1.0 um, 66 trunks would
still fail, and at 2.0 um 32. A route of the trunks alone with the other
nets' guides removed left 145 failing, so signal congestion explains
about 15. Blocking M6 in the strap rows removed the detours in a
trunk-only route and 3 failing nets. The detailed router of this
OpenROAD has no layer range for a net, and a trunk-only route with pin
access from M1 only failed (150 DRT-0255 in 90 s).

ECO route probe
---------------

R09's ECO stage started its detailed route from 35,712 markers, like a
fresh route. A probe on R13's detailed route (``5_2_route.odb``) took
the wires of every thousandth signal net, 90 in all, changed nothing
else, and ran the detailed router for three passes on four threads
beside R15. Its first pass still visited the whole die, in 12 minutes,
but ended with 135 markers; the next two left 5 and none, 24 minutes in
all. The router keeps untouched nets' wires, so R09's start more likely
came from its ECO's own edits (959 new or resized cells among existing
wires, 1,941 nets unrouted). The probe's script is not in the
repository.

Trunk rule trials
-----------------

Routes of the 337 trunks alone, on R13's global route redone with the M6
strap rows blocked and every other net's guides removed, tried changes
to the trunks' non-default rule (three threads, 14 to 15 minutes each,
no marker left unless stated):

================================================ ======== =========================
Rule                                             Failing  Nets with stub/link/jog
================================================ ======== =========================
today's (spacing x2 on M5 to M7)                 142      76 / 48 / 42
spacing x2 also on M2 to M4                      138      76 / 36 / 49
spacing x1 on M5                                 128      76 / 47 / 23
spacing x2 on M2 to M4 and x1 on M5              119      77 / 38 / 22
width x2 on M2 to M4 (stopped after 3 passes)    261      2,046 markers, RECTONLY
================================================ ======== =========================

The double spacing on M5 drives the short M5 to M4 to M5 jogs, and a
wider rule on M2 to M4 breaks the technology's rectangle-only rule. No
rule changes the pin stubs (76 nets), 53 of whose 82 pieces reach 0.6 um
or less, so no rule alone can pass the check. Changing the router's seed
gave the same wires. None of these changes is in the flow.
