R19: one make signoff from a clean checkout (in progress)
=========================================================

R19 is ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone of main at commit 3a272e6, with an empty build folder
(``r19/main/build``) and the specification's lock folder beside the
clone, so that sign-off's lock check compares it. It is the run that R18
was not: every stage made from one commit's files by one command. Against
R18's flow, commit 3a272e6 changes three things that do not change a
result: the view sessions run side by side, the edited Liberty copy is
renamed into place, and the slew ECO keeps each finished round by a
content stamp (implementation notes, "Routing and final views").

It started at 05:00 and was stopped in its fix stage, after detailed
route. The same command in the same clone goes on
from the first stage whose stamp is missing, and the slew ECO stage from
its first round without a stamp.

Stages
------

=========================== ======== =====================================
Stage                       Finished Against R17 (12 threads, 7bf1867)
=========================== ======== =====================================
synthesis                   05:02    netlist the same but for its source
                                     attributes, which carry the clone's
                                     path
floorplan to scan swap      05:03
global placement, chains    05:04    chain report the same
detail (repair)             05:07    worst slack, setup paths, slew and
                                     load misses, units, SLVT: the same
clock tree, clock repair    05:21    clock groups, skew, slack, hold
                                     buffers, paths: the same
global route                05:44    slack (-26.8 ps, hold +14.8 ps),
                                     paths, slew and load, antennas: the
                                     same
detailed route              09:31    markers pass by pass the same, 41,931
                                     after pass 0 to 3 after pass 40, and
                                     6 after the two marker rounds; marker
                                     reports at passes 4, 20 and 40 the
                                     same
=========================== ======== =====================================

The detailed route took 3 hours 47 minutes, against R17's 2 hours 55
minutes, with a three-thread trial beside it for most of that time. The
databases differ from R17's in their bytes; that was not examined
further, since every report compared is the same. The stages after the
fix are R18's (R18 ran them on R17's databases with the flow of
8ab000e, whose stage inputs commit 3a272e6 leaves as they were but for
the three changes above), so R19 is expected to end as R18 did:
``SIGNOFF PASS`` with the own clock layer check failing. That is not yet
measured.
