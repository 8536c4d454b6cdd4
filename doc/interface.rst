ULTX interface
==============

ULTX is seen by the modem through three streams, a status bus and the test
pins. Software writes every parameter in-band on the packet port, so the
block has no register bus. This document gives everything that is visible
at the pins, in enough detail to verify from. Bit numbering is little
endian everywhere: bit 0 of a word is the first bit of a bit stream.

Ports
-----

=============== ===== ====== ========= ===========================================
Port            Dir   Width  Clock     Function
=============== ===== ====== ========= ===========================================
core_clk        in    1      (clock)   core clock, 943 ps
out_clk         in    1      (clock)   IFFT sample clock, 2,034 ps, asynchronous
core_rst_n      in    1      async     core domain reset, active low
out_rst_n       in    1      async     output domain reset, active low
pkt_data        in    32     core_clk  packet word
pkt_last        in    1      core_clk  last word of a packet
pkt_valid       in    1      core_clk  word offered
pkt_ready       out   1      core_clk  word accepted when valid and ready
sch_tdata       in    64     core_clk  rate-matched shared-channel bits
sch_tlast       in    1      core_clk  last beat of a slot's bits
sch_tvalid      in    1      core_clk  beat offered
sch_tready      out   1      core_clk  beat accepted
ifft_tdata      out   64     out_clk   two REs of one layer, 16-bit I and Q each
ifft_tuser      out   8      out_clk   symbol, layer and marker bits
ifft_tlast      out   1      out_clk   last beat of a layer
ifft_tvalid     out   1      out_clk   beat offered
ifft_tready     in    1      out_clk   beat taken by the IFFT
stat_irq        out   1      core_clk  interrupt, level
stat_busy       out   1      core_clk  a slot is in progress
stat_slot_done  out   1      core_clk  one-cycle pulse when a slot's last beat
                                       has left the core domain
stat_slot       out   8      core_clk  tag of the last slot completed
stat_err        out   8      core_clk  sticky error flags
stat_mux_sym    out   1      core_clk  high while the multiplexer assembles a
                                       symbol, from its first multiplexer
                                       cycle, cycles spent waiting for a free
                                       bank pair included, to its last
                                       transfer to the grid, which writes the
                                       last word within 4 cycles
stat_ack_merged out   1      core_clk  one-cycle pulse when the first merged
                                       word of a late HARQ-ACK enters the grid
                                       wrapper's write register
scan_en         in    1      (test)    scan shift enable
scan_mode       in    1      (test)    held at 1 through scan shift and capture
scan_in         in    20     (test)    scan chain inputs
scan_out        out   20     (test)    scan chain outputs
=============== ===== ====== ========= ===========================================

Every output is driven by a flop. Every input is registered before it is
used, except ``pkt_valid``, ``sch_tvalid`` and ``ifft_tready``, which only
drive the load enables of their port's skid buffer or output register. In
functional mode ``scan_en`` and ``scan_mode`` are held at 0. The scan ports
are stitched after placement, so in the RTL ``scan_in`` is unread and
``scan_out`` is tied low.

Packet port
-----------

A packet is one or more 32-bit words, ended by ``pkt_last``. Word 0 is the
header. With no slot in progress and no packet in the parser, ``pkt_ready``
is high.

=========== ============ =================================================
Header bits Field        Meaning
=========== ============ =================================================
31:28       type         1 configuration, 2 sequence load, 3 grant,
                         4 UCI payload, 5 HARQ-ACK
27:20       slot         slot tag, compared for the ordering rule below
19:0        (by type)    see each packet
=========== ============ =================================================

A packet of unknown type, or whose ``pkt_last`` comes on another word than
its length gives, is discarded up to its ``pkt_last`` and sets
``stat_err[0]``.

Configuration (type 1, one word)
   ``[7:0]`` interrupt enable for the eight bits of ``stat_err`` and
   ``[8]`` interrupt enable for slot completion. ``[9]``, when 1, clears
   ``stat_err`` and ``stat_irq``. The slot tag is ignored.

Sequence load (type 2, 513 words)
   Words 1 to 512 carry the NR polar reliability sequence
   Q_0 ... Q_1023 (38.212 clause 5.3.1.2, Table 5.3.1.2-1) in order of
   rising reliability, two entries a word: Q_2i in ``[9:0]`` and Q_2i+1 in
   ``[25:16]``. The other bits are ignored. The sequence is stored in the
   reliability memory, which reset does not clear, so it is loaded once
   after power-up. A load that arrives while a UCI job runs waits for it.

Grant (type 3, 6 words)
   Holds the parameters of slot ``slot``. A grant is accepted once the
   previous slot's multiplexing has finished.

   ====== ======= ============== ===========================================
   Word   Bits    Field          Meaning
   ====== ======= ============== ===========================================
   1      8:0     prb_count      allocated PRBs, 1 to 273
   1      17:9    prb_start      first PRB, not used by the block
   1      21:18   symbols        PUSCH symbols in the slot, 1 to 14
   1      23:22   qm_code        0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   1      24      two_layers     0 one layer, 1 two layers
   1      25      dmrs_type      0 DMRS configuration type 1, 1 type 2
   1      27:26   cdm_groups     CDM groups without data, 1 to 3
   1      29:28   ack_mode       0 no HARQ-ACK, 1 reserved (1 or 2 bits,
                                 sent later in a HARQ-ACK packet), 2 coded
                                 (3 bits or more, sent in a UCI payload)
   2      13:0    dmrs_mask      bit l set when PUSCH symbol l carries DMRS
   3      15:0    n_rnti         RNTI for scrambling
   3      25:16   n_id           data scrambling identity
   4      15:0    q_ack          Q'_ACK in coded mode, Q'_ACK,rvd in
                                 reserved mode (REs)
   4      31:16   q_csi1         Q'_CSI1 (REs), 0 when there is no CSI
   5      15:0    q_csi2         Q'_CSI2 (REs), 0 when there is no part 2
   ====== ======= ============== ===========================================

   Unlisted bits are ignored. A grant is rejected, with ``stat_err[1]``
   set and the slot dropped, when a field is out of range (``prb_count``
   or ``symbols`` outside its range, ``cdm_groups`` 0, or 3 with type 1,
   ``ack_mode`` 3, ``q_ack`` 0 in reserved or coded mode), when the mask
   has no DMRS symbol or a bit at or above ``symbols``, when ``q_csi2`` is
   not 0 but ``q_csi1`` is, when the UCI REs do not fit, or when a memory
   bound is broken. ``q_ack`` is ignored in mode 0 and ``prb_start`` is not
   checked. The UCI REs fit when Q'_ACK (or Q'_ACK,rvd) is at most the UCI
   REs from symbol l1 on, Q'_CSI1 at most the UCI REs left by the HARQ-ACK
   or reserved REs, and Q'_CSI2 at most those left by a coded HARQ-ACK and
   CSI part 1 (UCI REs and l1 as the ULTX specification defines them).
   After a rejected grant there is no current slot: its payloads set
   ``stat_err[5]``, its HARQ-ACK packet sets ``stat_err[0]``, and nothing
   is sent for it. With E = N_L x Q_m x Q' for each part, the bounds are
   E_ACK <= 16,384 in coded mode, N_L x Q_m x Q'_ACK,rvd <= 16,384 in
   reserved mode, and 64 x ceil(E_CSI1 / 64) + E_CSI2 <= 16,384.

UCI payload (type 4, 1 + ceil(A/32) words)
   Header ``[19:18]`` part (0 HARQ-ACK, 1 CSI part 1, 2 CSI part 2) and
   ``[10:0]`` A, the payload length in bits. Payload bit a_i is bit
   ``i mod 32`` of word ``1 + i / 32``. Bits above a_(A-1) are ignored.
   The payload belongs to the slot of the current grant. A payload for a
   part the grant does not expect, or for a part already received, sets
   ``stat_err[5]`` and changes nothing else. A payload for an expected
   part with A outside 3 to 1,706, or whose polar code block has fewer
   usable positions than K plus its parity-check bits, is encoded as all
   zeros with ``stat_err[5]`` set, so that the slot keeps its length.

   A payload of the wrong length is discarded with ``stat_err[0]`` and no
   other flag, except as follows, and an owed part is owed again. When the
   part is expected and not yet received and A is in range, the packet has
   already started the part's job at its header, and the job runs to its
   end on the words received, with zeros for missing ones. If that job
   finds the polar code block too small, it sets ``stat_err[5]`` as well.
   For example, A = 100 against E = 80 sent with two of its four payload
   words sets both flags, while A = 40 sent one word short sets only
   ``stat_err[0]``. A payload whose ``pkt_last`` comes with its header,
   while A is not 0, starts no job and sets only ``stat_err[0]``.

HARQ-ACK (type 5, one word)
   The late HARQ-ACK of a grant in reserved mode. ``[19]`` absent: the
   reserved REs keep the data and CSI part 2 placed on them. ``[18]`` two
   bits, ``[16]`` a_0, ``[17]`` a_1, ``[15:0]`` Q'_ACK, the REs of the
   actual payload, at most Q'_ACK,rvd. Q'_ACK = 0 without ``absent``
   punctures nothing. The packet may come before the slot's payloads. A
   HARQ-ACK packet for a grant in another mode, or a second one, is
   discarded with ``stat_err[0]`` set.

Ordering rule
   A slot's packets are its grant, then its UCI payloads in any order,
   then, for a grant in reserved mode, its HARQ-ACK packet. The HARQ-ACK
   packet of slot N must come before any packet of slot N+1, because the
   symbols with reserved REs are not sent to the IFFT before the HARQ-ACK
   is merged or declared absent. If a packet with another slot tag arrives
   while slot N's HARQ-ACK is still awaited, the HARQ-ACK is declared
   absent, ``stat_err[3]`` is set and the packet is then processed. The
   same header, and the header of any grant, also ends the wait for the
   slot's missing UCI payloads: each missing part is encoded as zeros with
   ``stat_err[5]`` set. The port therefore never waits on its own later
   words, not even after a lost payload or a reused tag. Configuration and
   sequence load packets take part in this rule like any other packet.

Shared-channel stream
---------------------

The stream carries the LDPC encoder's rate-matched bits of one slot in
transmission order, 64 a beat, bit 0 first. The slot's bit count is
G_SCH = N_L x Q_m x (data REs of the slot), which the block derives from
the grant. A slot with G_SCH = 0 takes no beats. ``sch_tlast`` marks the
beat that holds the last bit, and the bits above it in that beat are
ignored. The block accepts beats ahead of the symbol it assembles, up to
1,026 beats (65,664 bits). A ``sch_tlast`` before the expected beat
ends the slot's data early: that beat's bits are used and the missing
bits are taken as 0, and ``stat_err[4]`` is set. If the expected last beat
comes without ``sch_tlast``, ``stat_err[4]`` is set and the beats after it
are discarded up to the next ``sch_tlast``. A grant that arrives while
beats are discarded waits for that ``sch_tlast``. After a slot's last beat
the block takes at most one beat of the next slot and holds it until that
slot's grant.

IFFT stream
-----------

Each PUSCH symbol of a slot is sent in full, layer 0 first and then
layer 1, each layer as 6 x prb_count beats in rising subcarrier order.
A beat carries two REs of one layer:

========== ================================
Bits       Content
========== ================================
15:0       I of the lower RE
31:16      Q of the lower RE
47:32      I of the higher RE
63:48      Q of the higher RE
========== ================================

I and Q are two's complement, 8,192 times the normalized constellation
point of 38.211 clause 5.1, rounded to nearest (QPSK 5,793, 256QAM corner
9,424). Every DMRS
RE is sent as zero, and so is every RE of a DMRS symbol without data
(the IFFT inserts the DMRS sequence itself). ``ifft_tlast`` marks the last
beat of each layer.

========= ========================================================
tuser bit Meaning
========= ========================================================
3:0       PUSCH symbol index l
4         layer
5         the symbol carries DMRS
6         aborted: this beat closes a layer cut short by a core reset,
          its data is zero and the layer is to be discarded
7         first beat of the slot
========= ========================================================

An aborted beat keeps bits 5:0 of the beat before it, so it names the
symbol, layer and DMRS flag of the layer it closes, and its bit 7 is 0.

``ifft_tvalid`` stays high until the beat is taken. ``ifft_tready`` may fall
in any cycle, and no beat is lost or repeated.

Status
------

========== ============================================================
stat_err   Set by
========== ============================================================
0          malformed packet, unknown type or unexpected HARQ-ACK packet
1          grant rejected
2          HARQ-ACK packet with Q'_ACK above Q'_ACK,rvd (Q'_ACK,rvd is used)
3          HARQ-ACK declared absent because another slot's packet came
4          shared-channel stream shorter or longer than G_SCH
5          UCI payload rejected
6          IFFT layer aborted by a reset
7          reserved, reads 0
========== ============================================================

``stat_irq`` is high while any enabled ``stat_err`` bit is set, or after an
enabled slot completion until the next clear. It follows the flag or the
``stat_slot_done`` pulse that sets it in the same cycle. A configuration
packet takes effect when the parser decodes its header, which can be long
after the port took it, but always before the port accepts the second word
after it. A flag raised by a packet is set within 64 core cycles after the
port accepts the second word after the word that raises it.
``stat_err[4]`` and a job's ``stat_err[5]`` are set within 64 core cycles
after the later of the slot's ``stat_slot_done`` and the beat that shows
the stream error. ``stat_err[6]`` is set within 200 core cycles after the
later of the aborted beat and the core domain's release.

``stat_slot_done`` pulses for one cycle when a slot's last IFFT entry has
been handed to the output FIFO, and ``stat_slot`` shows that slot's tag from
the same cycle. At that point the slot's last beat has not been taken yet,
and at most 18 of its beats are still to come: 16 in the FIFO, one in the
mapper's skid register and one in the output register.

``stat_busy`` rises 22 core cycles after the edge that accepts the grant's
last word (edge 31 in the release latency example of the ULTX
specification, Clocks, resets and test), unless the grant waits for the
previous slot. A rejected grant leaves it low. It stays high while the
slot is encoded, assembled and read out, including the cycle of its
``stat_slot_done``, and falls in the next cycle unless a later slot is
already in progress.

Where requests meet
-------------------

======================================= ======================================
Requests                                Outcome
======================================= ======================================
Multiplexer write and late HARQ-ACK     the merge of a symbol starts only after
merge on one grid word or bank          the multiplexer has written the
                                        symbol's last word, including the
                                        packer's open word, so the merge always
                                        follows the data write
Late HARQ-ACK merge and readout on one  readout of a symbol with reserved REs
grid bank                               starts only once the merge is done or
                                        the HARQ-ACK is declared absent
Multiplexer write and readout on one    cannot meet: a bank is written or read,
grid bank                               never both (ping-pong)
Encoder write and multiplexer read of   cannot meet: payloads of slot N+1 wait
the ACK and CSI memories                until slot N's multiplexing has ended
Multiplexer read and stream write of    the stream write wins; the multiplexer
the shared-channel buffer               reads ahead into a prefetch register and
                                        a word is read only once written
Sequence load and UCI job on the        the load waits for the job
reliability memory
HARQ-ACK packet and next slot's packet  the HARQ-ACK must come first (ordering
                                        rule); otherwise it is declared absent
======================================= ======================================

Resets
------

Each reset pin is asynchronous at assertion and must be held low for at
least 20 ns (9.8 out_clk cycles and 21.2 core_clk cycles) with both clocks
running. The pins may be asserted together or alone.

* ``core_rst_n`` resets the core domain and empties the output FIFO. Beats
  that the output domain has loaded before the reset has crossed into it,
  at most 4, still leave in order. If a layer is still open after them,
  the output domain closes it with one aborted beat of zero data with
  ``ifft_tlast`` and ``ifft_tuser[6]`` set, and sends nothing more until a
  new slot starts at its symbol 0, layer 0.
* ``out_rst_n`` resets the output domain and, through its synchronizer,
  the whole core domain as well, so the slot in progress is dropped and
  software sends it again.

After the pins rise, ``pkt_ready`` returns at a fixed core_clk edge, and
``sch_tready`` stays low until the next slot's grant has been accepted,
because the shared-channel buffer takes beats only for a granted slot. The
ULTX specification gives both latencies (Clocks, resets and test). A
``stat_err[6]`` raised by the reset's aborted beat is set once the core
domain has left the reset, unless ``out_rst_n`` falls before then. While a
domain is in reset, its ports accept nothing: ``pkt_ready`` and
``sch_tready`` fall, or ``ifft_tvalid`` falls, as soon as the pin falls.
The reliability memory keeps its contents through either reset and through
a scan test, and software reloads the sequence only after power-up. Every
other register whose value can reach a port before it is next loaded is
cleared.

Scan
----

Entry: raise ``scan_mode``, then ``scan_en``. Exit: lower ``scan_en``,
hold both reset pins low for the minimum length with both clocks running,
lower ``scan_mode`` while the resets are still low, then release the
resets. Every SRAM wrapper holds its macro's chip enable low while
``scan_mode`` is 1, so neither shift nor capture writes a memory.
