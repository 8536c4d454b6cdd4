ULTX integration notes
======================

ULTX is handed to the chip as one hard block, ``ultx``, of 235.872 by
158.22 um on ASAP7. It has two clocks, two asynchronous resets, the
packet port and the shared-channel stream on the west edge, the IFFT
stream on the east edge, and the clock, status and scan pins on the north
edge. Its own signals use M1 to M7, and M8 and M9 carry its power grid,
whose M9 straps are the supply pins. A keep-out in the north-east corner
is left to the chip for its aging and thermal monitor.

Release 1.0 is run R20's views at commit ccf2b53 (record "R20: the
spread selector window, one make signoff from a clean checkout"), whose
sign-off reads SIGNOFF PASS: setup, hold, port register skew and data
slew at every corner, DRC, LVS and routing. It is not signed off,
because the project's own clock layer check still fails (147 of 326
trunks with M2 to M4 pieces); its own documents list what is open. The
later run R21 (record "R21: the trunk reroute rounds in the flow")
routes the failing trunks again (86 of 326 left) and also reads SIGNOFF
PASS; its views are not a release, and its interface timing differs from
R20's by 2.72 ps at most (the packet input's hold requirement at SS,
-286.44 against -289.16 ps). Run R22 (record "R22: trunk rounds with
the other nets held") leaves 1 of 326 failing; its views are not a
release either and were not compared with R20's table by table. The tables below come from R20's views
and sign-off, except the pin spans, which the floorplan fixes; they were
read on R13's LEF, and R20's gives the same spans to 0.1 um.
Every timing figure here rests on the SRAMs' typical-only views and is an
estimate.

Views
-----

``make views`` writes the views into ``build/ultx/views/`` from the final
database. They are built, never committed.

========================= ============================================ ======== ======
File                      Content                                      Mode     Corner
========================= ============================================ ======== ======
``ultx.lef``              abstract: outline, pins, obstructions        all      all
``ultx_func_slow.lib``    timing model, with the grade's setup derate  func     SS
``ultx_func_fast.lib``    timing model, with the grade's hold derate   func     FF
``ultx_shift_slow.lib``   timing model, with the grade's setup derate  shift    SS
``ultx_shift_fast.lib``   timing model, with the grade's hold derate   shift    FF
``ultx_func_slow.sdc``    the block's constraints as signed off        func     SS
``ultx_func_fast.sdc``    the block's constraints as signed off        func     FF
``ultx_shift_slow.sdc``   the block's constraints as signed off        shift    SS
``ultx_shift_fast.sdc``   the block's constraints as signed off        shift    FF
``final.odb``             routed database                              all      all
``final.gds``             GDS of the block, SRAMs as empty cells       all      all
``final.v``               netlist, without fill and tap cells          all      all
``final.spef``            parasitics of the routed layout              all      all
========================= ============================================ ======== ======

Times are in ps and capacitances in fF, the ASAP7 Liberty's units, in the
models and the SDC alike. ASAP7 has one set of extraction rules, so one
SPEF serves both corners. The kit's fakeram views have no layout, which
is why the GDS holds the SRAMs as empty cells.

Timing models
~~~~~~~~~~~~~

Each model is written in an openroad session of its own, with only its
corner's Liberty loaded, its mode's case analysis, the routed parasitics
and the derates that sign-off uses at that corner:

====================== ======== ======== ===================================
Derate                 Early    Late     Corner and objects
====================== ======== ======== ===================================
OCV                    0.95     1.05     both, cells and nets
grade, setup                    1.10     SS, cells (5% on top of OCV)
grade, hold                     1.10     FF, clock cells (5% on top of OCV)
typical-only SRAMs     0.90     1.10     both, fakeram cells
SRAMs with the grade            1.15     SS, fakeram cells
====================== ======== ======== ===================================

OpenROAD's ``write_timing_model`` drops every derate, so its output only
gives the model's pins and arcs. ``flow/views.tcl`` then measures each
value again on the derated full timing of the block and writes it into
the model. The derates are inside the models, so the chip must not derate
the ``ultx`` cell again.

Every arc counts from the edge at the block's clock pin. Setup and hold
of an input are the worst over its registers, measured with an ideal
input edge, so the chip's own driver delay adds to them. Clock uncertainty
is not included. The clock-to-output tables are measured at 1.44, 5.76,
23.04 and 92.16 fF. They are the latest arrival in the slow models, for
setup at the chip, and the earliest in the fast models, for hold, so a
slow model must not be used for hold, nor a fast one for setup at the
outputs. The transition tables are OpenROAD's own, which derates do not
change.

The clock pins carry the insertion delay to the registers, earliest and
latest, for the chip's clock tree. From the models of run R20's layout
(rising edge):

========== ============ ============ ============ ============
Clock      SS earliest  SS latest    FF earliest  FF latest
========== ============ ============ ============ ============
core_clk   258.1 ps     500.8 ps     159.2 ps     309.9 ps
out_clk    99.1 ps      136.5 ps     61.0 ps      84.8 ps
========== ============ ============ ============ ============

The latest arrivals include the grade's derate on the clock cells at FF
and on every cell at SS.

Held open by ``scan_en``, a clock gate passes no rising edge in OpenSTA
unless the condition on its falling-only arc is taken out of the kit's
sequential Liberty. The views and their checks read such a copy, as
sign-off does, and a chip that times the block flat in shift mode needs
the same.

The func models serve every functional path. The shift models serve scan
shift at 10 ns, with ``scan_en`` and ``scan_mode`` at 1: there the scan
inputs reach the first flop of each chain and the scan outputs leave the
last. The reset pins are asynchronous. Their setup arcs to both clocks
come from the block's own bound of 943 ps on each reset's spread inside
it, not from a sampling register.

Pins
----

Signal pins are 24 nm wide on the M4 tracks of the west and east edges
and the M5 tracks of the north edge. The LEF gives each position, and the
spans below are those of run R13.

=============================================== ===== ===== =================
Pins                                            Edge  Layer Span (um, R13)
=============================================== ===== ===== =================
``pkt_data``, ``pkt_last``, ``pkt_valid``,      west  M4    y 74.2 to 84.0
``pkt_ready``, ``sch_tdata``, ``sch_tlast``,
``sch_tvalid``, ``sch_tready``, ``core_rst_n``
``ifft_tdata``, ``ifft_tuser``, ``ifft_tlast``, east  M4    y 73.4 to 80.8
``ifft_tvalid``, ``ifft_tready``, ``out_clk``,
``out_rst_n``
``core_clk``, ``stat_*``, ``scan_en``,          north M5    x 115.8 to 120.1
``scan_mode``, ``scan_out``
``scan_in``                                     north M5    x 170.5 to 172.4
``VDD``, ``VSS``                                top   M9    22 straps each
=============================================== ===== ===== =================

The pins may move along their edges from run to run, within the spans
that the floorplan leaves free: the west edge up to the ACK memory, the
east edge up to the keep-out and the north edge from the reliability
memory to the keep-out.

Clocks and resets
-----------------

========== ========== ========== =============================================
Clock      func       shift      Source
========== ========== ========== =============================================
core_clk   943 ps     10 ns      the modem's core PLL
out_clk    2,034 ps   10 ns      the RF front end's sample clock, asynchronous
========== ========== ========== =============================================

The block holds the only crossing between the two clocks. Both resets are
released through synchronizers on their own clocks, so the clocks must
run while a reset pin is low.

Both reset pins are active low and asynchronous at assertion. Each must
be held low for at least 20 ns with both clocks running (ULTX interface,
Resets). No order is required between them. They may be asserted alone
or together, with these effects:

* ``core_rst_n`` alone resets the core domain and empties the output
  FIFO. An IFFT layer that was open is closed with one aborted beat.
* ``out_rst_n`` resets the output domain and, through its synchronizer,
  the core domain too, so the slot in progress is dropped and software
  sends it again.
* The core domain leaves reset only once both pins are high, because
  either pin holds it. After the last pin rises, ``pkt_ready`` is high
  again within 8 core cycles.

The reliability sequence survives every reset and scan test, so software
loads it only once after power-up.

Scan
~~~~

The block has 20 chains from ``scan_in`` to ``scan_out``, shifted at
10 ns with both clocks in phase. The order is the interface's:

1. Entry: raise ``scan_mode``, then ``scan_en``.
2. Shift and capture with ``scan_mode`` held at 1. Every SRAM wrapper
   keeps its chip enable low, so no memory is written.
3. Exit: lower ``scan_en``, hold both reset pins low for at least 20 ns
   with both clocks running, lower ``scan_mode`` while the resets are
   still low, then release the resets.

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. The
six reset synchronizer stages and the three port handshake flops are
not on the chains.

Port budgets
------------

The budgets are the specification's. Each is counted from the mean clock
arrival at the block's port registers, not from the clock pin, and is the
share of the cycle that the chip may use outside the block.

=================================== ======== ========= ========== ==========
Ports                               Clock    Direction func (ps)  shift (ps)
=================================== ======== ========= ========== ==========
``pkt_data``, ``pkt_last``,         core_clk in        520        3,000
``pkt_valid``
``pkt_ready``                       core_clk out       520        3,000
``sch_tdata``, ``sch_tlast``,       core_clk in        377        3,000
``sch_tvalid``
``sch_tready``                      core_clk out       377        3,000
``ifft_tready``                     out_clk  in        915        3,000
``ifft_tdata``, ``ifft_tuser``,     out_clk  out       915        3,000
``ifft_tlast``, ``ifft_tvalid``
``stat_*``                          core_clk out       470        3,000
``scan_in``, ``scan_en``,           core_clk in        470        3,000
``scan_mode``
``scan_out``                        core_clk out       470        3,000
=================================== ======== ========= ========== ==========

The minimum delays are 0 on every port. The budgets assume a BUFx4 driver
on each input, 5 fF on each output, 28 ps of setup and 8 ps of hold
uncertainty, and the derates above. In run R20 the mean arrival was:

========== ======== ======== ========
Clock      SS (ps)  TT (ps)  FF (ps)
========== ======== ======== ========
core_clk   371.6    272.7    226.0
out_clk    131.9    95.1     78.0
========== ======== ======== ========

An input of the packet port, for example, may therefore arrive at the pin
up to 520 ps after the clock edge at the port registers, or about
520 + 371.6 = 892 ps after the edge at the ``core_clk`` pin at SS, and
the block uses the other 423 ps of the cycle. Port
registers spread around the mean (37.6 ps at most in R20 against the
specification's 47 ps), which the models carry port by port, so the chip
should time the ports against the models and use the budgets to plan.
``ifft_tready`` drives the output register's load enable inside the
block, so the IFFT must drive it from a flop.

Seen from the clock pin, the port registers sit behind the clock tree, so
the inputs' hold requirement is large and their setup requirement small.
On run R20's layout the models give these requirements, setup before and
hold after the edge at the pin, the worst of each group, without
uncertainty (ps):

============ =========== ========== =========== ==========
Inputs       SS setup    SS hold    FF setup    FF hold
============ =========== ========== =========== ==========
``pkt_``     -39.5       281.2      -65.4       188.0
``sch_``     36.4        266.2      -13.4       175.3
``ifft_``    440.5       -6.5       202.2       12.2
``scan_in``  -76.1       263.4      -63.3       179.4
============ =========== ========== =========== ==========

The chip's clock tree must therefore be balanced to the block's insertion
delay above, or the inputs held that long after the edge at the pin.

Keep-out
--------

The keep-out spans x 176.364 to 235.872 um and y 105.03 to 158.22 um,
from the north-east corner of the die. The block places no cell there
and routes nothing below M5, and the abstract leaves every layer up to M4
open over it, the implant and well layers included, so that the chip can
place its monitor there and reach it on M1 to M4 across the north and
east edges. M5 to M9 stay obstructed, because the block's power straps on
M5 to M9 and its signal routing on M5 to M7 cross the keep-out. The chip may
not route over any other part of the block on M1 to M7.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are 22 straps each on M9, 1.6 um wide at a pitch of
10.8 um, from y 1.071 to 157.149 um (``VDD`` from x 4.28 um, ``VSS`` from
x 2.28 um). The chip's grid must connect to every strap. M8 carries the
block's own straps under them.

====================== ================= =======================================
Figure                 Value             Source
====================== ================= =======================================
power, TT, workload    36.2 mW           R20 sign-off, of which SRAMs 26.0 mW
static IR drop, VDD    0.47% (3.29 mV)   R20 sign-off, ideal supply at the straps
static IR drop, VSS    0.51% (3.56 mV)   R20 sign-off, ideal supply at the straps
====================== ================= =======================================

These drops are the block's own, from an ideal supply on every M9 strap.
The chip's drop down to the straps adds to them, and the specification's
2% per rail is shared between the two levels.

Checks of the views
-------------------

``make check-abstract`` reads the LEF beside the final database and
compares the outline, every pin's shapes, layer and edge, the keep-out
(no cell or wire below M5 inside it in the layout, no obstruction below
M5 over it in the LEF) and the obstructions of M1 to M7.

``make check-models`` times each model in a wrapper and the final layout
with the same zero port delays, 5 fF loads and uncertainty, one corner
and mode a session, and compares the worst setup and hold slack of each
port group. Inputs are compared for setup and hold at both corners,
outputs for setup at SS and for hold at FF. A difference over 2 ps fails.
The 5 fF load falls between two points of the clock-to-output tables, so
the check also covers their interpolation, but only at that load.

Both checks pass on the layouts of runs R13, R16b, R17, R18, R19 and
R20. On R17's, R18's and R19's the models are within 0.01 ps of the full
timing at the inputs and 0.15 ps at the outputs, on R20's within 0.05
ps. On R13's, ``write_timing_model``'s own model, without
the derates, was 17 to 55 ps optimistic at SS.
