Reference model
===============

The reference model is a Python implementation of ULTX written from the
ULTX specification, the ULTX interface document, 38.212 and 38.211. It is
the second implementation of the specification, and the testbench judges
the RTL against it. Given a packet stream and the shared-channel stream,
it gives the IFFT beats the block must send, the final status and the
grid words of every symbol. It does not model cycles, so it says nothing
about when a beat leaves, only which beats leave and in what order.

The model needs Python 3.11, numpy and py3gpp. The NR polar reliability
sequence (38.212, Table 5.3.1.2-1) is read at run time from py3gpp, which
keeps it as the frozen-position table of its helper module. The other
short tables (the Reed-Muller basis, the sub-block interleaver pattern and
the CRC polynomials) are typed into ``model/nr_coding.py``.

Modules
-------

======================== ====================================================
File                     Contents
======================== ====================================================
``nr_coding.py``         CRC6 and CRC11, Reed-Muller (32, A), polar coding
                         with parity-check bits, rate matching, channel
                         interleaver, 1- and 2-bit HARQ-ACK with placeholders
``nr_phy.py``            Gold sequence, scrambling with placeholders,
                         constellation mapping scaled by 8,192, layer split
``ultx_model.py``        grant checks, the clause 6.2.7 distribution
                         (``Layout``), one slot's g, grid words and beats
                         (``Slot``), and the packet and stream rules
                         (``Block``)
``packets.py``           packet words of every type, built and decoded
``vectors.py``           the command that turns a case file into vector files
``check_independent.py`` comparison with py3gpp
``test_model.py``        self-tests on hand-worked examples and the error
                         rules
======================== ====================================================

The modules import each other by plain name, so a script that uses them
puts ``model/`` on ``sys.path`` first. A unit test of the multiplexer or
the grid can build a ``Slot`` from a grant dict and its own coded streams
(``ack_coded``, ``csi1_coded``, ``csi2_coded`` and ``sch_bits``) and read
``distribution()``, ``reserved()``, ``g_bits()``, ``grid()`` and
``beats()``. ``grid(merged=False)`` gives the words the multiplexer
writes, before the late HARQ-ACK merge.

Running it
----------

::

    python3 model/vectors.py tests/cases/NAME.json OUTDIR
    python3 model/check_independent.py
    python3 model/test_model.py

``vectors.py`` exits with a non-zero code on any error in the case or the
model. The two check scripts print one line per check and close with
"N passed, M failed", and exit non-zero when a check fails.

Case files and packet order
---------------------------

A case becomes one packet stream in this order: the configuration packet
if the case has one, the sequence load if asked for, and then for every
slot its grant, its raw packets, its UCI payloads (HARQ-ACK, CSI part 1,
CSI part 2) and its late HARQ-ACK packet. The schema and its extensions
are described at the top of ``vectors.py``.

Payload bits and shared-channel bits come from Python's ``random.Random``
seeded with the string ``ultx-SEED-INDEX-STREAM``. Here INDEX is the
position of the slot in the case's list, not its tag, and STREAM is
``ack``, ``csi1``, ``csi2`` or ``sch``. For example slot 0 of a case with
seed 1 draws its CSI part 1 payload from ``ultx-1-0-csi1``. The stream of
a slot carries G_SCH bits followed by random filler up to the end of its
last beat. Extra beats are random, and short streams drop beats from the
end.

Vector files
------------

============ ========= =====================================================
File         Digits    Line contents
============ ========= =====================================================
pkt.hex      9         [31:0] word, [32] pkt_last, [33] hold (every word of a
                       HARQ-ACK packet that the bench sends when it chooses),
                       [34] merge (a HARQ-ACK packet that punctures REs of a
                       slot that is assembled, so it gets one
                       ``stat_ack_merged`` pulse)
sch.hex      17        [63:0] sch_tdata, [64] sch_tlast
ifft.hex     19        [63:0] ifft_tdata, [64] ifft_tlast, [72:65] ifft_tuser
expect.hex   8         [7:0] final stat_err, [15:8] stat_slot of the last
                       completed slot, [31:16] slots completed
sizes.hex    8         line counts of pkt.hex, sch.hex, ifft.hex and
                       slots.hex
slots.hex    8         one line for each accepted grant in order: [31] the
                       slot completes, [23:8] the line of its last beat in
                       ifft.hex, [7:0] its tag
grid.txt     text      slot number, symbol, layer, bank pair (0 for A), word
                       address, word before and after the merge, all in hex
============ ========= =====================================================

The bank pair in ``grid.txt`` assumes that the multiplexer starts in pair
A after reset and alternates on every data-carrying symbol, across slots.

Decisions where the documents are silent
----------------------------------------

Rounding
   I and Q are 8,192 times the normalized point, rounded to nearest. The
   256QAM corner is then 9,424 (8,192 x 15 / sqrt(170) = 9,424.47), one
   less than the value quoted in the ULTX interface document.

Grant checks
   A grant is rejected when a DMRS mask bit is set at or above
   ``symbols``, when ``q_ack`` is 0 in reserved or coded mode, when
   ``cdm_groups`` is 0 or is 3 with DMRS type 1, and when ``ack_mode`` is 3.
   ``q_ack`` is ignored when ``ack_mode`` is 0, and ``prb_start`` is not
   checked. The UCI REs fit when Q'_ACK (or Q'_ACK,rvd) is at most the UCI
   REs from l1 on, Q'_CSI1 is at most the UCI REs left by the HARQ-ACK or
   reserved REs, and Q'_CSI2 is at most the UCI REs left by a coded
   HARQ-ACK and CSI part 1. These are exactly the conditions under which
   every PLACE step finds its REs. When no symbol without DMRS follows the
   first DMRS symbol, no UCI RE lies from l1 on.

Current grant
   Payloads and the HARQ-ACK packet belong to the last accepted grant. A
   rejected grant leaves no current grant, so its payloads set
   ``stat_err[5]`` and its HARQ-ACK packet sets ``stat_err[0]``, and the
   stream carries no beats for it.

Payloads
   A payload for a part the grant does not expect, or for a part already
   received, sets ``stat_err[5]`` and changes nothing else. A payload for
   an expected part is encoded as zeros with ``stat_err[5]`` when A is
   outside 3 to 1,706, or when a polar code block has fewer usable
   positions than K plus its parity-check bits (a very small E). A payload
   of the wrong length sets ``stat_err[0]`` and no other flag, except as
   follows, and an owed part stays owed. When it has at least one payload
   word, its part is open and A is in range, it also sets ``stat_err[5]``
   if its polar code block does not fit, because the parser starts the job
   at the header and the job reports the misfit whatever the packet's
   length (ULTX interface, UCI payload).

Waits that never end
   At the header of a packet with another slot tag, or of any grant, the
   current slot stops waiting. Missing UCI parts are encoded as zeros with
   ``stat_err[5]``, and an awaited HARQ-ACK is declared absent with
   ``stat_err[3]``. The ordering rule of the ULTX interface document
   covers only the second half and only another tag, and without the rest
   the port would deadlock on a lost payload or a reused tag. Because the
   rule acts at the header, a packet that later proves malformed also
   ends the waits.

Late HARQ-ACK
   A HARQ-ACK packet that is not absent but has Q'_ACK = 0 punctures
   nothing and sets no flag. A HARQ-ACK packet is accepted even when the
   slot still waits for payloads. When a reserved-mode slot's HARQ-ACK
   never arrives, the readout stops before the slot's first reserved
   symbol, the slot does not complete, and the expected beats end there.

Shared-channel stream
   A slot with G_SCH = 0 takes no beats. A stream error is counted at the
   slot's grant in packet order, so a configuration packet that clears
   ``stat_err`` clears it only when it comes later in the stream. Cases
   should not rely on a clear that races the stream.

Other
   ``stat_irq`` is not modelled, because it depends on when a slot
   completes relative to later packets. The model encodes with the
   sequence of the last sequence load, or with py3gpp's sequence when the
   case loads none. E_r is E / C rounded down, which is exact because E is
   even.

Independent checks
------------------

``check_independent.py`` compares the model with py3gpp where py3gpp has
a matching function. py3gpp covers neither parity-check bits nor
puncturing, shortening or the coded-bit interleaver, so the polar checks
use only blocks with K >= 31 and E >= N.

================================ =============================================
Compared with py3gpp             Function
================================ =============================================
CRC6 and CRC11                   ``nrCRCEncode``
polar information set and        ``nrPolarEncode``
transform, E >= N
sub-block interleaver and        ``nrRateMatchPolar``
repetition
CRC, polar and rate matching     the three above in a chain
Gold sequence                    ``nrPRBS``
QPSK to 256QAM mapping           ``nrSymbolModulate``
layer split                      ``nrLayerMap`` (sizes only)
beats of a slot without UCI      ``nrPRBS`` and ``nrSymbolModulate``, with the
                                 layer mapping of 38.211 clause 7.3.1.3
================================ =============================================

Nothing independent was available for the following, which are covered
only by the hand-worked cases in ``test_model.py``: the parity-check bits
and the puncturing and shortening sets of clause 5.3.1.2, the channel
interleaver, segmentation, the Reed-Muller table, the 1- and 2-bit
HARQ-ACK code, the clause 6.2.7 distribution, the DMRS data subcarriers,
the placeholder rules of scrambling, the grid format, the beat and tuser
packing, the packet formats and the error rules. The reliability sequence
is py3gpp's own, so it is only checked to be a permutation of 0 to
1,023.
