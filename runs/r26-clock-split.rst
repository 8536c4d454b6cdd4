R26: the clock split stage after the port skew step
===================================================

R26 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone with an empty build folder and the specification's lock folder
beside the clone. It started at commit 8403426 at 14:23; the clone was
brought to commit 87a518e before the tree stage began, so synthesis to
the tree stage ran on inputs that equal the later commits' (their
content stamps kept them). The first clock split stage (87a518e, which
reused the tree stage's median splits) was judged on its own log at
14:55 and the make was stopped in global route. The clone was then
brought to commit 3632b6f and the same command ran again in the same
folder from 15:49: it kept synthesis to the clock skew stage by their
stamps and ran the clock split stage and everything after it.

Verdict: none. The run was stopped at 20:21, in its first trunk reroute
round, for lack of time, so neither the trunk
rounds, the clock slew stage, the SLVT and slew ECO stages, the views
nor sign-off ran on this layout. What it shows is the clock split
stage's effect up to the detailed route: the own clock slew check, run
by hand on the extracted detailed route, passes at every corner (worst
37.0 ps at SS, 33.9 ps at TT, 33.5 ps at FF), where R25 read 76.4 ps at
SS at the same point. ``runs/signoff.csv`` is still R25's.

The clock split stage
---------------------

The clock repair of R25 is now three stages (implementation, "Clock
tree"): the clock skew stage (``4_2_skew.odb``: scan order by clock leaf
and the port skew step), the clock split stage (``4_3_split.odb``) and
the clock repair stage (``4_cts.odb``: setup and hold repair in a
session that reads the constraints on the split tree).

On this run's tree the port skew step moved 9 leaf buffers up and left
1 of 378 port registers more than 25 ps late (28.9 ps), as in R25. It
made the same slow net as in R24 and R25, ``clock_split_1_149_net``,
101.7 ps on the M5 estimate with seven loads over 144 um, and one more
net, ``clock_split_1_86_net``, at 39.8 ps.

The first form of the split stage (87a518e) ran the tree stage's splits
(``flow/clock_split.tcl``). They halve a net's loads at the median and
move its driver to the first half. Here that left the parent net,
``clock_split_1_65_net``, with three loads far apart. That net then got
a buffer halfway to its lone load and another at the centre of the
rest, two new levels, and 14 port registers read more than 25 ps late,
the worst 67.4 ps (``u_parser/port_data[0]``), on the estimate. That
form was stopped in global route.

The stage at 3632b6f (``flow/clock_resplit.tcl``) splits a net over
38 ps by one copy of its buffer, fed from the buffer's own input net:

.. code-block:: text

   clock split round 0: 2 clock nets over 38.0 ps on the M5 estimate
     clock_split_1_86_net: 39.8 ps, 3 loads, driver clock_split_1_86
     clock_split_1_86_net: 2 of the loads, 64.6 um from the driver, to clock_skew_copy_0 at (91.0, 153.4) um
     clock_split_1_149_net: 101.7 ps, 7 loads, driver clock_split_1_149
     clock_split_1_149_net: 4 of the loads, 77.5 um from the driver, to clock_skew_copy_1 at (92.4, 89.8) um
   clock split round 1: 1 clock nets over 38.0 ps on the M5 estimate
     clock_split_1_149_net: 68.3 ps, 3 loads, driver clock_split_1_149
     clock_split_1_149_net: 2 of the loads, 79.7 um from the driver, to clock_skew_copy_2 at (167.5, 87.3) um, beside the driver
   clock split round 2: 2 clock nets over 38.0 ps on the M5 estimate
     clock_skew_copy_2_net: 63.7 ps, 2 loads, driver clock_skew_copy_2
     clock_skew_copy_2_net: 1 of the loads, 93.5 um from the driver, to clock_skew_copy_3 at (167.3, 87.6) um, beside the driver
     clock_split_1_65_net: 39.3 ps, 5 loads, driver clock_split_1_65
     clock_split_1_65_net: 2 of the loads, 34.4 um from the driver, to clock_skew_copy_4 at (137.9, 92.2) um, beside the driver
   clock split round 3: 1 clock nets over 38.0 ps on the M5 estimate
     clock_skew_copy_3_net: 55.4 ps, 1 loads, driver clock_skew_copy_3
     clock_skew_copy_3_net: one load, driver clock_skew_copy_3 as BUFx24_ASAP7_75t_L, 51.6 ps
   clock split round 4: 1 clock nets over 38.0 ps on the M5 estimate
   5 new clock trunk nets under the double-spacing rule
   port skew round 0: 0 of 378 port registers over 25 ps late, worst offset 23.3 ps
   port skew early round 0: 0 port registers over 25 ps early, worst offset 0.0 ps

One net stays over 38 ps on the estimate: ``clock_skew_copy_3_net``, a
BUFx24 with one load, ``clkbuf_3_7__f_core_clk_regs``, 93 um away.
Two more forms were tried on the same tree and not kept. One placed
each copy at the best of five points on the way to its group; its
estimates did not follow the copies' moves, and the parent net read
106.3 ps after round 2. The other placed every copy at its group's
centre, and the copies climbed the tree to ``core_clk_regs``, a 91 um
branch after four rounds.

Stages after the split
----------------------

.. code-block:: text

   stage           R26                                R25
   cts             setup -1.0 ps, hold +9.6 ps         setup -2.6 ps, hold +9.6 ps
                   (estimate), 2,758 hold buffers
   grt             setup -14.4 ps, hold +14.7 ps       setup -14.1 ps, hold +13.7 ps
   drt             39,809 markers after pass 0, 0      38,828 after pass 0, 0 after
                   after pass 21; 601,719 um; 84 min   pass 12
   fix             nothing to fix                      nothing to fix

The own clock slew check on the detailed route (``5_2_fixed.odb``,
extracted in a scratch folder by ``flow/extract.tcl``), before any trunk
round:

.. code-block:: text

   PASS slow func: 13062 pins, worst 37.0 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS slow shift: 13062 pins, worst 37.0 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS typical func: 13062 pins, worst 33.9 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS typical shift: 13062 pins, worst 33.9 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS fast func: 13062 pins, worst 33.5 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics
   PASS fast shift: 13062 pins, worst 33.5 ps, 0 over 45 ps, 0 without a slew, 0 drivers without parasitics

The worst pins are the parser's skid register clocks (37.0 ps at SS),
not the split nets. R25 read 76.4 ps at SS at the same point. The
picture ``r26-route.png`` shows this detailed route, the split stage's
copies in black.

Trunk rounds
------------

The first trunk round found 163 of 326 trunks with wire off M5 to M7
beyond 0.5 um of their pins (R24: 157 of 321; the five new copies'
nets add five trunks). Its held route ended with 219 markers (R24: 185)
and its repair route reached 0 markers in its sixth pass (81, 80, 80,
15, 15, 0); the run was stopped before that round's clock layer check.

Not measured
------------

- The clock slew after the trunk rounds. In R24 and R25 the rounds took
  the slow net from 76.4 to 80.2 ps at SS; here the worst clock pin had
  8 ps to the 45 ps limit at SS and 11 ps at TT and FF before them.
- Hold, setup, port register skew and every other sign-off figure on
  this layout: the clock repair and global route stages' own estimates
  above are the only timing read.
- Whether the lone net ``clock_skew_copy_3_net`` (BUFx24, one load
  93 um away, 51.6 ps on the M5 estimate) stays within 45 ps after the
  trunk rounds: it was not among the ten worst pins of any corner on
  the detailed route.

Where its build folder is kept, every stage up to the marker fix stays
by its content stamps, and a later ``make signoff`` with 3632b6f's flow
resumes at the trunk rounds. A later commit that changes only comments in
``flow/clock_skew.tcl`` and ``flow/scan_reorder.tcl`` changes their
stamps, and such a run repeats the clock skew stage and everything after
it.
