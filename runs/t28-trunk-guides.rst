Trial t28: trunk guides, trunks alone and obstructed lower layers
=================================================================

The clock layer check fails on R20 with 147 of 326 trunk nets (clock
nets above the leaf level) carrying M2 to M4 pieces beyond 0.5 um of
their pins. t26 had shown that the trunks routed alone keep the same M2
to M4 wire, and named the global-route guides as the thing not yet
tried. t28 reads the guides of three failing nets next to the wires the
router drew, then changes the guides, the trunk rule and the router's
surroundings, one at a time, on R20's databases (commit ccf2b53). Every
form ran in an openroad session of its own on pinned cores with a fixed
thread count and ``detailed_route -or_seed 42``; every count is the
project's clock layer check on the written database (t28h and t28i,
where the leaf nets are gone and the check finds no tree, are counted
by the same rule over R20's 326 trunk names, or the names routed so far
in t28j). Only t28b is in the flow,
as the trunk reroute rounds that run R21 carries.

The guides read
---------------

``clknet_0_core_clk_regs`` (R20's global route and detailed route, um):

- Guides: M1 to M4 only in the pins' global-route cells (0.57 um
  squares); M5 columns at x 140.22 to 140.79 and 141.36 to 141.93; M6
  rows at y 87.21 to 87.78 (x 140.22 to 141.93), 90.63 to 91.20 (x
  141.36 to 168.15) and 91.20 to 91.77 (x 111.15 to 140.79). The cell at
  x 140.79 to 141.36, y 90.63 to 91.20 has no guide on any layer.
- Wires: the west branch comes down M5 at x 140.748 to y 90.588, then an
  M4 jog from x 140.736 to 141.384 at y 90.588 joins the east branch's M5
  at x 141.372. The jog lies in that unguided cell, 17 um from the
  nearest pin.

So for this net the guides explain the jog: where a trunk steps between
two M5 tracks and no M6 guide lies beside the step, an M4 jog is off its
guides exactly as an M6 one would be. ``clknet_0_u_fifo\/entry\[13\].entry_clk``
(25 pieces, the most of any net) shows a second kind at its driver: from
the driver's M1 pin (x 230.30 to 230.94, y 72.39 to 72.60) the router
runs M3 up to y 73.32 and M4 west to the next column's M5 at x 229.84,
instead of rising at the pin and stepping on M6; the M4 piece starts in
the pin's own M1 to M4 guide cell and runs 0.46 um beyond it.
``clknet_4_14__leaf_u_encoder\/gated_clk`` (11 pieces) was read for its
guides only, which are of the same form.

The forms
---------

New guides (t28a to t28g): for each trunk, M1 to M4 guides only on the
cells of its original M1 guides (its pins' cells), and M5, M6 and M7
guides over its whole footprint (every original guide box grown by one
global-route cell, two in t28c), so that a jog or a step is on its
guides on M6 and off them on M4.

====== ============================================ ======== ================================ ======== ======= =====
Trial  Form                                         Threads  Router passes (markers), time    Failing  Off     Base
                                                                                              trunks   pieces
====== ============================================ ======== ================================ ======== ======= =====
R20    the run of record                            12       10 passes to 0                   147      610     \-
t28a   whole detailed route from R20's global       8        38,763 / 9,164 / 7,851 / 923 /   146      436     147
       route, all 326 trunks with new guides                 155 / 46 / 19 / 19 / 0, 41 min
t28b   R20's fixed route: the 147 failing trunks    6        1,177 / 47 / 1 / 0, 16 min       110      388     147
       lose their wires, get new guides and are
       routed again among the finished wires
t28c   as t28b for all 326 trunks, footprint grown  6        2,143 / 114 / 49 / 1 / 1 / 0, 18 144      635     147
       by two cells                                          min
t28d   as t28b, trunk rule with double spacing on   4        1,800 / 633 / 539 / 13 / 5 / 5 / 124      616     147
       M4 as well                                            0, 36 min
t28e   as t28b, double spacing on M2 to M4          4        4,210 / 3,182, stopped after two \-       \-      147
                                                             passes (13 min)
t28f   as t28b on global-route cells halved to      6        2,412 / 180 / 34 / 8 / 8 / 0, 30 102      741     147
       0.285 um, M1 to M5 guides on the cells the            min
       pin shapes touch
t28g   a second round of t28b on its 110 failing    6        705 after the first pass;        \-       \-      110
       trunks                                                stopped when run R21 started
t28h   clock nets alone: every data net destroyed,  8        4,831 / 925 / 306 / 9 / 0, 8 min 147      425     147
       whole route from R20's global route, trunks
       with new guides
t28i   trunks alone (leaf nets destroyed too), M2   8        570 / 10 / 2 / 0, 8 min          80       158     147
       to M4 obstructed everywhere but within 0.45
       um of any trunk pin
t28j   trunks alone in groups whose pins stand 1 um 7        group 0 (100 trunks): 0 markers; 18 of    28      81
       apart (twelve groups; the last nine merged            group 1 (94): 1,039 markers      194
       into one), each routed under its own M2 to            after 10 passes; stopped
       M4 obstruction that leaves 0.45 um round the
       group's pins and 0.1 um round the trunk wire
       already drawn below M5
====== ============================================ ======== ================================ ======== ======= =====

Trunk wire on the lower layers, um (the check's table, or the same sum
over the 326 trunks where it finds no tree):

====== ====== ====== ====== ======== ======== ======
Trial  M2     M3     M4     M5       M6       M7
====== ====== ====== ====== ======== ======== ======
R20    81.6   202.8  242.7  4,927.4  4,579.2  58.4
t28a   82.8   178.1  218.1  4,137.2  4,609.3  893.6
t28b   68.9   179.6  214.7  4,412.8  4,658.0  634.6
t28c   74.7   195.1  265.2  4,072.9  4,656.6  1,060.1
t28d   119.9  247.4  191.4  4,340.1  4,651.5  710.6
t28f   60.4   146.2  221.4  4,619.0  4,699.5  621.1
t28h   87.9   174.9  197.4  4,141.3  4,619.7  877.6
t28i   84.3   160.3  159.2  \-       \-       \-
====== ====== ====== ====== ======== ======== ======

Where the off pieces lie, by how far the piece reaches beyond the
nearest pin of its own net (this measure, taken corner by corner, counts
a few more pieces and nets than the check's "wholly within 0.5 um"):

====== ====== ======= ======= ======= ======= ======= =====
Trial  Pieces 0.5 to  0.75 to 1.0 to  1.5 to  Beyond  Nets
              0.75 um 1.0 um  1.5 um  2.5 um  2.5 um
====== ====== ======= ======= ======= ======= ======= =====
R20    615    228     87      94      110     96      148
t28a   438    280     43      30      27      58      147
t28b   393    200     27      53      30      83      111
t28f   746    145     74      108     126     293     103
t28h   427    275     44      24      43      41      148
t28i   158    95      17      18      8       20      81
====== ====== ======= ======= ======= ======= ======= =====

What the trials show
--------------------

- The guides hardly steer the router. With every trunk's lower guides
  cut to its pins' cells and M5 to M7 guides over its footprint, a whole
  route leaves 146 trunks failing (t28a) against 147; M2 to M4 wire falls
  by a tenth and M7 takes 890 um. Halving the cells, so that the lower
  guides hug the pins (t28f), gives fewer failing nets but twice the off
  pieces.
- Not the other nets. With every data net destroyed the count stays at
  147 (t28h), as t26 found for the wire.
- Not the rule's spacing gap: double spacing on M4 as well (t28d) puts
  the jogs on M2 and M3 (124 failing), and on M2 to M4 the pins' access
  cannot settle (t28e).
- The cause as read: the router joins a branch to the tree where it is
  cheapest, and a pin's via stack offers landings on M2, M3 and M4. A
  branch that comes down M5 near the pin joins the stack by an M4 piece
  and one M4 to M5 via, where a step on M6 needs an M5 to M6 via and as
  much wire; the two cost the router about the same, and being off its
  guides does not make the M4 piece dear enough to tip it. Example
  (t28h, ``clknet_4_6__leaf_u_encoder\/gated_clk`` at the A pin of
  ``clkbuf_leaf_29``, 97.11, 145.56): the stack rises to M5 at the pin
  for the south branch, and the north-east branch comes down M5 at x
  97.74 and joins the stack by a 0.6 um M4 piece, where a 0.56 um M6
  step to the stack's own M5 would have served; the nearest other wire
  on M5 or M6 is 0.8 um away.
- Obstruction works where guides do not: with M2 to M4 blocked outside
  0.45 um of the trunk pins (t28i), the router left no marker, and 149 of
  the 158 remaining off pieces lie within another trunk's pin allowance,
  which the obstruction had to leave open. The router has no layer range
  or obstruction for one net, so this holds only where trunk pins stand
  apart.
- Per-net obstruction, approximated by groups (t28j): the first group of
  100 trunks, routed alone under an obstruction that leaves open only
  its own pins' allowance, left no marker and 6 of them failing, where
  R20 has 43 of the same 100 failing. The second group of 94, routed
  with the first group's wires in place and an obstruction cut round
  them, could not reach its pins: 1,039 markers after ten passes (948
  of them shorts of a single net against the obstruction), and 18 of
  the 194 failing (R20: 81). The form was stopped there. The
  obstruction holds the router where it leaves room; with wires already
  drawn round the pins it leaves too little.
- Routing the failing trunks again among the finished wires (t28b)
  passes 37 of 147 at once, in 16 minutes on six threads: a new draw of
  the same nets, with the passing ones kept. That is the trunk reroute
  rounds stage (flow/trunk_rounds.sh), run in R21.

Not tried: carrying trunk wires routed apart into the full route, and
an obstruction in the full design, which would have to leave every
other net's wires and pins open. t28g was stopped when R21 started; its
second round is R21's.
