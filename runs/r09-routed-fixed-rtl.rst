R09: the fixed RTL routed and signed off without the ECO stage
===============================================================

R09 is the first routed layout of the RTL with all post-freeze changes
(commit 7574f1d: generator_on reset, state registers in binary code, the
selectors' constant bits). Synthesis and placement ran from a clean clone
of 7574f1d at seven threads (``make place``); the clone was then brought
forward without touching those stages' inputs, and the clock tree, global
and detailed route ran at eight threads with the flow of commit 79f07a9.
The ECO stage (commit cda9720) was stopped in its detailed route (below).
The final stage (commit c1ddd63, which renames nets that share an
instance's name) read the detailed route directly
(``ULTX_FINAL_SOURCE=5_2_route``), and the GDS and the whole sign-off run
(configuration of commit a014f38) were made on that. Build folders
``r09/main/build/ultx`` (stages) and ``r09b`` (final, GDS, sign-off).

.. image:: r09-route.png
   :width: 600

*Final layout, run R09 (macros grey, keep-out pink, one colour a unit).*

Layout
------

============================ ==============================================
Stage                        Result
============================ ==============================================
placement (3_3)              WNS -7.3 ps, TNS -40.7 ps, 22,879 um2 (63%)
clock tree (4)               WNS -13.2 ps, TNS -15.1 ps, hold +9.8 ps, 7,200 hold buffers
clock splits                 58, 35, 22, 10, 9, 7, 6, 6 nets over 38 ps or too wide; 137 buffers
port skew step               worst 86.9, 48.1, 23.7 ps from the mean; 16 leaves moved up
trunk nets with the rule     320
global route (5_1)           no overflow; before repair WNS -288.8 ps, hold -55.0 ps
global route, repaired       1,098 slew nets buffered; WNS -17.3 ps, TNS -31.4 ps, hold -3.9 ps
detailed route (5_2)         no marker, 52 minutes on eight threads; 611,335 um, 1,089,785 vias
============================ ==============================================

The detailed router's markers went 43,227, 11,683, 11,270, 1,505, 696,
356, 283, 236, 181, 115, 75, 23, 22, 22, 1, 1, 0. The report at the
fourth pass placed them in the encoder's selectors (about 20 x 20 um
around x = 140, y = 135 um), 60% on M2, none on clock nets. They fell
slowly there, as in R06, but reached none.

ECO stage
---------

On the route's own extraction the ECO stage read setup -4.8 ps, hold
-25.5 ps and 2,995 slew misses. Slew repair buffered 495 nets (682
buffers, 133 cells resized), setup repair ended at +0.044 ps and hold
repair at +5.0 ps (277 buffers), and 1,941 nets lost their wires. The
router then took the whole die again from its first pass and fell only
slowly: 35,712, 12,260, 9,528, 7,581, 7,035, 6,279, 5,921, 5,416, 5,348
markers after nine passes. It was stopped there, so the stage has no
result. Why an incremental route of 1,941 nets starts from 35,712 markers
is not known yet.

Sign-off
--------

``signoff run signoff/ultx.toml`` on the final layout, in both modes at
every corner: 23 checks passed, among them rtl, equiv, drc, lvs, routing,
parasitics, bench, coverage, mutants, crossings, ir and power. The rest:

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.020894 ns, u_encoder/u_interleaver/index[20]
                   to u_encoder/selected_bits[2]; 8 of 22430 endpoints miss
                   (hold passes at every corner: +5.1 ps at FF)
   OPEN  electrical slew/func/SS: 2997 pins over; worst 0.2545 ns at
                   u_store/g_stream[1].u_window/window[26]/D; TT 227, FF 146
   FAIL  clocks    port_skew/func/SS/core_clk: 0.12852 ns (at most 0.04715),
                   u_fifo/u_read_pointer_sync/stage1[1]/CLK at 0.4808, mean
                   0.3523; 2 of 263 port registers over (clock slew passes)
   ERROR record    runs/signoff.csv has no row for ultx

gatesim, hold, output setup and clock slew failed only on their pending
rows from R05, which are gone. A second whole run on the same layout with
the pending list of commit a014f38 and ``--record`` ended
``SIGNOFF OPEN ultx (not signed off): 24 passed; open: slack, clocks,
electrical``: every miss is on the pending list, gatesim passes all 24
items, and the run wrote ``runs/signoff.csv``. A first sign-off run on this layout had
found the netlist unreadable: the clock stage's split nets carried their
buffers' names, so the Verilog had a signal and a cell of one name, and
rtl, equiv, structure, crossings, power, ir and gatesim stopped while 132
nets lost their parasitics. The final stage now renames such nets, and
the clock stage names them apart.

The port skew step counted the registers on paths from the stream and
status ports; sign-off's two misses are the core side of the FIFO read
pointer synchronizer, on the free clock, which the builder delays with a
string of fifteen buffers to balance it against the gated trees. The step
now takes every input but the clocks; which port path sign-off finds to
that synchronizer is not known yet.

SLVT swap
---------

A metal-free setup ECO (``flow/vt_swap.tcl``, raw target ``flow-vt``)
then moved cells on the failing setup paths to their SLVT flavour, which
has the same footprint and pins, on R09's detailed route and its own
extraction. The flow's session, which times both corners at once, read
setup -4.8 ps there against sign-off's -20.9 ps, and hold -25.5 ps against
sign-off's +5.1 ps, so the swap keeps a setup margin and judges hold
against its own start.

=================================== =========== =============== ================
Try                                 Cells moved Setup at SS     Hold at FF
=================================== =========== =============== ================
20 ps margin, registers included    590         -2.1 ps, 1 path  -0.012 ps, 1 path
30 ps margin, combinational only    828         +3.9 ps          +2.3 ps
=================================== =========== =============== ================

The first try's setup miss was an input path (pkt_data[30] to the
parser's port register), and its hold miss a scan path launched by a
register made faster. The second try's layout (final stage from
``5_4_vt``, build folder ``r09d``) passed setup and hold in both modes at
every corner; its sign-off run failed slack only on the pending row of
setup, which is gone, and record. A second run on it with the pending
list of commit e795530 and ``--record`` ended:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 297 s
   OPEN  clocks       13 of 16 items passed, 525 s
   SIGNOFF OPEN ultx (not signed off): 25 passed; open: clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Scan shift (10,582 flops, no memory word
changed), four-state (both netlists) and the utilization, chain and SLVT
checks pass on this layout too. SLVT is 0.91% of the logic cells. The swap is
not yet in the stage chain: ``make signoff`` still ends at the ECO
stage's database.

The project's own checks on this layout:

=============================== ============================================
Check                           Result
=============================== ============================================
clock slew, all tree pins       fail: 17 pins over 45 ps at SS, worst 153.4 ps (inputs of the schedule buffer's trunk buffers); 10 at FF
clock layers                    fail: 152 of 320 trunk nets with M2 to M4 pieces beyond 0.5 um of their pins
SLVT share                      pass: 0.07% of 99,008 logic cells
utilization                     pass: 47.7% at the floorplan over 19,178 um2 free
chains                          pass: 20 of 529 to 530 flops (0.19%)
scan shift simulation           pass: 10,582 flops shifted, 2,641 took a new value in capture, no memory word changed
four-state simulation           pass on the synthesized and the final netlist
late HARQ-ACK figure            pass: 7 core cycles (limit 8)
=============================== ============================================

The worst clock pins sit on a trunk whose loads span about 22 x 45 um
and which the clock stage's M5 estimate passed; routed, it reads 150 ps.
Global route already read 200 ps there. Whether such trunks run partly
on M2 to M4, as the clock layers check finds for half of them, is the
next thing to read.
