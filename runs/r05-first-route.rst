R05: first routed layout and first whole sign-off run
=====================================================

This run took the full RTL (commit f6ad3e0, the parser's port on the free
clock) from synthesis through scan stitching, clock tree, global and
detailed routing, fill and GDS, and then through the whole sign-off run.
It used the flow of commit 9c725a7 with the first outline (235.332 x
157.14 um) and the clock tree stage as it was before the slew repair of
R06, at eight threads. Database folder ``ultx-b``, sign-off output in
``signoff-b``.

.. image:: r05-route.png
   :width: 600

Layout
------

============================ ==========================================
Stage                        Result
============================ ==========================================
placement (3_3)              WNS -9.0 ps, TNS -24 ps, 87,111 cells
scan chains                  20 chains of 529 or 530 flops, 2 lockup latches
clock tree (4)               WNS -22.8 ps, hold +9.4 ps, 7,362 hold buffers
global route (5_1)           no overflow, WNS -3.1 ps, TNS -7.6 ps, hold +9.9 ps
detailed route (5_2)         0 violations after 12 passes, 49.6 min
wire                         592,404 um, 1,078,624 vias
============================ ==========================================

The first global route of this series stopped in legalization: repair
buffers on nets that cross the keep-out landed inside it, more than the
legalizer's 27 um window from a free site (DPL-0036 on three buffers). The
stage now opens that window to the whole block. Detailed routing
first stopped because the router no longer takes its layer options
(DRT-0509), and the final stage found no RVT filler (DPL-0050). Both were
fixed before this run finished.

Sign-off
--------

``signoff run signoff/ultx.toml`` ran every check on this layout. Passed:
lock, design, bench, coverage, size, structure, crossings, equiv,
placement, macros, grid, routing, drc, lvs, power, ir, corners,
parasitics, sdc, constrained, exceptions. The misses:

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.046494 ns, u_encoder/u_interleaver/index[33]
                   to u_encoder/selected_bits[3]; 8 of 22460 endpoints miss
                   output_setup/func/SS: -0.01403 ns, to scan_out[16]
                   hold/func/FF and hold/shift/FF: -0.003745 ns, scan_in[19] to
                   u_fifo/entry[1].data[14]/SI; 7 endpoints
   FAIL  electrical slew/func/SS: 2824 pins over 75 ps; worst 0.1885 ns in the
                   encoder's selector
   FAIL  clocks    port_skew/func/SS/core_clk: 0.057 ns (at most 0.047); 39 of
                   263 port registers over; slew/func/TT: 57.3 ps (at most 45)
   FAIL  gatesim   dmrs, reset_out, reset_both fail from one random start on the
                   synthesized netlist (seed 2) and on the final one (seed 3)

Setup and hold at global route came within 44 ps of sign-off's slow-corner
setup. The setup misses are the encoder's interleaver-to-selector paths,
which the router lengthened, and three chain ends to their scan outputs.
The slew misses come from timing and hold repair after the last slew
repair of the global route stage. All three are the ECO stage's work.

The project's own checks on this layout:

=============================== ============================================
Check                           Result
=============================== ============================================
scan shift simulation           pass: 20 chains of 529 to 530 flops, memories unchanged
four-state simulation           pass on the synthesized and the final netlist
clock slew, all tree pins       fail: 151 pins over 45 ps at SS, worst 127 ps (leaf buffer inputs of the grid's tree); 93 at FF
clock layers                    fail: 116 of 235 trunk nets have M2 to M4 pieces beyond 0.5 um of their pins
SLVT share                      pass: 0.00%
chains                          pass: 20, (max - min) / max = 0.19%
starting utilization            fail: 46.7% over the free area with halos clipped to the core
=============================== ============================================

Each own check was first seen to fail on a bad input: a chain cut at one
SI, a lockup latch removed or moved to the capture clock, an asynchronous
flop stitched in, a chain ended on a synchronizer's first stage, a third
of the cells swapped to SLVT, a trunk rewired on M3, a wire removed, a
SPEF with one trunk net deleted, the slew limit lowered, the late
HARQ-ACK limit lowered to 6, a netlist with one SI skipping a flop, one
SE tied low, one scan output tied low, one expected bit flipped, one SRAM
written during shift, and a control output forced unknown.

What followed
-------------

The clock slew misses are nets that the tree builder leaves long or
heavily loaded above the leaves: a BUFx12f driving twelve leaf buffers
50 um away gave 127 ps. The tree stage now splits such nets after the
tree and sizes the clock gates up (R06). The utilization miss came from
sizing the outline with whole halo rings, of which about 490 um2 lie
outside the core. The outline was frozen again with the clipped halos
(R06). The gate-level failure is under investigation: the mismatches are
one RE off inside a beat, after a reset, from some random start states.
