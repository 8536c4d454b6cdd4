ULTX implementation
===================

ULTX is placed as one flat block on ASAP7. Synthesis runs in ORFS, and
every later stage is one of our own Tcl scripts in ``flow/``, each reading
the previous stage's database and writing its own. This page explains the
floorplan, the pins, the power grid, the clocks and constraints, and how
the main sizes and margins were derived. ``make floorplan``, ``make place``
and ``make ci-flow`` build it (see `Flow stages`_).

Outline
-------

The outline is a 1.5:1 rectangle sized so that the synthesized cells take
48% of the free area. The free area is the core less the nine macros,
their 2 um halos and the north-east keep-out, which is a quarter of the
width by a third of the height, so a twelfth of the core:

.. math::

   A_\mathrm{core} = \frac{12}{11}\left(\frac{A_\mathrm{cells}}{0.48}
   + A_\mathrm{macros} + A_\mathrm{halos}\right)

The macros are fixed by the memory map and the halos follow from them:

========================= ====== ============= ===========
Macro                     Count  Size (um)     Area (um2)
========================= ====== ============= ===========
fakeram_256x128           6      16.72 x 84.0  8,426.9
fakeram_256x64            2      16.72 x 42.0  1,404.5
fakeram7_64x256           1      33.25 x 46.8  1,556.1
macros                    9                    11,387.5
2 um halos                                     3,351.2
========================= ====== ============= ===========

With the current netlist (8,588 um2 of cells) this gives a core of
35,600 um2. The height is rounded to two rows (0.54 um) and the width to
two sites (0.108 um), which gives 231.12 x 153.90 um and 48.1% at the
floorplan. The die adds a 1.08 um margin on every side. The script reads
the cell area from the netlist on every run, until the outline is frozen
with the RTL; ``ULTX_CORE_SIZE="width height"`` then fixes it.

The keep-out reaches the die's north and east edges and is snapped
outwards to whole sites and rows. It has a hard placement blockage and
routing obstructions on M1 to M4, so only M5 and above cross it. Rows stop
at its west edge and one row short of its south edge, because a rail on
that row would run along the blocked M1 and M2.

Macro placement
---------------

``flow/macros.tcl`` finds the nine macros by instance name, places them
from the data flow and checks that they are inside the core, clear of the
keep-out and of each other's halos. A fakeram has all its pins on one
edge on M4, the west edge in R0 and the east edge in MY. We keep every
macro upright, so the pins stay on the M4 tracks, and face each one to
its logic. Macros of one unit stand in facing pairs around a channel that
holds both wrappers and their hold buffers.

======= ============================ ====== =========================================
Macro   Instance                     Orient Place
======= ============================ ====== =========================================
SCH0    ``u_sch/u_sch0/u_macro``     MY     south band, east of the west column
SCH1    ``u_sch/u_sch1/u_macro``     R0     facing SCH0 across a 16 um channel
L0A     ``u_grid/u_l0a/u_macro``     MY     south band, east of the multiplexer
L0B     ``u_grid/u_l0b/u_macro``     R0     facing L0A across a 24 um channel
L1A     ``u_grid/u_l1a/u_macro``     MY     back to back with L0B (4 um)
L1B     ``u_grid/u_l1b/u_macro``     R0     facing L1A across a 24 um channel
ACK     ``u_store/u_ack/u_macro``    MY     north-west corner
CSI     ``u_store/u_csi/u_macro``    R0     facing ACK across a 16 um channel
REL     ``u_encoder/u_rel/u_macro``  MY     back to back with CSI, facing the encoder
======= ============================ ====== =========================================

The south band follows the symbol's path from west to east: the stream
enters the west column and the stream buffer, the multiplexer reads it
with the coded UCI, the grid banks take the scrambled words, and the
readout drains them to the east edge. The 256x128 macros stand on the
south edge because two of them do not fit above each other. The
reliability memory faces the encoder, which takes the middle of the north
half.

A wrapper holds about 270 flops for a 256x128 macro, and the macro needs
50 ps of hold on each of its 137 inputs, about five buffers an input at
the fast corner. That is about 180 um2, or 360 um2 at half density, which
is 4.3 um along the 84 um macro edge. A 16 um channel leaves 12 um between
the halos for two wrappers and the unit's own logic. The grid channels
are 24 um wide, because the grid controller, its packer and the late
HARQ-ACK merge sit there as well.

place_macro snaps each macro's pins onto the M4 tracks, upwards, so a
macro on the north edge is stepped down one track at a time until it
fits. Rows are then cut around the macro halos and ``tapcell`` places a
tap every 25 um and an endcap at every row end.

Unit regions
------------

Each unit has a region, recorded in the database for the floorplan check
but not handed to the placer. In this OpenROAD the global placer counted
the same 3,746 um2 of fixed cells against every region, whatever its
size, and a trial with two small regions ran for 18 minutes at negative
target densities and then failed legalization. Without regions the units
settle where their connections and the macro pins pull them, so the
region map is drawn from the data flow and confirmed on the placement.

The floorplan check measures membership. At least 80% of a unit's cell
area must lie inside its own region. A unit is a top-level instance or a
path below one (``u_grid/u_late``), and a cell belongs to the longest
path that names it. The check also holds each region to 35 to 65% of
planned density, from the synthesized cells, and to at most 70% once
placed, which guards routing. An earlier form of the check held the
placed density between 30 and 70% over every cell in the region, and so
passed the parser's region with none of the parser's cells inside it.

========= ==================== ===============================================================
Region    Units                Boxes
========= ==================== ===============================================================
parser    ``u_parser``         band above the multiplexer, L0A and the L0A-L0B channel
store     ``u_store``          ACK-CSI channel, the band west of the parser, and the north
                               halves of the west column and the SCH0-SCH1 channel
sch       ``u_sch``            south halves of the west column and the SCH0-SCH1 channel
mux       ``u_mux``            south band between SCH1 and L0A
grid      ``u_grid u_readout`` the L0A-L0B and L1A-L1B channels
late      ``u_grid/u_late``    the band under the north macros and both grid channels
readout   ``u_fifo u_mapper``  east column below the keep-out, and the strip over L1B
encoder   ``u_encoder``        north half from REL to the keep-out, the band east of the
                               parser, and the strip over L1A under the keep-out
========= ==================== ===============================================================

The band is the 21 um between the south macros' halos and REL's. The
west column and the SCH0-SCH1 channel are split at half the column's
height. Both of the stream buffer's boxes and the readout's column are
held at their minimum widths (12 um for the rows' taps, and the channel
between two macros), so only the upper density bounds apply to them. The
late HARQ-ACK merge shares its boxes with other regions and is judged on
membership alone.

The first floorplan put the parser in the west column beside its packet
port, but the parser is the block's hub. It drives 105 nets into the
encoder, 116 into the multiplexer, 56 into the grid and 36 into the
readout, against 34 from the ``pkt_`` pins and 19 to the ``stat_`` pins
on the north edge. Placement puts it in the band between the encoder and
the multiplexer (x 81 to 124 um, y 90 to 107 um, tenth to ninetieth
percentile), which also keeps the late HARQ-ACK command short on its way
to the grid. The freed column then holds the stream buffer's port logic
and wrappers in its south half, next to the ``sch_`` pins, and the
store's stream windows in its north half. The windows run from the ACK
and CSI memories to the multiplexer's data window, and SCH0 and SCH1 lie
between, so the windows pass around them through the west column and the
north half of the SCH0-SCH1 channel. The late HARQ-ACK merge reads the
ACK memory's scrambling bits, takes the parser's command and writes all
four grid banks, so it lies along the band from x 33 to 183 um rather
than in the grid channels. The FIFO's entries and synchronizers reach
over L1B next to the keep-out, a strip that no region held.

Share of each unit's cell area inside its region on the placement of
commit c8657ed (``3_2_chains.odb``, the database that CI checks). The
second column comes from this plan's boxes written into a copy of that
database. On the clock tree's database (``4_cts.odb``), after the hold
buffers, the stream buffer's share under this plan falls to 81%.

========= ============= ============= =============
Region    First plan    This plan     Second pass
========= ============= ============= =============
parser    0%            93%           87%
store     55%           88%           86%
sch       47%           85%           85%
mux       82%           82%           83%
grid      75%           89%           86%
late                    88%           85%
readout   79%           100%          100%
encoder   87%           91%           83%
========= ============= ============= =============

The macros stage (``flow/macros.tcl``) records this plan. The third
column is CI's placement of commit ccf2b53, the first with the selector
window's second pass of global placement (below), which moves the units
a little; every region still holds 80% or more of its unit.

Pins
----

``flow/pins.tcl`` places the pins by edge on M4 (east and west) and M5
(north), 4 um clear of the corners, the macros and the keep-out.

============================================ ===== ==========================================
Pins                                         Edge  Span
============================================ ===== ==========================================
``pkt_*``, ``sch_*``, ``core_rst_n``         west  south edge up to the ACK macro
``ifft_*``, ``out_clk``, ``out_rst_n``       east  south edge up to the keep-out
``core_clk``, ``stat_*``, ``scan_*``         north REL's east edge up to the keep-out
============================================ ===== ==========================================

Each reset pin sits with the stream of its own domain.

Power grid
----------

The grid runs from the M1 and M2 rails to M9, and the block's VDD and VSS
pins are the M9 straps. Signals keep to M1 to M7.

===== ===================== ========== ======== ===========================
Layer Use                   Width (um) Pitch    Connects down with
===== ===================== ========== ======== ===========================
M1    rails                 0.018      0.54     
M2    rails                 0.018      0.54     M1
M5    straps                0.12       5.4      M2, and the SRAMs' M4 bars
M6    straps                0.288      5.4      M5
M7    straps                0.544      10.8     M6, cut pitch 0.078
M8    straps                1.6        10.8     M7
M9    straps and pins       1.6        10.8     M8, cut pitch 0.114
===== ===================== ========== ======== ===========================

pdngen packs V6 and V8 cuts closer than the ASAP7 deck allows, so those
two connections get the cut pitches above. The fakeram supply pins are
M4 bars across the whole macro, and the M5 straps over each macro drop
onto them. M5 and M6 keep the platform's stock pitch, since M5 to M7 also
carry the clock trunks. M8 and M9 carry power only, so they are wide.

The platform gives M8 and M9 no resistance, and the grid check stops on
that, so the stage sets the extraction rules' 8.4 and 8.9 mohm per square.
The stage fails if any supply pin is off its net or any shape is
unconnected. The static IR drop is judged at sign-off against the chip's
bumps.

Scan flops
----------

After the grid, ``flow/scan_swap.tcl`` replaces every DFFHQN by the SDFH
of the same size and Vt. Both have an inverting QN, so the logic keeps
its polarity. Synthesis never uses DFFHQx4, which has no scan
twin, but a Q flop would get SDFHx4 with an inverter behind it. SE joins
``scan_en`` at once, and SI closes on the flop's own QN until the chains
are stitched by location after global placement. The nine DFFASRHQN flops
(six reset synchronizer stages and the three port handshake flops) stay
as they are.

Clocks and constraints
----------------------

``flow/ultx.sdc`` serves both modes. Sign-off sets ``SIGNOFF_MODE`` and
``SIGNOFF_ROLE``. A flow session reads it in func mode with the slow and
fast derates together, and leaves ``scan_en`` and ``scan_mode`` free, so
that the scan enable tree and the shift paths are buffered and repaired
along with the functional paths. The test inputs change only at the shift
clock, so there they get ten core cycles (about the 10 ns of shift), and
a bound of the same length into the output domain.

========== ========== ========== =========================================
Mode       core_clk   out_clk    Case analysis
========== ========== ========== =========================================
func       943 ps     2,034 ps   ``scan_en`` 0, ``scan_mode`` 0
shift      10,000 ps  10,000 ps  ``scan_en`` 1, ``scan_mode`` 1
========== ========== ========== =========================================

Setup uncertainty is 28 ps and hold 8 ps on both clocks. Data transitions
are held to 75 ps and clock transitions to 45 ps. Inputs are driven by
BUFx4 and outputs load 5 fF.

============================== ========== ========== =========== ============
Derate                         Early      Late       Corner      Objects
============================== ========== ========== =========== ============
OCV                            0.95       1.05       every       cells, nets
grade, setup                              1.10       slow        cells
grade, hold                               1.10       fast        clock cells
typical-only SRAM views        0.90       1.10       every       fakeram
SRAM with the grade                       1.15       slow        fakeram
============================== ========== ========== =========== ============

A flow session applies the slow and fast rows together, which is exact
for setup at the slow corner and for hold at the fast corner. A
register-to-register path at the slow corner then has 915 ps, less the
capture flop's setup and the clock skew, at a 10% late cell derate. That
leaves about 750 ps of logic at the library's own delays.

Port budgets count from the mean clock arrival at the port registers
(``at_mean_arrival``), so before the tree they are plain clock-relative
delays and after it they follow the tree.

============================== ============ ============ ================
Ports                          func max     shift max    Clock
============================== ============ ============ ================
``pkt_*``                      520 ps       3,000 ps     core_clk
``sch_*``                      377 ps       3,000 ps     core_clk
``ifft_*``                     915 ps       3,000 ps     out_clk
``stat_*``                     470 ps       3,000 ps     core_clk
``scan_*``                     470 ps       3,000 ps     core_clk
============================== ============ ============ ================

Every minimum is 0. The reset pins are asynchronous, so they have a zero
delay and a bound instead of a budget.

=========================================== ========== ========================
Crossing                                    Bound      Hold
=========================================== ========== ========================
``core_rst_n``, ``out_rst_n`` to all        943 ps     false path
core_clk to the FIFO write-pointer sync     943 ps     false path
out_clk to the FIFO read-pointer sync       943 ps     false path
out_clk to the parser's layer-abort sync    943 ps     false path
FIFO entries to out_clk                     943 ps     false path
=========================================== ========== ========================

Every bound is a ``set_max_delay -ignore_clock_latency``, and there is no
clock group and no full false path. A gray pointer's bits must land
within one writing cycle of each other, and 943 ps is also the limit's
longest bound. Each stage that reads the constraints stops when a
constraint names nothing, when ``check_setup`` finds an open endpoint or
a missing input delay, or when any path between the two clocks ends
without one of these bounds. A new synchronizer therefore stops the flow
until it is named here.

Scan chains
-----------

``flow/scan_chains.tcl`` stitches the chains after global placement, when
every flop has a place. The 20 chains are cut from one order of all scan
flops, with lengths that differ by one flop at most. The core_clk flops
are sorted from west to east into 20 columns of equal count, and each
chain runs down its column's west half and up its east half, so that it
starts and ends near the scan pins on the north edge. Each scan output is
a functional path in func mode with the 470 ps output budget, so a chain
that ended at the south edge would need a 150 um wire inside that budget.

The 130 out_clk flops (the FIFO's read side and the mapper) sit in the
east column. They go into the last chain at its south turn, entered
through a lockup latch (DLLx1, open while its clock is low) on core_clk
and left through another on out_clk. Every chain then starts and ends on
core_clk, like the scan ports' budgets. A synchronizer's second stage
follows its first in the chain, so a first stage drives nothing but its
partner, and a cut never falls between the two. The nine DFFASRHQN
flops (six reset synchronizer stages and the three port handshake
flops) stay out of the chains, and the stage lists them in
``reports/3_2_chains.txt``. Each scan output loses the tie cell and buffer
that held it low in the RTL.

Clock tree
----------

The clock stage runs in four steps, each an openroad session of its
own. ``flow/clock_tree.tcl`` builds the trees and sets their arrivals
(``4_1_tree.odb``); ``flow/clock_skew.tcl`` orders the scan chains by
clock leaf and runs the port skew step on the finished tree
(``4_2_skew.odb``); ``flow/clock_resplit.tcl`` splits the clock nets
that step made slow (``4_3_split.odb``); and ``flow/clock_repair.tcl``
reads the constraints on the split tree and repairs setup and hold
(``4_cts.odb``).

The builder makes one tree for each clock from its port, through the
clock gates, in LVT buffers (BUFx4 to BUFx12f). It sizes for M5, whose
resistance is 19 ohm/um against the platform's 51 ohm/um for clock
wires, and every estimate after it uses M5 as well. Leaf clusters are
kept to 20 um across, because a leaf net runs on M2 to M4. The SRAM
clock pins are taken off the tree first, because the builder puts them
on the register tree and clocks them far too early, and each gets a
BUFx12f of its own after the tree (review R9). The clock gates are sized
from ICGx1 to ICGx3.

Target arrivals
~~~~~~~~~~~~~~~

Every register of a clock, free or gated, should see its edge at one
arrival, the mean of the gated registers, because the gated units hold
nearly all of them (10,400 of 10,500 core_clk flops). The SRAMs come
earlier, as below. Sign-off holds each port register to within 5% of
the period (47 ps) of its clock's mean, which sets the spread that the
free registers and the port registers can use.

=========================== ============================== ======================
Sink group                  Target                         Run t4, slow (fast)
=========================== ============================== ======================
core_clk gated registers    their own mean                 group means 346 to 410
                                                           ps (211 to 249)
core_clk free registers     gated mean, within half a      365 ps (223), 6.5 ps
                            chain buffer (9 ps)            under the gated mean
SRAM clock pins             60 ps ahead of their wrapper's 339 ps (207), 30 to 50
                            registers at the fast corner   ps ahead at slow
out_clk registers           one mean, free and gated       150 to 160 ps (88 to 96)
=========================== ============================== ======================

The SRAM lead comes from the macro's hold. Each input needs 50 ps of hold
against the SRAM's clock, plus 8 ps of uncertainty and the derates on
the unshared part of the two clock paths (about 6 ps on 40 ps at the fast
corner), while a wrapper register's clock-to-Q gives about 25 ps. A lead
of about 60 ps at the fast corner leaves the inputs without hold buffers.
The write side pays the same lead at the slow corner, about 100 ps,
and the read side gains it. With the leads R15 reached, the worst setup
slack at an SRAM input was still 436 ps (the reliability memory's chip
enable, at the slow corner on placement estimates after global route). The SRAM lead cannot exceed the gated tree below
the bank's clock gate, because the macro stays behind its gate, so each
SRAM buffer is tapped on the ancestor net of its wrapper's registers
whose arrival comes nearest the target, at most on the gate's output.
All nine end there, 12 to 34 ps short of the target at the fast corner.

The builder balances the free registers against the gated trees with a
chain of delay buffers (15 on core_clk), which came out 53 ps late
once the slew splits below had run. ``flow/clock_latency.tcl`` measures
the free and gated means and takes whole chain buffers out of the free
branch, or puts copies in, until the free mean is within half a buffer
(about 9 ps) of the gated one. In run t4 it took three out.

Slew splits
~~~~~~~~~~~

The builder leaves some nets too slow for 45 ps at the slow corner. In
up to eight rounds, every clock net over 38 ps on the estimates, every
leaf whose loads span more than 24 um and every net whose loads span more
than 50 um is split: its loads are halved at the median of the longer
side of their box. Where a clock buffer drives the net, the buffer moves
to the first half's centre and a copy of it, fed from the same net,
drives the second half, so that no level is added. Behind a clock gate or
the port, a new buffer next to the driver takes the loads, and a later
round splits its net. A lone load far from its driver gets a buffer
halfway only when its net is slow, not when it is only wide: in R13 a
net of two loads 60 um apart got a new halfway buffer in every round,
each legalized beside the last, and the encoder's data window registers
ended behind 16 of them, about 140 ps. A lone far load at the end of a
chain of single-load buffers has the chain spread evenly along the way.
The split (``flow/clock_split.tcl``) runs once after the builder and
once more after the port skew step below, whose moves load ancestor nets.

Port registers
~~~~~~~~~~~~~~

``flow/port_skew.tcl`` moves each leaf buffer that clocks a port register
more than 25 ps late to the highest ancestor net whose measured delay
leaves it at most 20 ps early, removes buffers left without a load, and
repeats until none is late. Its port registers are those on paths from
every input but the clocks, ``scan_en`` and ``scan_mode``: the flow
leaves the two scan controls free, so that shift paths get hold repair,
and ``scan_en`` would make every flop a port register (run R11), where
sign-off's func mode holds it at 0. The first flops of the scan chains
stay port registers, fed from ``scan_in``. Every clock edit is made
through odb: the resizer's ``insert_buffer`` after odb's own edits
stopped on its parasitics (EST-0104).

The step has an early side as well. A port register clocked more than
25 ps before its clock's mean gets a later clock: the early registers of
each leaf net are moved behind one new BUFx4 at their centroid, about
24 ps at the slow corner, and again in the next round while they stay
early, up to four rounds. Without it, a placement that moves the parser
a little leaves its port registers early and nothing treats them: trial
t21's tree had 18 of them, the worst 78.5 ps before the mean, and
sign-off read 59.4 ps of port register skew at SS. With it (trial t22)
none was left after three rounds, at no cost in setup, hold or wire at
global route.

The step runs twice. The tree stage runs it after the builder's slew
splits, and the splits that follow it can lengthen a port register's
branch again: in R16 one copy (``clock_split_1_131``), added after the
step and placed at x 173 um, east of both its driver (x 166 um) and its
load (x 133 um), sat on the branch above the parser's free port
registers, which read 42.9 ps late on the finished tree (sign-off: 53.9
ps at SS). So the clock skew stage runs the step again on the finished
tree, before any repair. It must run in a session of its own: the
tree stage cannot read the constraints a fourth time, because after the
tree the port delays name a reference pin, the new reading makes their
clock anew, and such a delay can be neither replaced nor unset (run t5),
while without a new reading the timer, after the splits'
``sta::network_changed``, finds no path at all (run t6). On R16's tree
the second step moved three leaf buffers up and removed one buffer; the
worst late port register went from 42.9 to 24.1 ps and the parser's
from 42.9 to 21.0 ps on the placement estimate (run t7).

The second step's moves can make a trunk slow in turn. In R24 and R25 it
moved four leaf buffers that clock the parser's port registers (x 79 to
109 um) and two more up onto ``clock_split_1_149_net``, whose driver
stands at x 167 um: seven loads over 185 um, 101.7 ps on the estimate,
and after routing 80.2 ps at SS, 71.3 ps at TT and 69.3 ps at FF at its
loads, against the 45 ps limit on clock nets. The clock split stage
(``flow/clock_resplit.tcl``) follows the step for that reason. In up to
six rounds, every clock net over 38 ps on the estimate that a buffer
drives is cut at the widest gap between its loads along the longer side
of their box; the group nearer the driver stays on it, and a copy of
the buffer, fed from the buffer's own input net, drives the other group,
so that no level is added. The copy stands at that group's centre where
the parent net's driver is nearer to the group than the buffer is, and
beside the buffer otherwise, so that the parent net gets no long branch.
A slow net with one load gets a larger buffer (BUFx16f or BUFx24)
instead, where that lowers its slew. The tree stage's median splits are
not used here: tried on R26's tree, they moved the slow net's driver,
left its parent net with three loads far apart, and then added two
levels above the parser's port registers, which read up to 67.4 ps late.
The stage reads the constraints as the tree stage does, with no
reference pin, reports the port registers' offsets without moving
anything, and gives new trunks the double-spacing rule; the clock repair
stage then reads the constraints afresh, so that its port budgets and
hold repair see the split tree. On R26's tree it made five copies and
one BUFx24 in four rounds: ``clock_split_1_149_net`` went from 101.7 ps
to under 38 ps, one copy's net with a lone load 93 um away stayed at
51.6 ps on the estimate, and no port register was more than 25 ps late
(worst 23.3 ps; 28.9 ps before the split). Run R27, which carries R26's
tree through the trunk rounds and sign-off, reads at most 37.0 ps at
SS, 33.9 ps at TT and 33.5 ps at FF on every tree pin of the finished
layout (own clock slew check), and the clock slew stage after the trunk
rounds finds no clock net over 40 ps.

Every clock net that drives no register or SRAM pin is a trunk. The trunks
get a non-default rule with double spacing on M5 to M7, and global routing
keeps clock nets on M5 to M7.

Scan order and repair
~~~~~~~~~~~~~~~~~~~~~

The chains are stitched before the tree exists, so neighbours in a chain
often hang on different leaves. A shift hop from QN to SI has no logic,
and where the two clocks part high in the tree, the OCV and grade derates
on the unshared branches exceed it. ``flow/scan_reorder.tcl`` keeps
each chain's flops, its ends, its lockup latches and their neighbours,
and regroups the flops between them by leaf net, each group in the order
of its first flop along the old chain. A synchronizer's two stages move
as one unit. In run t3 this cut the leaf changes along the chains from
5,351 to 1,301.

The SDC is then read again with ``clock_tree_built`` set, so that the
port budgets follow the tree, and setup and hold are repaired with the
slow and fast derates together. Setup repair may use SLVT by slack, and
hold repair uses a 10 ps margin. ``flow/clock_report.tcl`` writes the
arrival of each sink group and the hold buffers by class
(``reports/4_cts_clock_groups.txt`` and ``4_cts_hold_buffers.txt``).

=================== ============== ============ ==============
Hold buffers        R13            t3           t4
=================== ============== ============ ==============
Scan inputs         3,413          795          775
SRAM inputs         1,236          18           19
Data                2,824          1,493        1,386
All                 7,473          2,306        2,180
=================== ============== ============ ==============

Runs t3 and t4 are trials from the placement of the commit that brought
these steps in: t3 without the halfway-buffer rule, t4 with it.

Routing and final views
-----------------------

Global routing uses M2 to M7 for signals, with the platform's 25%
capacity adjustment on M2 to M4 only. With it on M5 to M7 as well, the
trunks under their double-spacing rule took detours (a 51 um net of run
R09 in 205 um of wire, 154 ps of slew at sign-off) while M5 to M7 were
under a fifth used; without it there, the own clock slew check passed at
sign-off for the first time (run R13, worst 37.6 ps). The 15 gcell rows
under the M6 strap pairs lose M6 altogether. The global router still saw
one or two free M6 tracks there, but none is usable once spacing counts,
and in R13 the detailed router ran the trunk pieces guided there on M4
below the straps, up to 14.8 um of them.

Slew and load are repaired on the global route's parasitics, then setup
and hold, each followed by legal placement and incremental routing. Nets
that cross the keep-out get buffers inside it, more than the legalizer's
default 27 um from a free site, so its window is opened to the whole
block. Slew is first repaired to 25% under the limit (56 ps) on
placement estimates, then at the limit on the routed ones, and once more
at the limit after timing repair, because setup repair can leave new
slews behind. Of R13's 705 pins over 75 ps at sign-off, 600 had read 60
to 75 ps on this stage's routed estimates, and extraction read 560 of
them 1.0 to 1.2 times slower. The margin is taken on placement estimates
because on routed ones every repeater routes its nets again: a trial
with 20% there ran over half an hour without ending. Load stays at the
limit: with 20% on both (run R07) the resizer
buffered one net in twenty and setup fell to -536 ps. Hold is repaired
to 15 ps here, because R13's two worst hold paths read +10 ps at this
stage and -1.5 ps at sign-off's fast corner. ASAP7's
technology LEF has no antenna rules, so the antenna check runs but has
nothing to repair. Detailed routing runs with a fixed seed and thread
count, so that its wires repeat, and writes its marker report every four
passes. It stops after 40 passes: R13 reached no marker after 23, while
R15 spent its passes 22 to 35 on 12 to 44 markers, all in the encoder's
selectors (x 120 to 160 um, y 120 to 157 um), at about four minutes a
pass. That window, where the four selectors overlap, carries the block's
most routed wire on every layer at an ordinary cell density, three
quarters of it the selectors' own nets; spreading them at
global placement under a partial blockage, taken away before
legalization, cut the router's markers after each of passes 3 to 11 to
a quarter to a tenth of R17's in trial t20, and global placement now
does so (below). Markers left then are taken in at most two rounds: the signal nets
that the report names lose their wires, keep their global-route guides,
and are routed again among the finished wires in up to 20 passes. What
is left after that goes to the fix stage (``flow/route_fix.tcl``). In
R16 the same three shorts came back at the same places through both
rounds, two between selector nets on M2 and one against a VDD via on M3,
so the pins' access was their cause, not the wires. The fix stage takes
the route's last report, picks for each marker the cell whose pin lies
nearest it, moves that cell along its row to the nearest free place 3 to
12 sites away, leaves every other cell where it is, and routes the moved
cells' nets again. With no marker left it only copies the database. A
cell with no room within 12 sites gives way to the next nearest cell on
the marker's nets, and the rows above and below are tried after its own:
in R17 the first form stopped on a selector cell with no room, and the
second moved four cells, each 3 sites along its own row, after passing
over five that had none. Only cells whose nets have at most 32 pins are
moved, so that a move never takes the wires of a scan enable, reset or
clock net. Where the router stops on a pin without an access point
(DRT-1231), the attempt lists the pin and ends, and the next attempt, in
a session of its own, routes that pin's net again as well, up to three
attempts. R17's fix stopped so on the scan enable pins of two flops far
from every moved cell, on nets of 8 and 10 pins that the moves did not
touch. A second call of the router in the same session, after the error,
read 1,681 markers after its first pass and was still at 700 after ten.

The trunk reroute rounds (``flow/trunk_rounds.sh``,
``flow/trunk_reroute.tcl``, ``flow/trunk_repair.tcl``) come next. Each
round runs the project's clock layer check on the round's source
database, and the trunks it fails are routed again with M2 to M4 closed
to them alone:

- Each failing trunk keeps note of its stack pieces (its own wire on M2
  to M4, the router's patches included, lying wholly within the check's
  0.5 um of one of its pins) and of which pins have a via stack to M5
  there; then it loses its wire, and gets M1 to M4 guides on its pins'
  global-route cells and M5 to M7 guides over its footprint (every guide
  grown by one cell).
- Every other routed net is held: its wire is copied into special
  wiring, which the router neither moves nor routes, its own wire is
  detached and its guides are set aside.
- M2 to M4 are obstructed over the whole die, except at the failing
  trunks' stack pieces, grown by the spacing the obstruction needs
  (0.080 um on M4, where the router counts the obstruction as wide, and
  0.040 um on M2 and M3) and kept within their pins' 0.5 um allowance,
  and at a window round each pin without a stack:
  0.45 um, but no wider than half the gap to the next pin of a trunk in
  the round, less 0.04 um, and no narrower than 0.1 um.
- The router routes the failing trunks alone, with the access points
  that the detailed route stored (its own pin access crashes on the held
  nets' pins), in up to 20 passes. Then the obstruction and the special
  copies go, and the held nets get their wires and guides back.
- Where that route leaves markers, the router runs once more in a
  session of its own with every net free, in up to 20 passes.

Up to three rounds run, and the check runs once more on the last round's
database for the record; a round that leaves a router marker is dropped
and the rounds stop on the database before it. DRT-1231 is met as in the
fix stage. Why the rounds hold the other nets: the detailed router joins
a branch to a pin's via stack on M4 with one via rather than step on M6
with another, and no guide outweighs that (trial t28); an obstruction
holds it, but an obstruction that must leave the other nets' wires open
leaves the free tracks between them open too (trial t29a: 86 to 51 on
R21's database), while held nets let it be solid (t29c: 23; with the
narrowed windows t29d: 3 before its repair route and 9 after it; two
rounds more, the last with the openings clipped, 0, t29f). Run R21's
rounds, which only gave the trunks new guides, took the check from 147
to 110, 95 and 86 of 326. Run R22's, with the obstruction over the
failing trunks' footprints alone and the openings not clipped (commit
9e0d7f4), took it to 17, 2 and 1, no round leaving a marker; its last
trunk stepped on M4 outside the footprints. The whole-die obstruction
and the clipped openings (commit 7e09478) took R22's trunk database to
0 of 326 in one round (trial t29g); no whole run carries them yet.

The clock slew stage (``flow/clock_rounds.sh``, ``flow/clock_resize.tcl``)
comes after the trunk rounds. Each round extracts its database and times
the tree at the slow corner. The driver of each tree net with a pin over
40 ps (the limit is 45 ps) becomes the smallest larger buffer that brings
its net to 40 ps, judged on the extraction, with the net on its input at
42 ps or no worse than before, hold within 0.5 ps and setup within 2 ps
of the session's start. Where no size does it and the driver is a buffer
with more than one load, the loads are cut in two at the widest gap
along the longer side of their box, and the group farther from the
buffer goes to a copy of it. The copy is fed from the buffer's own input
net and stands by that net's pin nearest the group, so the input net
barely grows and the tree keeps its depth. The sized and copied cells
find room as in the slew ECO stage below, their nets are routed again,
and the trunk rounds then run on that database in a folder of their own,
so that the new trunks too stay on M5 to M7. A round is dropped when its
route leaves a marker, when the trunks then fail the clock layer check,
or when hold at the next round's start lies more than 0.5 ps below the
first round's start. There are two rounds at most, and a last session
after them tests hold only. The copy's timing can only be judged on its routed wires, hence
the test in the next round.

The stage exists because of one net. In R24 and R25 the port skew step
at the clock stage moved the inputs of four buffers that clock parser
port registers up to ``clock_split_1_149_net``, whose driver stands
60 to 90 um east of them, and the net already had three loads 28 to 57 um
to the east. No slew split runs after that step, so the net went to
routing with 191 um of wire (mostly M6) and seven loads, and read 76.4 ps
at its far loads at SS on R25's detailed route, before any trunk round.
Sizing its BUFx12f to BUFx24 only takes it to 66.5 ps, since the wire
dominates. The trunk rounds did not cause it, as R24's record had read;
they only took it from 76.4 to 80.2 ps.

In R25 the stage's first round copied the buffer, and the copy took the
four western loads from beside ``clock_split_1_149``'s other load on its
input net. After the round's trunk rounds (one trunk failed, then none)
the four loads read 26.5 to 31.1 ps and the three eastern ones 53.4 to
56.3 ps. But their port registers now see the clock 5 to 20 ps earlier,
which lowers the mean clock arrival at the port registers, to which the
input delays are referenced, by 3.9 ps at FF. The packet inputs into the
parser's skid register, whose clock did not move, then lost the same
3.9 ps of hold (4.1 to 0.2 ps in the flow's session), so the stage went
back to the trunk rounds' database, as its hold test requires. No copy
size keeps both the old arrival and 45 ps: a BUFx3 copy keeps the
arrival (409 against 408 ps) at 73 ps, and a BUFx8 gives 40 ps at 9 ps
earlier. The remedy belongs before the hold repair, at the clock stage.

The SLVT stage is a metal-free ECO on the detailed route and its
extracted parasitics (``flow/vt_swap.tcl``). First, cells on setup paths
within 30 ps of failing move to their SLVT flavour, which has the same
footprint and pins, so no wire changes. Then the driver of every net with
a pin over the 75 ps slew limit at the slow corner moves to SLVT as well,
whose stronger drive sharpens the net's edges. Registers, latches and
clock cells keep their flavour, because a faster register broke hold on
the scan path it launches. The flow's session times both corners at once
and reads setup better and hold worse than sign-off's one corner a
session, hence the setup margin; each round of swaps is kept only while
the session's hold stays within 0.5 ps of its own start; otherwise the
round's swapped cells on the hold paths below that line are put back,
the worst paths first, until hold is within it again, and are refused in
later rounds. (Until commit 3a272e6 the whole round went back: on trial
t20's spread placement that kept none of 1,780 setup swaps and left
setup at -32.8 ps; putting back only those on hold paths put back 15 and
reached +30.9 ps in the session, trial t21. On R19's route no round
lowers hold, and the stage's log lines and reports are the same with
either rule.) A cell whose output has less than 15 ps of hold slack in the
session keeps its flavour: without that test, run R11's stage moved
1,246 cells on setup paths and the session's hold fell from -1.1 to
-8.5 ps (sign-off then read -2.9 ps at FF on one input path), and its
put-back, which handed replace_cell cell objects, left every cell
swapped. With the test, on R11's route and parasitics, the setup rounds
moved 1,288 cells (setup -40.9 to +30.5 ps in the session) and the slew
round 426 drivers (3,006 to 805 pins over the limit), with the session's
hold unchanged at -1.1 ps. What is left of the slew needs stronger cells
or buffers, that is new wires.

The slew ECO stage (``flow/slew_resize.tcl``) takes what the SLVT stage
leaves over the limit. Sign-off's slew equals the session's on a net that
keeps its wires (R16b: 77.78 ps at ``output393/A`` in both), so only nets
over the limit are taken, not the 192 pins of R16b between 72 and 75 ps.
Each such net's driver becomes the smallest cell of its function and
flavour that brings its own net to 72 ps, leaves 3 ps for the new route,
keeps the nets on its inputs at 74 ps or less, hold within 0.5 ps of the
session's start and setup at the smaller of its start and 25 ps; each
size is judged on the extracted parasitics. Room for the wider cell is
made in place where it can be: the cells in its way on its own row are
pushed along into the nearest gaps, eight at most, fewest first, and only
plain cells whose nets are small signal nets move (no flop, no tap cell,
no cell on a net of more than 32 pins, so no clock or scan enable net
loses its wires). Where no push fits, the cell goes to the nearest place
within 40 sites (2.16 um) and three rows where it covers no other cell.
Only the nets on the sized and the pushed cells' pins lose their wires
and are routed again after an incremental global route. Where no size
reaches 72 ps, the size that comes nearest is taken if it brings the net
under the limit; a driver that no size brings under the limit, or whose
larger cell finds no room, is left as it is and named in the log, for
sign-off to judge. The search for room counts every cell on the rows,
tap cells included (R17's first form put a sized buffer on a tap cell,
and its placement check stopped it). The nets of pins that the fix stage
listed for DRT-1231 are routed again here too, since a new router
session stopped on the same pin, and this stage lists and retries its
own the same way.

The stage runs in rounds (``flow/resize_rounds.sh``), each an openroad
session of its own that reads the last round's database and a fresh
extraction of it, four rounds at most. A round that finds no pin over the
limit, or no driver it can size, ends the stage. Each finished round
leaves a stamp of its inputs' content (the database and parasitics it
read, the pins listed for DRT-1231 before it, the scripts, the thread
count and the tool), so that a run stopped in this stage goes on from
its last finished round with the same command; a round whose stamp does
not match is made again with every round after it. The rule was seen at
work with a stand-in for the tool: a run stopped in round 3 went on from
round 3, a second call made nothing again, and a changed SLVT database
made every round again. The rounds exist because
a round can only judge wires it has not touched: in R17, with one round,
the stage found six drivers over the limit, sized four and left two
without room (its search then looked only along the cell's own row,
within 12 sites), and sign-off read 30 pins over 75 ps (worst 93.4 ps),
against 39 after the SLVT stage. The worst was the input of a sized
buffer: its input net, routed again, read 93.4 ps where the stage had
judged 66.9 ps on the old wires, and three other selector nets, under
the limit when the stage began, read 75.1 to 76.1 ps after its route. A dry run of the pushing form
on R17's result placed all six drivers over the limit (the worst, an
AND3x2 to AND3x4 of seven more sites, by pushing eight neighbours up to
0.216 um), where the search along rows found room for three.

In R18 the stage ran all four rounds on R17's SLVT database: 39, 14, 7
and 10 pins over the limit at the start of rounds 1 to 4 (worst 91.7,
93.1, 90.4 and 81.6 ps), 13 cells sized in all, 31 neighbours pushed,
no cell moved off its row, and no router marker left after rounds 2 to
4 (round 1 left 4 shorts, which round 2's router cleared). Sign-off then
found no pin over 75 ps at any corner. It did not converge by itself,
though: each round's route made some selector nets slower than the stage
had judged them (a sized buffer's net rose from 16.6 to 21.4 fF when
routed again), and round 4's two nets belonged to cells that round 3 had
pushed, whose nets are routed again without being judged first. Round 4
was not judged by the stage; only sign-off judged it. The stage took 2
hours 43 minutes on 12 threads. Sizing to a lower target where a net is
routed again in the selectors, and judging a neighbour's nets before
pushing it, would likely save rounds; neither has been tried. On R16b's
route and parasitics (run rs1) the first form sized two drivers
(``wire12906`` BUFx2 to BUFx3, 60.0 ps; a selector buffer BUFx6f to
BUFx10, 68.4 ps), both in place, and routed four nets again with no
marker left; extracted again, the four pins read 49.1 to 51.2 ps.

The ECO stage, ``flow/eco.tcl`` (raw target ``make flow-eco``), is not in
the stage chain. It reads the routed database with its extracted
parasitics for each corner, repairs slew and load to 10% under the limit
and then hold at a 5 ps margin, with scan flops allowed to grow from
SDFHx1, and leaves setup to the SLVT stage. It legalizes only new and
resized cells (the others are locked meanwhile), connects their
supplies, takes the wires of every net whose pins changed, and routes
again. Where the router stops on a pin without an access point
(DRT-1231), that net loses its wires too and the router runs again.

Its size decides its route. A probe on R13's detailed route, with the
wires of 90 signal nets taken and nothing else changed, showed that the
router keeps every other net's wires: its first pass still visits the
whole die (12 minutes on four threads) but ends with 135 markers, and the
next two leave 5 and then none. The stage itself, run on R13's route,
found 1,781 nets over its margin, resized 934 cells and inserted 1,850
buffers, so 5,543 nets lost their wires, and the router's first pass
ended with 50,487 markers, more than R13's fresh route (43,101). It was
stopped there (record "R16 and R16b: detailed route in 40 passes, marker rounds, fix stage"). Run R09's earlier form,
which also repaired setup, had likewise converged more slowly than its
first route (7,581 markers after four passes against 1,505) and was
stopped at 5,348 after nine. An ECO that serves as the last step must
touch a few hundred nets at most, so slew has to be met before the
detailed route.

The final stage fills the rows with plain filler cells (decap cells placed
after routing can break spacing to wires), writes the database, the DEF
and the netlist, and only then extracts the parasitics, which drops the
router's patches. The GDS is streamed by KLayout from the final DEF with
the kit's cell layouts. The SRAM views have no layout, so the GDS holds
them as empty cells. ``make views`` writes the abstract LEF, the
constraints and a derated timing model for each corner and mode, each in
a session of its own, and copies the routed database, netlist, SPEF and
GDS beside them. The eight sessions run side by side on two threads each
(on R18's layout: 6 minutes against 20 one after the other, with the
same files). Each session that reads a register library writes its
edited copy (``timing_liberty`` in ``flow/settings.tcl``) under a name
of its own and renames it into place: the first side-by-side trial,
which wrote the copy in place, stopped one session on a syntax error in
a copy that another was still writing. ``write_timing_model`` drops the derates, so
``flow/views.tcl`` measures every value of its model again on the
derated full timing. The integration notes describe the views.

Flow stages
-----------

Each stage runs again only when the content of one of its inputs has
changed. ``flow/stage.sh`` keeps a hash of the command, the tool versions
and every input file next to the stage's database. File dates are not
used, because a checkout is laid anew in every session and in CI.

============== ======================= ==========================================
Stage          Database                Content
============== ======================= ==========================================
synth          ``1_synth.v``           ORFS synthesis, slow corner, LVT flops
floorplan      ``2_1_floorplan.odb``   outline, keep-out, rows, tracks, ties
macros         ``2_2_macros.odb``      macros, regions, taps
pins           ``2_3_pins.odb``        pins by edge
pdn            ``2_4_pdn.odb``         power grid and its connectivity check
scan           ``2_5_scan.odb``        scan flop swap
global         ``3_1_global.odb``      global placement, legalized
chains         ``3_2_chains.odb``      scan chains and lockup latches
detail         ``3_3_detail.odb``      port buffers, slew repair, legal cells
tree           ``4_1_tree.odb``        clock tree, SRAM clock buffers, arrivals
skew           ``4_2_skew.odb``        scan order by clock leaf, port skew step
                                       on the finished tree
split          ``4_3_split.odb``       copies of the buffers of clock nets that
                                       step made slow
cts            ``4_cts.odb``           setup and hold repair
grt            ``5_1_grt.odb``         global route and repair
drt            ``5_2_route.odb``       detailed route
fix            ``5_2_fixed.odb``       cells at the route's last markers moved,
                                       their nets routed again
trunks         ``5_2_trunks.odb``      trunks that the clock layer check fails
                                       routed again with M2 to M4 closed to
                                       them and every other net held, in rounds
clock          ``5_2_clock.odb``       drivers of clock nets over 40 ps sized
                                       up or copied, their trunks routed again
                                       and held to M5 to M7, in rounds
extract        ``route.spef``          parasitics of the detailed route
vt             ``5_4_vt.odb``          SLVT swap for setup and slew
resize         ``5_5_resize.odb``      drivers of nets still over the slew
                                       limit sized up, their nets routed again,
                                       in rounds with extraction between
final          ``final.odb``           fill, DEF, netlist, SPEF
gds            ``final.gds``           GDS stream
views          ``views/``              LEF, SDC and timing models by corner and
                                       mode, hand-off copies
============== ======================= ==========================================

The floorplan stage also gives every constant pin a tie cell of its own,
since hierarchical synthesis leaves one tie driving buffers all over the
block. The detail, cts and grt stages write the timing (worst slack, the
worst paths, slew and load misses) to ``reports/``, and the detail stage
also the cells by unit and the SLVT share.

``make synth``, ``make floorplan``, ``make place``, ``make cts``,
``make route``, ``make vt``, ``make final``, ``make gds`` and ``make views`` stop after
the stage of their name, and ``make ci-flow`` after the scan chains.
``make early`` runs sign-off's early check on the database with the
chains, ``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on
it, and ``make flow-image`` draws the placed design. ``make signoff``
builds everything to the views, runs the sign-off command and then the
project's own checks. Everything goes to ``build/ultx/`` (``ULTX_BUILD``),
with logs in ``logs/`` and reports in ``reports/``. The runs use four
threads (``FLOW_THREADS``) unless told otherwise, and repeat exactly at a
given thread count.

Global placement is driven by wirelength alone. The timing-driven mode
rebuffered the whole netlist for over ten minutes on four threads, against
under a minute without it, which CI cannot afford, and the slew and load
repair follows in the detail stage anyway.

A second pass of global placement spreads the selector window. It starts
from the first pass's placement with a partial blockage of 50% over x
106 to 154 um, y 128 to 152 um, and with the density penalty started at
0.3, a weight at which the cells stay near where they are while the
window's cells leave it; the blockage is taken away before legalization,
which would take it as a full blockage. After legalization the 10 um
bins of x 110 to 150 um, y 130 to 150 um hold 23 to 27% cell area
(without the pass 46 to 52%), and the band of x 100 to 160 um, y 120
to 130 um below them 45 to 53% (55 to 58%), for 6% more wire before
legalization. A placement made
with the blockage from the start (trials t20 to t23) spreads the window
as well, but settles the parser, the multiplexer and the scheduler
buffer anywhere: the parser kept 64% of its cells in its region and the
floorplan check failed. The second pass keeps every unit at 83% or more
(trial t25, record "Trials t19 to t25: the selector window's routing
demand"). The penalty was chosen among four: at the default and at
8e-4 the cells first gather, as from a fresh start, and scatter again
(parser 69 to 70%), and at 2 and 16 the wire grew by 8% and 17%.

Synthesis maps with ABC against the slow corner and an empty adder map,
because the stock full-adder map gives slow carry chains at this clock.
The flops and clock cells come from LVT, the first Vt named, and RVT is
open to the mapper as well. SLVT is left out of synthesis and of the slew
repair, because with it ABC made 31% of the cells SLVT against the
specification's 28%, so it is kept for repair by slack. DFFHQx4 is on the don't-use list on make's
command line, since the platform resets that list. Units keep their
names (``SYNTH_HIERARCHICAL``) so that the regions and the cell count can
be read by unit.

What has been run
-----------------

The flow has been run from synthesis to GDS on the RTL with every
post-freeze change (run R09), and the whole sign-off run has been made on
that layout: its detailed route reached no marker, and the final stage
read it directly. The ECO stage ran its repairs on R09 (setup and hold met
on its own extraction) but its route was stopped at 5,348 markers after
nine passes, so it has no result yet. Run R06's detailed route had been
stopped at about 200 markers; R09's markers gathered in the same place,
the encoder's selectors, and reached none after 17 passes. Every slack
rests on the SRAMs' typical-only views and is an estimate. The run
records in ``runs/`` give the figures.

Sign-off's ``rtl`` check, which compares the final netlist with the RTL,
failed on R05: synthesis recoded four state machines, and 254 registers
had no proved partner. The four state registers now carry
``fsm_encoding = "none"``, and the selectors hold only the varying bits of
their tables as registers; on the placed netlist of run R09 the check
passes (run R07's record).
