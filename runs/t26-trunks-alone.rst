Trial t26: the clock trunks routed alone
========================================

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
