Design review
=============

The plan was reviewed before design work by reviewers who had not written
it, each working concrete cases through it. The first table keeps the
faults of that round (R1 to R11) and the second the cases of a later
reading of the plan (S1 to S6). Each row gives the failing case, its
severity, what the design does about it, and the bench run or flow step
that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 273 PRB, one layer, QPSK, 1,638 reserved REs: a table of 13-bit
       addresses and scrambling bits needs about 24,600 bits, more than
       the 16,384 of the ACK memory.
     - high
     - Only the N_L x Q_m raw scrambling bits of each reserved RE are
       stored. Positions follow from each symbol's count and step, kept
       in registers. A grant with N_L x Q_m x Q'_ACK,rvd above 16,384 is
       rejected with ``stat_err[1]``.
     - ``late_ack`` at the largest reserved count that fits; ``errors``
       with a grant one RE above the bound.
   * - R2
     - 100 PRB, QPSK, d = 1: a 128-bit word holds 64 reserved REs, and one
       read-modify-write per RE puts earlier REs' data back and takes
       3,250 cycles. A reserved RE in the packer's open word is
       overwritten later.
     - high
     - One read-modify-write per word merges all its punctured REs, and
       words stream through a forwarding pipeline. A symbol's merge starts
       only after its last word, the open one included, is written.
       Readout of a symbol with reserved REs waits for the merge or the
       absent declaration.
     - ``late_ack`` (d = 1, many REs a word); ``late_ack_contended``
       (HARQ-ACK while the symbol's open word is in the packer, and
       during readout).
   * - R3
     - With the grid address read from the ACK memory first, the first
       grid write lands at cycle 9, over the limit of 8.
     - high
     - The first reserved RE's raw scrambling bits are held in a
       register and its word is always word 0, so no table is read. The
       plan's 5 edges did not fit 943 ps after placement (2.5 ns from the
       parser to the grid), so the command and the bank request are
       registered: the macro writes at edge 7, within the limit of 8.
     - ``late_ack`` prints ``FIGURE late_ack_cycles``.
   * - R4
     - A = 12, CRC6, K = 18, E = 600, N = 256: three parity-check bits
       (one at the minimum-weight position) are required, and a plan
       without them gives a wrong codeword for every 12- to 19-bit
       payload.
     - high
     - Parity-check positions and the five-bit cyclic register of 38.212
       clause 5.3.1.2 are in the encoder and the model.
     - The model's independent check against py3gpp's polar encoder;
       ``uci`` with A from 12 to 19 and E on both sides of K + 189.
   * - R5
     - The IFFT drops ``ifft_tready`` before edge 3 after beats at edges 1
       and 2; a registered ready loses or repeats a beat.
     - high
     - ``ifft_tready`` drives only the output register's load enable.
     - ``backpressure`` with ``ifft_tready`` toggling every cycle and at
       random.
   * - R6
     - With synchronizers used synchronously, words offered up to three
       edges after ``core_rst_n`` falls are accepted and then cleared.
     - medium
     - DFFASRHQN reset synchronizers assert asynchronously and clear
       ``pkt_ready``, ``sch_tready`` and ``ifft_tvalid`` at once. These
       flops are not scanned (ULTX specification, Clocks, resets and
       test).
     - ``reset_core``, ``reset_out``, ``reset_both``, each with an access
       in the first cycle after the reset ends.
   * - R7
     - Scan shift and capture write random words into the SRAMs and
       destroy the boot-loaded reliability sequence.
     - medium
     - ``scan_mode``, held at 1 through shift and capture, holds every
       wrapper's chip enable low.
     - ``scan`` (polar payload encoded after a scan session without a
       reload); the scan shift simulation after stitching.
   * - R8
     - In the sustained run the ping-pong waits for readout, so an
       interval between symbols reads about 7,070 cycles, not 1,640.
     - medium
     - ``symbol_cycles`` counts from a symbol's first multiplexer cycle to
       its last grid write, starting into a free bank, and the sustained
       interval is reported apart.
     - ``workload`` prints ``symbol_cycles`` and
       ``symbol_interval_cycles``.
   * - R9
     - A 25-fF SRAM clock pin on a leaf net of 20 flops gives about 53 ps
       of slew at the slow corner.
     - medium
     - Each SRAM clock pin gets its own buffer, tapped one level above its
       wrapper's leaf buffers.
     - Clock tree stage and the clock slew script (not built yet).
   * - R10
     - The encoder's 3,000 um2 of cells in a 69 x 49 um region run at 72
       to 88% local density.
     - medium
     - Regions are sized at about 50% local density, the encoder at about
       6,000 um2 in the middle of the north half, and the floorplan
       script checks each region's density and that at least 80% of its
       unit's cell area lies inside it.
     - The floorplan check in CI and the placement's congestion map.
   * - R11
     - The cell limit of 100,000 lets a 150,000-cell netlist pass.
     - medium
     - Not changed: the limit is a ceiling against a runaway netlist.
       The specification plans 73,600 logic cells at ``LANES`` = 4 from
       the flow's synthesis by unit, and counts repair, hold, clock and
       physical cells apart.
     - The size check (``size_cells``) holds the placed logic cells to
       73,600 within 5%, in CI and in ``make signoff``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - 24 reserved REs in one symbol and a 1-bit HARQ-ACK with
       Q'_ACK = 12: the second step d = 2 punctures only every other
       reserved RE, but a plan that merges every reserved RE destroys the
       other 12.
     - high
     - The grant carries Q'_ACK,rvd and the HARQ-ACK packet the actual
       Q'_ACK. The puncture is step 6 of the distribution, a second
       PLACE over each symbol's reserved set.
     - ``late_ack`` with Q'_ACK below Q'_ACK,rvd, 1 and 2 bits.
   * - S2
     - 273 PRB, one layer, QPSK, DMRS type 1 with one CDM group without
       data: a DMRS symbol carries 1,638 data REs, which a grant with a
       mask alone cannot describe.
     - high
     - The grant carries the DMRS type and the number of CDM groups
       without data. Only shared-channel bits go on a DMRS symbol's free
       subcarriers, and the stream sends every DMRS RE as zero.
     - ``dmrs`` over both types and one to three CDM groups.
   * - S3
     - A unit whose clock is gated off while waiting gets no edge during
       a reset and keeps its state into the next slot.
     - high
     - Every clock gate is held open while its domain's reset is active,
       and the minimum reset length counts the gate's opening.
     - ``reset_core`` with the multiplexer stalled on a full bank pair.
   * - S4
     - Slot N+1's grant sent before slot N's late HARQ-ACK: the parser
       holds the grant, slot N waits for its HARQ-ACK behind it, and
       both wait forever.
     - high
     - Ordering rule (ULTX interface, Packet port): slot N's HARQ-ACK
       packet precedes slot N+1's packets. A packet of another slot
       while the HARQ-ACK is awaited declares it absent and sets
       ``stat_err[3]``.
     - ``errors`` with the next slot's grant ahead of the HARQ-ACK.
   * - S5
     - ``out_rst_n`` alone after beat 700 of a 1,638-beat layer leaves the
       readout mid-layer, and ``core_rst_n`` alone leaves the IFFT with
       700 beats and no ``tlast``.
     - high
     - An output reset also resets the core domain, which drops the slot.
       After a core reset alone the output side closes an open layer
       with an aborted ``tlast`` beat (``ifft_tuser[6]``), and output
       restarts only at a new slot's symbol 0, layer 0.
     - ``reset_core`` and ``reset_out`` in mid-layer.
   * - S6
     - Leaving scan with random wrapper enables: ``ce_in`` rises with
       ``scan_mode`` before the wrapper flops are reset, and the
       reliability memory takes a random write.
     - high
     - Exit order (ULTX interface, Scan): lower ``scan_en``, hold both
       resets for the minimum length, lower ``scan_mode`` while they are
       still low, then release them.
     - ``scan`` leaves by that order and checks the sequence.
