Trials t26 and t27: the clock trunks routed alone
=================================================

The clock layer check fails on R19 with 143 of 316 trunk nets (clock
nets above the leaf level) carrying M2 to M4 wire beyond 0.5 um of their
pins. t26 asks whether that wire comes from the other nets, that is,
whether the detailed router pushes the trunks down where the signal nets
crowd them, and whether the router can be held to M5 to M7 for the
trunks. It ran on R19's global route database (``5_1_grt.odb``, commit
3a272e6) in a session of its own on three threads, beside the whole run
R20; nothing of it is in the flow.

Method: the trunk nets are found by the clock layer check's own rule
(from each clock input through buffers, inverters and clock gates; a net
that reaches no flop, latch or SRAM clock pin). Every other signal net
loses its global-route guides and is marked special, so that the router
leaves it alone, and ``detailed_route -or_seed 42`` routes the 316
trunks on their own guides.

=========================================== ==============================
Form                                        Outcome
=========================================== ==============================
router's layers set to M5 to M7             stopped: the other nets'
(``set_routing_layers -signal M5-M7``),     guides first (DRT-0218, guide
other nets keeping their guides             not connected), then, with
                                            them cleared, no path from the
                                            M1 pins to M5 (DRT-0255, maze
                                            route cannot find a path) for
                                            trunks all over the block: the
                                            router's layer range bars the
                                            M2 to M4 vias a pin needs
router's layers M2 to M7, trunks alone      no marker after three passes
                                            (215, 10, 2, 0); 9,617 um of
                                            wire; the router then crashed
                                            writing the access points of
                                            the special nets' pins (signal
                                            11 in
                                            ``dbITerm::setAccessPoint``),
                                            so no database was written
=========================================== ==============================

Trunk wire by layer, um (R19 from the clock layer check's report on its
final layout; t26 from the router's own summary):

====== ====== ====== ====== ======== ======== ======
Run    M2     M3     M4     M5       M6       M7
====== ====== ====== ====== ======== ======== ======
R19    87.6   207.7  194.5  4,738.3  4,384.5  33.4
t26    94     185    171    4,750    4,394    19
====== ====== ====== ====== ======== ======== ======

Routed alone, with no other signal wire on the die, the trunks carry the
same 450 to 490 um on M2 to M4 as among all the others. So the pieces
that the check finds are not pushed there by congestion: they are the
router's own way of joining these pins within the guides it is given,
which at every pin's global-route cell include M1 to M4. The router has
no layer range for one net, and its range for all nets bars the vias a
pin needs. Routing the trunks first, or apart, would not by itself bring
the count down; what is left to try is the guides themselves (a trunk's
M2 to M4 guides cut to the pin, or smaller global-route cells), which
has not been tried.

Where the pieces lie on R20
---------------------------

On R20's final layout, every M2 to M4 wire and every via below M5 of the
326 trunks was measured against the nearest of its net's pins (the
largest distance of the shape beyond the pin's box). 615 pieces in 148
nets lie more than 0.5 um beyond (the check counts 147 nets, since it
tests whether a shape lies wholly within one grown pin box):

- by kind: 243 M4 to M5 vias, 189 M4 wires, 75 M3 wires, 64 M3 to M4
  vias, 29 M2 wires and 15 M2 to M3 vias. The M2 and M3 wires are short
  (medians 0.65 and 0.63 um); the M4 wires are shorter (median 0.29 um)
  but lie further out (median 1.07 um beyond the pin, up to 17.5 um);
- by distance: 153 pieces lie within 0.6 um of a pin, 315 within 1 um,
  477 within 2 um and 595 within 5 um; 35 nets have no piece beyond 0.6
  um, 85 none beyond 1 um, 143 none beyond 5 um;
- the far pieces are jogs of a trunk between two M5 tracks, taken on M4
  with a via at each end (``clknet_0_core_clk_regs``: 0.6 um of M4,
  17.5 um from its nearest pin);
- M5 straps: 158 of the trunks' 1,469 pins (10.8%) lie under an M5
  strap, and 25 of the 187 pins nearest to a piece within 2 um (13%), so
  the straps over a pin are not the main cause of the near pieces.

t27: room around the trunk cells
--------------------------------

If the near pieces came from crowded pin access, room beside the trunks'
cells would let a via stack rise at the pin. t27 took R20's global route
database, gave the 1,145 cells on trunk nets (buffers, inverters and
clock gates) a padding of four sites on each side, legalized (3,861 um
of moves in all, 11.4 um at most), ran the flow's global route settings
again and routed the trunks alone as in t26; the same without padding
ran beside it (three and four threads).

====================== ====== ====== ====== ======== ======== ======
Trunk wire, um         M2     M3     M4     M5       M6       M7
====================== ====== ====== ====== ======== ======== ======
R20, routed with all   81.6   202.8  242.7  4,927.4  4,579.2  58.4
R20, trunks alone      95     182    196    4,949    4,601    44
padded, trunks alone   84     176    191    4,942    4,647    8
====================== ====== ====== ====== ======== ======== ======

Padding took 5% off the M2 to M4 wire (451 against 473 um), less than
the 10% by which R20's trunks differ routed alone and among all nets (473
against 527 um). t27 wrote no database (its script compares the
router's own layer summaries, and the unpadded route ended in t26's
crash), so the check's own count was not taken. Room around the cells does not remove the pieces; neither
form is in the flow.
