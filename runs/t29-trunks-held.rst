Trial t29: trunks with M2 to M4 closed to them alone
====================================================

Trial t28 found why the clock layer check fails: the detailed router
joins a branch to a pin's via stack on M2 to M4 at the cost of one via,
where a step on M6 costs another, and no guide outweighs that; an
obstruction holds it, but only where the obstruction leaves no room
(t28i, t28j). t29 closes M2 to M4 to the failing trunks without closing
them to the other nets. Every form starts from R21's trunk database
(``5_2_trunks.odb`` of R21, commit decd47e: 86 of 326 trunks failing,
the list of its last check), runs in an openroad session of its own with
a fixed thread count (on pinned cores up to t29d's held route; its
repair route and t29e to t29g on cores shared with run R22) and
``detailed_route -or_seed 42 -droute_end_iter 20``, and is counted by the project's clock layer
check on the written database. The failing trunks lose their wires and
get the guides of the trunk reroute rounds (M1 to M4 on their pins'
global-route cells, M5 to M7 over their footprint grown by one cell).

Terms used below:

- footprint: every guide box of the trunk grown by one global-route
  cell (0.57 um); the obstruction covers the union of the failing
  trunks' footprints on M2, M3 and M4;
- stack pieces: the trunk's own pieces on M2 to M4 that lie wholly
  within the check's 0.5 um of one of its pins; a pin has a stack if an
  M4 to M5 via lies within its allowance (R21: 331 of the 442 pins of the
  86 trunks);
- window: an opening round a pin without a stack (0.45 um, inside the
  check's allowance);
- held: a net whose wire is copied into special wiring and whose own
  wire is detached while the router runs, so that the router neither
  moves it nor routes its pins; its guides are set aside and put back
  afterwards.

The forms
---------

====== ============================================== ======== ============================ ======== ======= =====
Trial  Form                                           Threads  Router passes, markers, time Failing  Off     Base
                                                                                            trunks   pieces
====== ============================================== ======== ============================ ======== ======= =====
R21    the run of record (three trunk reroute rounds) 12       \-                           86       314     \-
t29a0  obstruction over the footprints, cut round     12       100,290 markers after the    \-       \-      86
       every other net's shapes grown by 0.032 um on           first pass (71,930 M4
       M2 and M3 and 0.048 um on M4                            spacing against the
                                                               obstruction); stopped
t29a   as t29a0, cut round every other net's shapes   12       672 / 56 / 36 / 15 / 15 / 0, 51       116     86
       grown by 0.040 um (M2, M3) and 0.080 um (M4)            21 min
       with square corners, the router's patches
       read from the wire data
t29b   every other net held (guides kept)             12       out of memory (48 GB) on the \-       \-      86
                                                               held nets' guides (DRT-0218)
t29b2  as t29b, held nets' guides set aside; the      12       458 / 158 / 76 / 21 / ... /  \-       \-      86
       obstruction solid over the footprints but for           crashed writing access
       the stack pieces (grown as t29a) and windows            points (signal 11)
                                                               after 20 passes at 17
t29c   as t29b2 with the stored access points         12       as t29b2, 17 markers after   23       24      86
       (``-no_pin_access``) and the held nets' wires           20 passes, 16 min
       detached
t29d   as t29c, each window no wider than half the    8        556 / 267 / 189 / 97 / ... / 3        8       86
       gap to the next pin of a failing trunk, less            45 / 70 / 54 / 54 / 49, 65
       0.04 um, and no narrower than 0.1 um                    min
t29d+  t29d's repair route, every net free, own       4        20 / 20 / 20 / 0, 24 min     9        45      86
       session
t29e   second round on t29d+'s 9 failing trunks, as   3        62 / 27 / 17 / 11 / ... / 3, 2        2       9
       t29d                                                    then its repair 3 / 3 / 0
t29f   third round on t29e's repair (2 failing),      3        3 / 0, under a minute        0        0       2
       stack openings clipped to the pins' 0.5 um
       allowance
t29g   the flow's stage at 7e09478 (whole die          3        one round, 0 markers         0        0       1
       obstructed, openings clipped) on R22's trunk
       database
====== ============================================== ======== ============================ ======== ======= =====

Trunk wire on the lower and upper layers, um (the check's table; R22 is
the trunk stage's database of run R22, from R20's route, not R21's):

====== ====== ====== ====== ======== ======== ======
Trial  M2     M3     M4     M5       M6       M7
====== ====== ====== ====== ======== ======== ======
R21    68.5   186.5  203.1  4,346.7  4,690.2  711.1
t29a   62.3   157.0  179.7  4,317.3  4,729.8  776.2
t29c   61.8   155.5  161.3  4,341.4  4,751.0  748.9
t29d   53.3   150.3  157.6  4,313.3  4,765.9  793.1
t29d+  56.7   159.7  159.3  4,308.5  4,760.3  787.1
t29e+  53.5   150.0  157.3  4,290.1  4,769.3  817.8
t29f   53.4   149.9  157.3  4,299.3  4,769.4  808.1
R22    55.0   141.9  132.1  4,368.4  4,766.4  760.6
t29g   55.0   141.9  132.0  4,354.9  4,766.7  767.9
====== ====== ====== ====== ======== ======== ======

What the trials show
--------------------

- An obstruction over the whole footprint must leave every other net's
  shapes open, and the opening must be as wide as that net needs beside
  a wide shape: the router counts the obstruction as wide (its effective
  width, set to the layer's width, is not used), so M4 asks 0.072 um
  beside it, and 0.048 um left 71,930 spacing markers (t29a0). Cut round
  the shapes at 0.080 um on M4 and 0.040 um on M2 and M3, with square
  corners and the router's patches included (the path iterator does not
  report them; they are read from the wire's data), the obstruction
  itself is clean.
- Those openings are wider than a track's spacing, so the free tracks
  between other nets' wires lie inside them. In t29a 86 trunks fell to
  51, and of the 116 off pieces left, 58 (42 M4 to M5 vias and 16 M4
  pieces) lie in the opening round another net's wire, on a free track
  beside it. Example: ``clknet_2_2__leaf_u_parser\/gated_clk`` at 106.6,
  89.1, where the M4 tracks at y 88.896 and 89.088 are free between
  data wires and both lie in the openings.
- Held nets close that gap: with every other net held as special wiring,
  the obstruction can be solid over the footprint, since the router does
  not check a fixed shape against a fixed shape, and the failing trunks
  are the only nets it routes. Three things had to be learnt: the held
  nets' guides must be set aside (the router reads them and reports
  DRT-0218 for every held net, then runs out of memory); its pin access
  writes access points for the held nets' pins and crashes, so the
  access points that the detailed route stored are used
  (``-no_pin_access``); and it empties the regular wires of special nets
  (all 101,555 held nets had no wire after t29b2's first try), so the
  wire is detached while it runs and attached again afterwards. With
  that, t29c left 23 failing trunks of 86 and 17 markers.
- 21 of t29c's 24 off pieces lie in windows, wholly or in part. Two
  were read: each is a link between two pins of the same trunk whose
  windows met, wholly inside the opening but not within 0.5 um of one
  pin (``u_grid/gated_clk``: the A pin of ``clock_split_2_97`` and the
  clock gate's GCLK pin stand 0.75 um apart, and a 0.61 um M2 piece
  joins them; ``u_mux/gated_clk`` the same). Narrowing
  each window to half the gap to the next trunk pin (t29d) left 3
  failing trunks (8 pieces: two M4 to M5 vias inside stack openings,
  and six pieces of ``u_grid/u_l0b/bank_clk`` in windows; neither kind
  read further), but 49 markers, since the narrower windows leave less
  room at the pins.
- A second detailed route in the held route's session ran out of memory
  (t29c); the repair of the markers runs in a session of its own.

Repair routes and rounds
------------------------

A held route that leaves markers is followed by the router once more,
every net free, in its own session, and the rounds go on from its
database as the flow's do.

- t29d's repair route (4 threads, beside run R22's detailed route): 20,
  20, 20, then 0 markers in 24 minutes. It rerouted the trunks at the
  markers without the obstruction, and 9 trunks failed after it (7 of
  them among t29d's markers, such as ``delaynet_37_core_clk`` with 21
  pieces, which the held route had left against the M5 and M6 straps).
- t29e, a second round on those 9: the held route left 3 markers and 2
  failing trunks; its repair route 0 markers, the same 2 failing. Both
  are an M4 to M5 via whose centre stands 0.478 um from a pin and whose
  box reaches 0.501 um (``clknet_leaf_6_core_clk`` at the A pin of
  ``clock_split_0_8``, ``clock_split_0_3_net`` at the A pin of
  ``delaybuf_4_core_clk``): a stack piece's opening, grown by 0.08 um,
  let a via stand one track beyond the allowance.
- t29f, a third round with each stack opening clipped to its pins' 0.5
  um allowance: the held route left no marker, and the clock layer check
  passes, 0 of 326, on R21's database after three rounds. The wire table
  above shows M2 to M4 trunk wire 360.6 um against R21's 458.1 um, and M7
  808.1 um against 711.1 um.

So closing M2 to M4 to the failing trunks alone, with every other net
held, reaches 0 on R21's database in three rounds, the last one with the
clipped openings.

In the flow
-----------

The trunk reroute rounds hold every other net and close M2 to M4 to the
failing trunks as t29d does (flow/trunk_reroute.tcl, commits 5b74fa4 and
9e0d7f4), with the repair route in a session of its own
(flow/trunk_repair.tcl) where the held route leaves markers; a round
whose markers remain is dropped as before. Run R22 carries that form:
147, 17, 2, then 1 failing trunk of 326 (record
``r22-held-trunks.rst``). Its last trunk, ``clock_split_0_15_net``,
failed in rounds 2 and 3 by an M4 step between two M5 tracks 1.9 um from
its nearest pin, outside the trunks' footprints where the obstruction
lay. Since every other net is held, the obstruction may as well cover
the whole die; the flow after R22 (commit 7e09478) does that, and clips
the stack openings as t29f does. t29g ran that stage
(``flow/trunk_rounds.sh`` at 7e09478, three threads) on R22's trunk
database: its one failing trunk was routed again with no marker in 27
seconds of routing, and the check passed, 0 of 326, in the first round.
No whole run carries this form yet.

Not tried: routing the trunks before the data nets and holding them
through the data nets' global and detailed route, since the held
reroute reached 0 on R21's database.
