ULTX specification
==================

ULTX assembles the uplink shared channel of a 5G NR telematics modem. It
takes grants and UCI payloads on a 32-bit packet port and the LDPC
encoder's rate-matched bits on a 64-bit stream, encodes the UCI,
multiplexes HARQ-ACK, CSI and data into the resource elements of each OFDM
symbol, scrambles, and hands finished symbols to a readout that sends
modulated I/Q to the IFFT on the RF sample clock. It is one flat block,
``ultx``, of about 73,600 ASAP7 logic cells and nine SRAMs, running at
1.06 GHz (943 ps) at the slow corner under a 15-year AEC-Q100 Grade 2
profile.

What is seen at the pins, the packet formats and the error rules are in
the interface document (ULTX interface). This document describes how the
block works inside, and is the reference for the RTL, the reference model
and the testbench.

Scope
-----

The block follows 38.212 (Multiplexing and channel coding) and 38.211
(Physical channels and modulation) for a PUSCH with UL-SCH and
transform precoding disabled, with these limits:

* one or two layers, QPSK, 16QAM, 64QAM or 256QAM, 1 to 273 PRBs, 1 to 14
  symbols, no frequency hopping, no PT-RS;
* DMRS of configuration type 1 or 2, any symbol mask, and data on the free
  subcarriers of DMRS symbols as the number of CDM groups without data
  allows;
* HARQ-ACK of 1 or 2 bits through reserved REs and the late path, or of 3
  to 1,706 bits coded before the slot;
* CSI part 1 and part 2 of 3 to 1,706 bits each. A 1- or 2-bit CSI report
  would need placeholder bits in the coded CSI memory, so it is outside
  the block's scope and is rejected.

Slot flow
---------

A slot goes through the block in this order.

1. The grant is accepted once the previous slot's multiplexing has ended
   and its late HARQ-ACK is resolved. The parser checks the bounds and
   derives E for each UCI part, the per-symbol RE counts and G_SCH. The
   shared-channel buffer starts taking the slot's stream.
2. Each UCI payload is encoded as it arrives, into the ACK memory (coded
   HARQ-ACK) or the CSI memory (part 1 from word 0, part 2 from word
   ceil(E_CSI1 / 64)).
3. When every expected part is encoded, the sequencer starts the
   multiplexer. It assembles the symbols in order, into the grid banks of
   the next free bank pair, and skips symbols that carry no data.
4. The readout sends the symbols in order as soon as each is complete.
   DMRS-only symbols are sent as zeros without a bank. A symbol with
   reserved REs waits until the late HARQ-ACK has been merged into it or
   declared absent.

Units
-----

=================== ================================================= ============================
Unit                Function                                          Memory
=================== ================================================= ============================
parser (sequencer)  packet decode, slot parameters, UCI jobs, symbol  none
                    and slot sequencing, late HARQ-ACK command,
                    status
UCI encoder         CRC, polar or small-block coding, rate matching,  reliability, 64x256
                    channel interleaving
coded-UCI store     coded HARQ-ACK and CSI, reserved-RE scrambling    ACK and CSI, 256x64 each
                    bits, bit-stream prefetch
shared-channel      LDPC stream into 128-bit words, 64-bit blocks     SCH0 and SCH1, 256x128 each
buffer              on credits to the multiplexer
multiplexer         per-symbol distribution of 38.212 clause 6.2.7,   none
                    ``LANES`` layer-REs a cycle, scrambler
grid controller     packer, bank ping-pong, late HARQ-ACK merge       L0A, L0B, L1A, L1B,
                                                                      256x128 each
readout             bank reads and DMRS zero insertion (core),        none
                    asynchronous FIFO, mapper and stream (out)
=================== ================================================= ============================

UCI encoding
~~~~~~~~~~~~

For a payload of A bits of one part, with E = N_L x Q_m x Q' from the
grant:

* 3 <= A <= 11: Reed-Muller (32, A) code of 38.212 clause 5.3.3.3 and
  rate matching by repetition, e_k = c_(k mod 32) (clause 5.4.3). There is
  no channel interleaver.
* A >= 12: the payload is segmented into two code blocks when
  A >= 1,013, or when A >= 360 and E >= 1,088 (clause 6.3.2.2). An odd A
  then gets one leading zero filler bit in the first block. Each block gets
  CRC6 (A <= 19) or CRC11, and E_r = E / C. The polar code of clause
  5.3.1 is used with n_max = 10 and no input interleaver. For
  12 <= A <= 19 three parity-check bits are added, one of them at the
  minimum-weight position when E - K + 3 > 192. Rate matching follows
  clause 5.4.1 with the sub-block interleaver, bit selection and the
  coded-bit interleaver (I_BIL = 1). Code block r's E_r bits follow
  block r - 1's in the memory.

The encoder streams the payload words through the CRC into the
information positions. It finds those positions by reading the
reliability sequence from its most reliable end, 16 entries a memory
word, and skipping entries at or above N and those frozen by puncturing or
shortening. One 1,024-bit register holds the information mask, then u,
then the codeword. The transform runs as ten passes of one butterfly
stage: bit i + 1 is added into bit i for every even i, and the ten-bit
index is then rotated right by one, so the same 512 XORs serve every
stage and the transform takes ten cycles. Rate matching and the
interleaver read the codeword through four 1,024:1 selectors (the
``SELECTORS`` parameter, 2, 4 or 8). Four were chosen for area: eight
would cost about 4,000 cells more. A job then takes about 33 cycles of
setup, one cycle per candidate position of the reliability scan, up to
N / 4 cycles to place u, about 11 for the transform and E_r / 4 for the
output, per block. For example A = 12 with E = 300 takes 375 cycles and
A = 1,012 with E = 1,087 takes 1,771.

Per-symbol distribution
~~~~~~~~~~~~~~~~~~~~~~~

This is 38.212 clause 6.2.7 for one PUSCH without frequency hopping, in the
form the multiplexer and the model both follow. For PUSCH symbol l,
M_UCI(l) is 12 x prb_count for a symbol without DMRS and 0 for a DMRS
symbol. M_SCH(l) is 12 x prb_count for a symbol without DMRS, and for a
DMRS symbol the subcarriers that the CDM groups without data leave free:

============ ================= =========================================
DMRS type    CDM groups        Data subcarriers of a DMRS symbol
============ ================= =========================================
1            1                 odd subcarriers, 6 a PRB
1            2                 none
2            1                 2 to 5 and 8 to 11, 8 a PRB
2            2                 4, 5, 10, 11: 4 a PRB
2            3                 none
============ ================= =========================================

Subcarrier numbers count from the first subcarrier of the allocation.
l1 is the first symbol without DMRS after the first DMRS symbol. Let
B = N_L x Q_m, the bits of one RE position. Every placement step below
uses the same rule, called PLACE(set, G, l_first): with m = 0 bits
placed, for l = l_first, l_first + 1, and so on while m < G, let M be the
size of the step's available set in symbol l. If M > 0, then d = 1 and
n = M when G - m >= M x B, otherwise d = floor(M x B / (G - m)) and
n = ceil((G - m) / B). The step takes the available REs at positions 0,
d, 2d, up to (n - 1) d of the set, in rising subcarrier order, and
m grows by n x B.

1. Reserved mode: PLACE(all UCI REs, B x Q'_ACK,rvd, l1) gives the
   reserved set R(l). Nothing is written yet.
2. Coded HARQ-ACK: PLACE(all UCI REs, E_ACK, l1) places the ACK bits.
3. CSI part 1: PLACE(UCI REs less ACK and reserved REs, E_CSI1, 0).
4. CSI part 2: PLACE(UCI REs less ACK and CSI part 1, E_CSI2, 0). Reserved
   REs are available here.
5. Data: every remaining data subcarrier of every symbol, reserved REs
   included, in order.
6. Reserved mode with a HARQ-ACK present: PLACE(R(l), B x Q'_ACK, l1)
   chooses the punctured REs, and the HARQ-ACK bits replace what steps 4
   and 5 put there. The other reserved REs keep their data or CSI part 2.

Each placed RE takes the next B bits of its stream. The slot's bit
sequence g runs symbol by symbol, subcarrier by subcarrier, and within an
RE from bit 0 to B - 1. Bits 0 to Q_m - 1 of an RE go to layer 0 and the
rest to layer 1 (38.211 clause 7.3.1.3).

The 1- or 2-bit HARQ-ACK is coded by clauses 5.3.3.1 and 5.3.3.2 with the
placeholders x and y, repeated to E = B x Q'_ACK (clause 5.4.3). For a
1-bit payload and Q_m = 4 the coded block is c_0 y x x.

Scrambling
~~~~~~~~~~

Every bit of g is scrambled with the Gold sequence of 38.211 clause 5.2.1,
c_init = n_rnti x 2^15 + n_id, bit i of g taking c(i). Placeholders follow
38.211 clause 6.3.1.1: x gives 1 and y repeats the previous scrambled bit.
The scrambler gives ``LANES`` x Q_m bits a cycle (32 at 256QAM), from two
31-bit registers stepped 32 positions a cycle. The 1,600-step advance
runs during the 50 cycles after the slot starts. For every reserved RE
the multiplexer stores the B raw bits c(i) of that RE in the ACK memory,
packed in order, because the late path needs them and the scrambler has
moved on by then.

Grid format
~~~~~~~~~~~

Each layer of a data-carrying symbol takes one 256x128 bank. A word holds
R REs of Q_m bits, R = floor(128 / Q_m), so 64, 32, 21 or 16 REs; RE r of
the layer sits at bits (r mod R) x Q_m and up of word r / R, bit 0 of the
RE lowest. With 64QAM the top two bits of a word are unused. Only the
layer's data-carrying REs are stored, so a DMRS symbol's bank holds just
its data subcarriers. A 273-PRB symbol at 256QAM fills 205 words.

Banks pair up by letter: L0A with L1A, L0B with L1B. The multiplexer fills
pair A, then pair B, then pair A again once the readout has released it.

Late HARQ-ACK
~~~~~~~~~~~~~

Reserved REs lie in symbols without DMRS, where the layer-RE index equals
the subcarrier index. R(l) is fixed by its count n(l) and step d(l), which
the multiplexer hands to the grid controller at each symbol's start. The
punctured subset and the HARQ-ACK bits of each punctured RE follow from
the payload and those registers. The first reserved RE of a slot is
always RE 0 of word 0 of symbol l1, so its raw scrambling bits are kept
in a register and the first merge needs no table read and no address
arithmetic.

Once a symbol with reserved REs has been written completely and the
HARQ-ACK is known, the grid controller merges it word by word: every
punctured RE of one word is merged in one read-modify-write, and the next
word is read while the current one is patched. Word 0 of symbol l1 is the
exception. A fast path patches its RE 0 alone, because the rest of that
word's punctured set needs the second step's division, which is not done
by edge 5; the word then gets its full read-modify-write in order. The
merge of a symbol never starts before its last word has been written, so
it never meets the packer's open word, and no two words in flight are the
same, so no forwarding is needed. A reserved set may fill the whole ACK
memory (16,384 raw bits).

The parser's ``ack_`` outputs and the engine's bank requests are
registers, because the parser sits far from the grid banks and a bank
request also opens the wrapper's clock gate. Uncontended, counting from
the edge at which the HARQ-ACK word is accepted (edge 0):

===== ===========================================================
Edge  Step
===== ===========================================================
0     the HARQ-ACK word is accepted into the port register
1     the parser's ``ack_`` registers take the decoded word
2     the engine's bank request register takes the read of word 0
      of the first reserved symbol
3     the grid wrapper's address register is loaded
4     the macro reads
5     the read register holds the word
6     the merged word enters the wrapper's write register
      (``stat_ack_merged``)
7     the macro writes
===== ===========================================================

So ``late_ack_cycles`` is 7, against the specification's limit of 8.
Readout of a symbol with reserved REs waits until its merge is done or
the HARQ-ACK is declared absent.

Readout
~~~~~~~

The core side reads each finished bank word by word, inserts zero REs at
DMRS subcarriers, and writes FIFO entries of two REs of one layer, with
their tags. The FIFO has 16 entries, gray-coded pointers and two-flop
synchronizers. The output side maps each RE (38.211 clause 5.1, scaled by
8,192) and offers the beat on ``ifft_``. The readout releases a bank pair
after the last entry of its layer 1 (or layer 0 with one layer).

Throughput
~~~~~~~~~~

With ``LANES`` = 4 a 273-PRB two-layer symbol of 6,552 layer-REs takes
1,638 multiplexer cycles. ``symbol_cycles`` is counted from the symbol's
first multiplexer cycle to its last grid write, starting into a free
bank, and its goal is 1,722. The readout drains a 273-PRB two-layer
symbol in 3,276 ``out_clk`` cycles, or 7,068 core cycles, so it sets the
sustained rate and assembly has four times the rate it needs.

Unit interfaces
---------------

Each unit takes the ungated core clock ``clk``, the synchronous active-low
reset ``rst_n`` of its domain and ``scan_en``, and gates its own clock
through ``ultx_clock_gate``. A gate is enabled while its unit is busy,
while any request input is active, and while ``rst_n`` is low, so a reset
always reaches a unit whose clock was off. Units that hold an SRAM wrapper
also take ``scan_mode``. The encoder registers ``rst_n`` once, because
the reset reaches it from across the block: its handshake outputs and its
clock gate take ``rst_n`` directly, and the rest of it resets one cycle
later, which the minimum reset length covers. Every signal below is driven by a register unless
it is marked combinational. All handshakes are valid/ready; a transfer
happens on an edge where both are high.

Parser to UCI encoder
~~~~~~~~~~~~~~~~~~~~~

=================== ===== ================================================
Signal              Width Meaning
=================== ===== ================================================
seq_valid/ready     1     sequence load word
seq_data            32    word 1 to 512 of the sequence load packet
seq_last            1     word 512
job_valid/ready     1     start of a UCI job; ready while the encoder idles
job_part            2     0 HARQ-ACK, 1 CSI part 1, 2 CSI part 2
job_a               11    payload bits A
job_e               15    E = N_L x Q_m x Q'
job_base            8     first word in the target memory
job_zero            1     write E zero bits, read no payload
pay_valid/ready     1     payload word, ceil(A / 32) of them
pay_data            32    payload word
job_done            1     pulse, the cycle after the last coded word is
                          written
job_unfit           1     with job_done: a polar block had too few usable
                          positions, and E zero bits were written
=================== ===== ================================================

UCI encoder to coded-UCI store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ================================================
Signal              Width Meaning
=================== ===== ================================================
enc_we              1     write one word
enc_sel             1     0 ACK memory, 1 CSI memory
enc_addr            8     word address
enc_wdata           64    coded bits, bit k of a part at bit k mod 64 of
                          word base + k / 64; unused bits 0
=================== ===== ================================================

Bit-stream ports
~~~~~~~~~~~~~~~~

The coded-UCI store gives the multiplexer three streams, ``ack_``,
``csi1_`` and ``csi2_``, through window ports, and the shared-channel
buffer gives it the data stream through a block port. Every signal of
these ports is driven by a register, so no path crosses between the units
through logic.

=================== ===== ================================================
Signal              Width Meaning
=================== ===== ================================================
X_window            64    the next bits of the stream, next bit at bit 0;
                          the low 8 x ``LANES`` bits are valid
X_count             7     16 x ``LANES`` when the store holds at least that
                          many bits from the window's first bit, 0
                          otherwise; 8 bits at ``LANES`` = 8
X_take              6     bits the multiplexer consumes from this cycle's
                          window, at most 8 x ``LANES``; 7 bits at
                          ``LANES`` = 8
=================== ===== ================================================

The window of the next cycle starts ``X_take`` bits further on. The
multiplexer decides a take one cycle before it shows it, from its own
registers and ``X_count``, which does not yet reflect the take being shown.
A take therefore never exceeds the previous cycle's ``X_count`` less the
previous cycle's take, and the multiplexer takes from a stream only in a
cycle after the count showed 16 x ``LANES``, which covers both takes. In
cycle t the multiplexer sees ``csi1_count`` at 64 and commits 32 bits,
for example. In cycle t + 1 it shows ``csi1_take`` = 32 and cuts the 32
bits from ``csi1_window``, and in cycle t + 2 the window starts 32 bits
later.

Each store stream keeps four words (six at ``LANES`` = 8) read or being
read ahead of its window, which keeps its count at 16 x ``LANES`` while
the multiplexer takes 8 x ``LANES`` bits every cycle. The
multiplexer waits for a full count even for the last take of a part, so
the store reads on past the part's last word rather than let the count
fall.

=================== ===== ================================================
Signal              Width Meaning
=================== ===== ================================================
data_block          64    the next 64 bits of the data stream, next bit at
                          bit 0
data_block_valid    1     ``data_block`` holds a block in this cycle
data_block_done     1     from the multiplexer: its window has left one
                          block, whose place is free again
=================== ===== ================================================

The multiplexer keeps the data window itself, in a ring of four blocks
that it reads by the same rule as a window port, because the buffer sits in
the narrow channel between its two macros. The buffer starts with four
credits, sends a block only while it holds one and gains one with every
``data_block_done``, so no block waits on a handshake. A word's wrapper
reads again once both its blocks are sent. The buffer sends zero blocks
past the slot's last beat and past an early ``sch_tlast``, so the data
stream never runs dry either. At most four blocks are ever out, counting
those in the ring and the one in ``data_block``.

The streams restart at ``slot_start``: HARQ-ACK from word 0 of the ACK
memory, part 1 from word 0 and part 2 from word ``cfg_csi2_base`` of the
CSI memory. The data stream restarts at ``grant_accept``, so that the
buffer fills the multiplexer's ring while the UCI is encoded.

Reserved-RE scrambling bits, multiplexer to store
   ``rsv_valid``, ``rsv_nbits`` (6 bits, 7 at ``LANES`` = 8) and
   ``rsv_bits`` (``8*LANES`` bits, packed from bit 0). The store packs them
   into 64-bit words of the ACK memory from word 0. ``rsv_ready``
   (combinational) may stall the multiplexer.

Slot parameters, parser to the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registered from grant acceptance (``grant_accept`` pulse) until the next:
``cfg_prb_count`` (9), ``cfg_symbols`` (4), ``cfg_qm`` (4, the value 2, 4,
6 or 8), ``cfg_two_layers``, ``cfg_dmrs_type``, ``cfg_cdm_groups`` (2),
``cfg_dmrs_mask`` (14), ``cfg_c_init`` (31), ``cfg_ack_mode`` (2),
``cfg_q_ack``, ``cfg_q_csi1``, ``cfg_q_csi2`` (16 each),
``cfg_csi2_base`` (8), ``cfg_g_sch`` (20), ``cfg_slot`` (8).
``slot_start`` pulses when every expected UCI part is encoded, and
``mux_done`` from the multiplexer pulses after the slot's last assembly
cycle. The readout has its own copy (``rd_``-prefixed) of the first
eight fields and the slot tag, for the slot it sends, with
``rd_slot_valid``, and answers with ``rd_slot_done``.

Late HARQ-ACK, parser to grid controller
   ``ack_valid`` (a register, high after the edge that follows the
   HARQ-ACK word's accepting edge), ``ack_absent``, ``ack_two_bits``,
   ``ack_bits`` (2), ``ack_q`` (16). ``ack_done`` pulses once the merge of every reserved symbol is
   done, or at once when absent.

Multiplexer to grid controller
   ``asm_valid``, ``asm_ready`` (a register), ``asm_sym`` (4),
   ``asm_nre`` (4, REs per layer this cycle), ``asm_layer0`` and
   ``asm_layer1`` (``8*LANES`` each, Q_m-bit REs packed from bit 0, already
   scrambled) and ``asm_last`` (the symbol's last REs). At each reserved
   symbol's start, ``rsv_sym_valid`` with ``rsv_sym`` (4),
   ``rsv_count`` (12) and ``rsv_step`` (12), and for the first reserved
   RE of the slot ``rsv_first_bits`` (16).

Grid controller to readout
   ``bank_ready`` with ``bank_pair`` and ``bank_sym`` (4) when a symbol is
   complete and merged, ``rd_req``, ``rd_layer``, ``rd_addr`` (8) with
   ``rd_rvalid`` and ``rd_rdata`` (128) three cycles later, and
   ``bank_release`` from the readout.

Readout to FIFO, FIFO to mapper
   29-bit entries: ``[7:0]`` lower RE bits, ``[15:8]`` higher RE bits,
   ``[16]`` lower RE zero, ``[17]`` higher RE zero, ``[19:18]`` qm_code,
   ``[20]`` tlast, ``[28:21]`` tuser.

Memories
--------

====== =============== ============ =========================================
Name   Macro           Unit         Contents
====== =============== ============ =========================================
REL    fakeram7_64x256 UCI encoder  reliability sequence, 16 entries a word
ACK    fakeram_256x64  store        coded HARQ-ACK, or reserved-RE bits
CSI    fakeram_256x64  store        coded CSI part 1, then part 2
SCH0   fakeram_256x128 buffer       even 128-bit words of the stream
SCH1   fakeram_256x128 buffer       odd words
L0A    fakeram_256x128 grid         layer 0 of bank pair A
L0B    fakeram_256x128 grid         layer 0 of bank pair B
L1A    fakeram_256x128 grid         layer 1 of bank pair A
L1B    fakeram_256x128 grid         layer 1 of bank pair B
====== =============== ============ =========================================

Every macro sits behind a wrapper that registers address, data and
enables beside the macro and registers the read data: a request in cycle
t reaches the macro at edge t + 2 and read data is valid in cycle t + 3.
The wrapper holds the chip enable low while ``scan_mode`` is 1. The
SRAM views are typical only, so timing takes 10% plus the grade's 5% on
them, and every figure that rests on them is an estimate.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything up to the grid and the readout's read side.
``out_clk`` clocks the readout's mapper and the stream. The one crossing
is the FIFO: gray pointers through two-flop synchronizers, and the entry
read on the output side only after its pointer has been synchronized.

Three reset synchronizers of two DFFASRHQN cells each assert
asynchronously and release on their own clock. Two are in the core
domain, one for each pin, and the core domain is reset while either
output is low, so an output reset also aborts the core's slot. The output
domain has one fed by ``out_rst_n``. Their outputs clear ``pkt_ready``,
``sch_tready`` and ``ifft_tvalid`` asynchronously and reset everything
else synchronously. These are the only flops outside the scan chains:
the six synchronizer stages and the three handshake flops.

The output domain uses the core reset as data. Its view empties the
FIFO's read side and lets the mapper close an open layer with an aborted
beat, so it comes through a plain two-flop synchronizer of ``core_rst_n``
on ``out_clk`` and every flop of the domain sees it at the same edge.
The FIFO's write side is reset two core edges after the rest of the core
domain. Its write pointer then returns to 0 only after the view has
reached the read side, which is held empty from then on.

The minimum reset length of 20 ns covers the other domain's synchronizer
(three cycles), the clock gates' opening (one cycle) and two reset edges
in the slower domain, with margin: 9.8 ``out_clk`` cycles and 21.2
``core_clk`` cycles.

Release latency
~~~~~~~~~~~~~~~

We count the edges of ``core_clk`` after a reset pin rises, the first
being edge 1. The core domain's synchronizer of that pin passes the release
on at edge 2, ``pkt_ready`` is loaded at edge 3, and the first word on
``pkt_`` is accepted at edge 4. This holds for ``core_rst_n`` and, through
the core domain's own synchronizer of that pin, for ``out_rst_n``.
``sch_tready`` waits for a grant. When a grant is the first packet and its
six words are offered from edge 1 without gaps, they are accepted at edges
4 to 9, and the first beat on ``sch_`` is accepted at edge 33.

The output domain leaves reset at the second ``out_clk`` edge after
``out_rst_n`` rises, but nothing reaches its FIFO until the core has
assembled a symbol, hundreds of core cycles after the core's own release.
The first beat on ``ifft_`` therefore depends on the slot and on the
phase between the clocks, and its latency is not fixed. In silicon a pin
that rises within a synchronizer's resolution window can add one edge to
each figure above.

Clock gating
~~~~~~~~~~~~

Each unit's gate is enabled by the terms below, and also while its reset
is asserted. In any other cycle the unit's clock is off. Once both resets
are high, test mode is off, nothing is offered on ``pkt_``, ``sch_`` or
``ifft_`` and ``stat_busy`` is low, every gate is closed within 16 core
cycles and stays closed while that lasts.

==================== =====================================================
Gate                 Enabled while
==================== =====================================================
parser               a packet word is held or being decoded, a UCI job or
                     payload word is open, a slot is in progress, a
                     HARQ-ACK command or status pulse is pending, or a
                     unit reports back (job done, multiplexing done, merge
                     done, slot read out, stream error, layer abort)
UCI encoder          a job or a sequence load runs or is offered
coded-UCI store      a stream is read or taken from, the encoder writes,
                     reserved-RE bits arrive, the late path reads, or a
                     slot starts
shared-channel       the buffer takes or sends beats or blocks, or a grant
buffer               is accepted, a slot starts or a block is released
multiplexer          a slot is being assembled, or a grant, slot start or
                     data block arrives
grid controller      a symbol is packed or merged, or an assembly,
                     reserved symbol, HARQ-ACK, read or release request
                     arrives
readout              a symbol is read or a slot is loaded for readout
FIFO write side      an entry is offered or the FIFO is full
FIFO entry           its own entry is written
FIFO read side       the FIFO holds an entry
mapper               an entry is offered or held, a beat is offered, or
                     the core reset's view changes or closes a layer
SRAM wrapper (each)  a request, or its macro access or read data, is in
                     flight
==================== =====================================================

Clock gates are ICG cells behind ``ultx_clock_gate``, one per unit and per
memory bank, with ``scan_en`` on the test enable. Flops are mapped to
DFFHQN, swapped to SDFH after the floorplan and stitched by location
after global placement into 20 chains within 5% of each other's length.
A chain that mixes the two clocks gets a lockup latch, and no chain ends
on a synchronizer's first stage.

Sizing
------

``LANES`` sets the width of the multiplexer, the scrambler, the grid's
lanes and the store's stream windows, and is 2, 4 or 8. ``LANES`` is 4.
At 2 a 273-PRB two-layer symbol takes about 3,300 cycles to assemble, past
the goal of 1,722, and 8 buys a rate that readout cannot use, since
readout sets the sustained rate.

The planned size comes from the flow's own synthesis (the ORFS settings
of the implementation: ABC at 943 ps against the slow corner, LVT and RVT
cells, units kept as hierarchy), counted by unit in the hierarchical
netlist of commit c8657ed. Each width was synthesized with ``LANES`` set
on the top level. Cells are counted without the 18 tie cells.

====================  ================  ================  ================
Unit                  LANES = 2         LANES = 4         LANES = 8
                      cells (um2)       cells (um2)       cells (um2)
====================  ================  ================  ================
``u_encoder``         21,586 (2,714)    21,672 (2,722)    21,648 (2,721)
``u_grid``            14,242 (1,794)    15,026 (1,870)    16,636 (2,065)
``u_mux``             9,252 (1,128)     13,257 (1,574)    24,292 (2,837)
``u_store``           9,772 (1,194)     10,725 (1,286)    17,230 (2,116)
``u_parser``          5,082 (620)       5,082 (620)       5,082 (620)
``u_sch``             3,184 (431)       3,184 (431)       3,184 (431)
``u_readout``         2,431 (301)       2,431 (301)       2,431 (301)
``u_fifo``            1,361 (239)       1,361 (239)       1,361 (239)
``u_mapper``          846 (107)         846 (107)         846 (107)
synchronizers, top    34 (5)            34 (5)            34 (5)
Total                 67,790 (8,533)    73,618 (9,155)    92,744 (11,441)
====================  ================  ================  ================

So the block is planned at 73,600 logic cells. The first estimate of
50,000 came from a flat synthesis that neither buffers for speed nor maps
a flop with its output inverter (48,636 cells at ``LANES`` = 4, run R02).
The encoder's 1,024-bit registers and selectors do not scale with the
lanes, so 2 lanes save only 8% and 8 lanes cost 26%, most of it in the
multiplexer and the store's windows.

Logic cells are the synthesized cells as they stand in the layout, after
sizing, the scan flop swap and the SLVT swap. The later stages add cells
of other kinds, which are counted apart. Run R13's final layout holds:

====================================================  ========  =========
Cells                                                 Count     Area (um2)
====================================================  ========  =========
logic                                                 73,582    10,062
repair buffers (ports, slew, wire length, setup)      15,584    1,417
hold buffers                                          7,554     551
clock tree buffers and inverters                      1,095     230
tie cells                                             163       7
lockup latches                                        2         0.4
placed cells                                          97,980    12,267
taps and end caps                                     5,510     161
filler                                                243,772   6,698
====================================================  ========  =========

Our own size check (``size_cells``) holds the placed logic cells to
73,600 within 5%. The tolerance takes the few synthesized buffers that
setup repair removes, while a change of ``LANES`` or of the synthesis
settings falls outside it. The added cells follow from timing repair and
are not held to a figure. The limit of 100,000 cells is a ceiling against
a runaway netlist.

Outline
-------

The outline was fixed at RTL freeze from the starting utilization of 48%,
taken over the area that the macros, their 2 um halos and the keep-out
leave free. The frozen netlist (flow synthesis of the RTL at freeze) has
9,180.3 um2 of standard cells. The nine macros take 11,387.5 um2. They
sit on the core's edges, so only 2,862.9 um2 of their halo rings lie
inside the core. The keep-out is a twelfth of the core, so

.. math::

   A_\mathrm{core} = \frac{12}{11}\left(\frac{9{,}180.3}{0.48}
   + 11{,}387.5 + 2{,}862.9\right) = 36{,}410.2\ \mathrm{um^2}

At 1.5:1 this is 155.80 um by 233.70 um, which rounds to 289 rows of
0.54 um and 2,164 sites of 0.108 um:

=====================  ==========================  ==============
Item                   Size (um)                   Area (um2)
=====================  ==========================  ==============
Core                   233.712 x 156.06            36,473.1
Die                    235.872 x 158.22            37,319.7
Keep-out (north-east)  58.428 x 52.11              3,044.7
Free area              core less keep-out, macros  19,178
                       and halos
=====================  ==========================  ==============

The cells then fill 47.9% of the free area. Scan flops, the clock tree and
timing repair add to that share after the floorplan, and the outline
stays.
