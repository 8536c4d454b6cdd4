ULTX verification
=================

The top-level testbench (``tb/ultx_tb.sv``) drives ``ultx`` through its
pins only and checks every IFFT beat against the reference model. It was
written from the ULTX specification and the ULTX interface document, not
from the RTL. Sign-off builds it with Verilator and runs it once for each
entry of the bench's plusargs, so one run is one ``+test=NAME``.

How the bench works
-------------------

A run plays one or more cases. A case is a JSON file in ``tests/cases/``
that describes a packet stream and its slots, and the reference model
turns it into vector files (``make vectors`` writes them to
``tb/vectors/NAME/``). The vectors hold the reliability sequence, so they
are generated and never committed.

For each case the bench holds both reset pins low for 20 ns, loads the
case's vectors meanwhile, and then offers the first packet word and the
first stream beat from the first cycle after the pins rise. After that it
does the following:

* It sends ``pkt.hex`` on ``pkt_`` and ``sch.hex`` on ``sch_``, keeping
  each word until it is taken. Some runs add random idle cycles between
  transfers, and idle cycles carry random data.
* It holds back a word marked "hold" (a late HARQ-ACK) until the run's
  release rule allows it (see below).
* It drives ``ifft_tready`` in the run's pattern and compares each beat
  taken with the next line of ``ifft.hex`` (``tdata``, ``tlast`` and
  ``tuser``). On a mismatch it prints the beat index, the expected and
  the seen beat, and then ``BENCH FAIL``.
* It follows the status outputs at every core edge: each
  ``stat_slot_done`` against the slot list in ``slots.hex``, each
  ``stat_ack_merged`` against the HARQ-ACK words that ``pkt.hex`` marks as
  merging, and ``stat_irq`` and ``stat_busy`` against the rules of the
  ULTX interface (Status).
* Once every word, beat and slot is through, it waits 200 cycles and
  compares ``stat_err``, ``stat_slot`` and the number of
  ``stat_slot_done`` pulses with ``expect.hex``. It also checks that
  ``stat_busy`` is low and that ``stat_irq`` follows the interrupt
  enables of the case's configuration packet.

The core clock takes its period from ``+period_ns``. ``out_clk`` runs at
2.034 ns with a start phase drawn from the run's seed, so each run meets
the clock-domain crossing at other phases. ``+seed=N`` and
``+out_phase_ps=N`` override the defaults. A run stops with
``BENCH FAIL`` when nothing moves on any port for 12,000 core cycles, and
a watchdog ends it after a fixed simulated time.

The pins are driven on the falling edge of their clock and sampled on the
rising edge, so the bench sees what a flop at the pin would see. The bench
also runs in Icarus (``iverilog -g2012``), where its checks for unknown
values have effect.

Checks on every run
-------------------

============================================ ===================================================
Check                                        When
============================================ ===================================================
each beat equals the model's, in order,      every beat taken
none lost, repeated or extra
an offered beat stays, with ``tdata``,       every ``out_clk`` edge out of reset (an
``tlast`` and ``tuser`` unchanged, until     immediate assertion that fails the run)
taken
``pkt_ready`` and ``sch_tready`` low while   5 ps after a pin falls and at every core edge
either reset pin is low
``ifft_tvalid`` low while ``out_rst_n`` is   5 ps after the pin falls and at every ``out_clk``
low                                          edge
no unknown value on a control output, nor    every edge after the first reset (meaningful in a
on ``ifft_`` data while ``ifft_tvalid`` is   four-state simulator only)
high
``stat_slot_done`` and ``stat_ack_merged``   every core edge
last one cycle
final ``stat_err``, ``stat_slot`` and slot   end of each case
count equal ``expect.hex``
``stat_busy`` high at some time while a      during and at the end of each case
case's slots run, low at its end, and
``stat_irq`` as enabled
``pkt_ready`` high 8 cycles after the reset  errors run, after each reset, with nothing offered
pins rise
``pkt_ready`` first high at core edge 4      every reset pulse
after the reset pins rise
first ``sch_`` beat at core edge 33 after    every reset pulse whose next case starts with a
the reset pins rise                          grant and runs without gaps
``stat_irq`` equal to the enabled            every core edge out of reset; while a
``stat_err`` bits or a pending slot          configuration word waits in the port, the old or
completion                                   the new enables
``stat_busy`` high from a slot's first beat  every core edge out of reset
to its ``stat_slot_done``, and low from the
edge after the last slot's pulse when no
later grant was accepted
``stat_slot`` equal to the slot's tag, the   every ``stat_slot_done`` pulse
slot's last beat not yet taken, at most 18
of its beats still to come
one ``stat_ack_merged`` for each HARQ-ACK    every pulse, and at the end of each case
word marked as merging, paired in order,
and none without one
uncontended merge within 8 core edges of     every merge of a word held back and sent by the
its word                                     quiet rule
aborted beat with ``tuser[5:0]`` of the      every aborted beat
beat before it and ``tuser[7]`` low
============================================ ===================================================

Runs
----

The review findings are those of the ULTX design review (R1 to R11). The
second-review cases are listed after the table.

==================== ============================== ========================================= ==========
Run                  Cases                          What it covers                            Findings
==================== ============================== ========================================= ==========
workload             ``workload``                   273 PRBs, two layers, 256QAM, five full   R8
                                                    data symbols after a DMRS symbol without
                                                    data, coded HARQ-ACK and both CSI parts.
                                                    ``ifft_tready`` always high. Prints both
                                                    throughput figures and gives the activity
                                                    for power
layers_qm            ``layers_qm``                  one and two layers at every Qm, DMRS       R5
                                                    symbols with and without data, random
                                                    ``ifft_tready`` (90%)
uci                  ``uci``,                       A from 12 to 19 with E on each side of     R4
                     ``uci_spans``                  K + 189, Reed-Muller A = 3 to 11, CRC11
                                                    from A = 20, segmentation by A (1,013)
                                                    and by A and E (360 and 1,088, and 359
                                                    unsegmented), an odd segmented A, slots
                                                    with and without each part, and at
                                                    N = 1,024 a CSI part 1 of A = 65 and
                                                    E = 1,104 (repetition), a punctured CSI
                                                    part 2 of A = 265 and E = 636, and a
                                                    shortened CSI part 1 of A = 690 and
                                                    E = 704. The second case has placement
                                                    steps whose span is one RE, or none with
                                                    REs still to place. CSI part 1 takes the
                                                    last RE of a symbol after a coded
                                                    HARQ-ACK on one and on two PRBs and
                                                    after 11 reserved REs, and CSI part 2
                                                    the last RE after the HARQ-ACK and CSI
                                                    part 1 and after CSI part 1 alone
dmrs                 ``dmrs``                       DMRS type 1 with one and two CDM groups,
                                                    type 2 with one, two and three, DMRS in
                                                    mid-slot, a double DMRS symbol and a
                                                    slot whose only DMRS symbol is its last
late_ack             ``late_ack``                   HARQ-ACK sent when the block is quiet:     R1, R2, R3
                                                    650 reserved REs at d = 1 (the figure),
                                                    one and two bits at every Qm, Q'_ACK
                                                    below Q'_ACK,rvd with CSI part 2 on
                                                    reserved REs, absent, Q'_ACK = 0,
                                                    sparse reserved REs (d = 24), a HARQ-ACK
                                                    packet ahead of the slot's payload,
                                                    16,384 reserved bits (the ACK memory's
                                                    bound) over two symbols, reserved REs in
                                                    word 32 of both bank pairs, and a DMRS
                                                    symbol with data between two reserved
                                                    symbols, which the merge must leave alone
late_ack_contended   ``late_ack_contended``         HARQ-ACK sent before the multiplexer       R2
                                                    starts and at 0 to 70 cycles after its
                                                    first symbol, while readout sends earlier
                                                    symbols. The reserved REs reach the last
                                                    word of their symbols, so some arrivals
                                                    find them in the packer's open word
backpressure         ``backpressure``,              ``ifft_tready`` toggling every cycle for   R5
                     ``random_slots``               the first third of each case's beats,
                                                    random for the second and in random
                                                    bursts for the last, with gaps on
                                                    ``pkt_valid`` and ``sch_tvalid``. The
                                                    second case holds 24 random valid slots
                                                    (1 to 34 PRBs, 2 to 14 symbols, every
                                                    DMRS configuration, random masks, UCI
                                                    parts and HARQ-ACK modes)
errors               ``errors_grant``,              grants rejected with ``stat_err[1]``       R1
                     ``errors_packet``,             (reserved set one RE above the bound,
                     ``errors_order``,              coded HARQ-ACK and CSI above their
                     ``errors_stream``,             bounds, part 2 without part 1, no DMRS,
                     ``errors_stream_zeros``,       274 PRBs, UCI that does not fit),
                     ``errors_stream_wait``,        malformed packets (among them payloads
                     ``errors_payload``,            one and three words short), the ordering
                     ``errors_length_short``,       rule, Q'_ACK above Q'_ACK,rvd, a second
                     ``errors_length_long``         HARQ-ACK, a stream short by three beats
                                                    and one long by four, a stream that ends
                                                    after 2 of 1,092 beats with 69,760 bits
                                                    missing (more than the buffer's 512
                                                    words), which must all go out as zeros
                                                    after a slot of random data, a stream 300
                                                    beats too long whose next grant is
                                                    accepted while the extra beats are still
                                                    being discarded, so the grant waits for
                                                    their ``sch_tlast`` and the beat after it
                                                    starts the new slot, payload errors, a
                                                    lost payload and a segmented payload with
                                                    E_r = 1. The last slot gets both CSI
                                                    parts with A out of range and no later
                                                    packet, so only their zero jobs can start
                                                    it. A payload too large for its E, sent
                                                    one word short and then one word long,
                                                    each in a case of its own, must set
                                                    ``stat_err[0]`` and ``stat_err[5]``. Each
                                                    case enables other interrupts, and
                                                    ``errors_packet`` checks that a two-word
                                                    configuration packet changes none. A
                                                    reset separates the cases, so each final
                                                    ``stat_err`` is checked alone, and the
                                                    ports stay idle for 8 cycles after it


reset_core           ``reset_traffic``,             eleven ``core_rst_n`` pulses of 20 ns,     R6
                     ``reset_after``                each followed by a whole slot checked
                                                    against the model (see Resets)
reset_out            same                           the same with ``out_rst_n`` alone          R6
reset_both           same                           the same with both pins together           R6
scan                 ``scan_before``,               scan entry, a sequence load of wrong       R7
                     ``scan_after``                 entries sent while ``scan_mode`` is 1,
                                                    shift and capture with random inputs,
                                                    exit in the specification's order, then
                                                    a polar-coded slot without a new
                                                    sequence load
==================== ============================== ========================================= ==========

Second-review cases:

================================================== ============================================
Case                                               Run
================================================== ============================================
1-bit HARQ-ACK with Q'_ACK below Q'_ACK,rvd        late_ack (slots 2, 5 and 10), late_ack_contended
punctures only the REs of the second step
DMRS symbol with data                              dmrs, layers_qm, reset_traffic
reset while a unit's clock is gated off            reset runs: bank wait and idle points
next slot's packet before the HARQ-ACK             errors (``errors_order``)
one domain alone reset in mid-layer                reset_core, reset_out
leaving scan mode in the specification's order     scan
================================================== ============================================

Build at LANES = 8
------------------

Sign-off builds the bench at the default LANES = 4. ``make bench-lanes8``
builds it again with the define ``ULTX_TB_LANES`` set to 8, which the
bench passes to ``dut`` as LANES, and runs ``+test=lanes_tail``, which is
not among sign-off's runs. CI runs it as part of ``make ci``.

The run plays ``lanes_tail_pair`` and then ``lanes_tail_random``, with
``ifft_tready`` always high and no gaps. Their two-layer slots have one
PRB and end in a DMRS type 2 symbol with two CDM groups, so the last
symbol holds four data REs a layer and takes one multiplexer cycle at
LANES = 8. With three or more symbols that beat waits in the grid's input
register for a bank pair that the readout still holds, while the parser
already accepts the next grant, which the bench offers right after the
slot's words. The beat must still be written with its own slot's Qm and
layer count. ``lanes_tail_pair`` is a QPSK slot of three symbols (tag
194) followed by a one-layer 256QAM slot (tag 195). ``lanes_tail_random``
holds 32 such pairs with a random Qm and 3 to 6 symbols, each followed by
a random slot, 19 of which have one layer. Both cases also pass at
LANES = 4.

Late HARQ-ACK release
---------------------

The model marks a late HARQ-ACK word "hold", and the run decides when to
send it. In ``late_ack`` and by default the word goes out once the
multiplexer has started on the slot (a rise of ``stat_mux_sym`` after the
grant) and the block has then been still: no transfer on any port and no
edge of ``stat_mux_sym`` for 64 cycles with the flag low, or for 512
cycles with it high. The second form covers a multiplexer that holds the
flag while it waits for a bank that only the merge can free. For the
first slot of ``late_ack`` the reserved symbols are then in the grid and
the readout waits for the merge, so nothing else is pending.

In ``late_ack_contended`` the word of the i-th held packet is sent a set
number of cycles after the first rise of
``stat_mux_sym`` that follows the slot's grant. The first is sent at
once, before the multiplexer starts, and the others at 0, 5, 10, 16, 22,
29, 36, 44, 52, 61 and 70 cycles. A held word whose condition has not
come after 10,000 cycles is sent anyway, and the bench prints a line when
that happens.

The model marks every HARQ-ACK word that punctures REs of a slot it
assembles (``pkt.hex`` bit 34), and the bench queues the accepting edge of
each such word. A ``stat_ack_merged`` pulse takes the oldest queued word,
a pulse with none queued fails the run, and so does a word still queued at
the end of its case. A word accepted in the same cycle as a pulse is
queued after it, because its own merge is at least 7 edges away. The bench
prints the count for every merge. A word held back and sent by the quiet
rule meets no contention, so its merge is judged against the limit of 8.
The others (every word of ``late_ack_contended``, and a HARQ-ACK sent
before its slot's symbols are assembled) wait for the multiplexer by
design and are printed with "contended, not judged".

Figures
-------

============================== ==================================================================
Figure                         How it is measured
============================== ==================================================================
``symbol_cycles``              width in core cycles of the first ``stat_mux_sym`` pulse of the
                               workload, which is its first 273-PRB data symbol and goes into a
                               free bank pair (goal 1,722)
``symbol_interval_cycles``     time between the first beats of the last two symbols on ``ifft_``,
                               in core cycles (about 7,068, set by the readout)
``late_ack_cycles``            core edges from the edge that accepts the first HARQ-ACK word of
                               ``late_ack`` to the edge of the macro write, which is one after the
                               edge that sets ``stat_ack_merged`` (limit 8)
============================== ==================================================================

The late HARQ-ACK figure counts from the accepting edge (edge 0) to the
first edge at which ``stat_ack_merged`` is sampled high. With the
specification's pipeline the flag is set at edge 6 and sampled high at
edge 7, the edge of the macro write, so the figure is 7. The figure is
the first judged merge of ``late_ack``, and every judged merge of every
run must also be within the limit. In ``late_ack`` all ten judged merges
take 7 edges, and the HARQ-ACK sent ahead of its slot's payload merges
532 edges after its word, once its symbol is written.

Resets
------

Each reset run repeats the traffic case ``reset_traffic`` eleven times,
with a 20-ns pulse of its pin or pins at a different point each time:

* eight times in mid-layer, after a random beat that does not end a
  layer, delayed by 0 to 5.4 ns in steps of 0.77 ns, so the pulse starts
  in each cycle of a FIFO transfer;
* once while the multiplexer waits for a free bank, with
  ``ifft_tready`` held low until two symbols are assembled and nothing
  has moved for 300 cycles;
* once in the middle of the second grant packet;
* once with the block idle after the whole case has been checked. The
  case ends with a slot of twelve beats, so the FIFO's entries still hold
  a first beat of a slot (``tuser[7]``), which must not come out again
  after the reset.

``ifft_tready`` is random (80%) during the traffic. From the pulse on it
is held high, and the next case, ``reset_after``, is offered from the
first cycle after the pins rise. That slot must come out from symbol 0,
layer 0 and match the model, so the reliability memory has survived the
reset. After ``core_rst_n`` alone, beats already on their way may finish
the layer that was open. Otherwise the open layer must end, within 40
``out_clk`` cycles of the pin rising, with one beat of zero data, ``tlast``
and ``tuser[6]``. After ``out_rst_n`` no aborted beat may appear.

The bench checks the release latency of the ULTX specification (Clocks,
resets and test) after every pulse. ``pkt_ready`` must first be sampled
high at core edge 4, and the first beat of ``reset_after`` must be
accepted at edge 33. The reset that starts every case is checked the same
way, the beat only where the case starts with a grant and runs without
gaps. Each of the core domain's two synchronizers needs its one-pin run,
since with both pins low the other one also holds the domain in reset.

The core reset clears ``stat_err`` while the output domain sends the
aborted beat, so we take the rule that ``stat_err[6]`` is set once the core
domain has left that reset, unless ``out_rst_n`` falls before then, which
no run does. The bench requires the flag to rise during ``reset_after``
exactly when an aborted beat was seen. ``reset_after`` ends with a
configuration packet that clears ``stat_err``, and the flag must then stay
clear, since the abort happened only once.

The scan run raises ``scan_mode``, then ``scan_en``, and runs both clocks
at 10 ns. The RTL has no scan chains, so its parser and encoder keep
working, and the bench first sends a whole sequence load with wrong
entries (entry k = k) on ``pkt_``. Six shift bursts of 40 cycles follow,
each with a capture cycle after it, while every input toggles at random.
The bench then lowers ``scan_en``, holds both reset pins low for 20 ns,
lowers ``scan_mode`` halfway through, and releases the pins. The polar
slot that follows only matches the model if the reliability memory still
holds the sequence loaded before the scan, so this run checks that the
wrappers keep the memories shut while ``scan_mode`` is 1 and that the exit
leaves the block clean. Shifting through the chains of the netlist is a
separate script.

Simulations of the netlists
---------------------------

Sign-off runs the bench on the synthesized and the final netlist from
three random start states and from all ones. Its power check takes the
switching activity from the ``workload`` run on the final netlist, the
run it picks by name because the sign-off configuration names no other.
It needs the activity of 95% of the pins, clock pins included, and the
reports of run R09 give 100% of 331,314 pins at 36.2 mW (TT).
Two more simulations of our own run in ``make signoff``, since sign-off
makes neither:

* The scan shift simulation (``scripts/run_scan_shift.sh``) traces the 20
  chains from the netlist itself, through lockup latches, buffers and
  inverters, with each flop's inversion (SDFH has only QN). It raises
  ``scan_mode`` and then ``scan_en``, loads a random pattern, unloads it
  while loading a second, captures once and unloads again, comparing every
  bit at every ``scan_out`` and failing on any unknown bit. Every SRAM
  model is filled before and compared after shift, capture and the scan
  exit (review R7).
* The four-state simulation (``scripts/run_four_state.sh``, Icarus) starts
  from unknown state with idle inputs, holds both resets low for 20 ns,
  and fails if any control output (``pkt_ready``, ``sch_tready``, the
  ``stat_*`` outputs, ``ifft_tvalid``, ``ifft_tlast``, ``ifft_tuser``) is
  X or Z from 8 core cycles after the release for 400 core cycles.

Each was seen to fail on a bad netlist: one SI skipping a flop, one SE
tied low, a scan output tied low, an expected bit flipped, an SRAM
written during shift, and a control output's flop fed an X.

Clock gates during idle time
----------------------------

The sign-off bench may read only the pins, and a clock gate that is open
when it should be off changes nothing there. ``make gate-idle``
(``scripts/run_gate_idle.sh``, also part of ``make unit`` and
``make signoff``) therefore builds the bench on the RTL with a monitor
(``tb/gate_monitor.sv``) bound into it, which watches the output of every
``ultx_clock_gate``, 35 in all. After 16 core cycles with both resets
high, scan off, no valid on any port and ``stat_busy`` low, an edge on
any gated clock fails the run, as the ULTX specification's clock gating
rule requires. Each of the twelve runs must pass and must have watched
some idle time. They watch 184 to 2,246 idle cycles, mostly the 200
cycles that close every case.

The monitor was seen to fail on the RTL with the 256x128 wrappers' test
enable tied to 1, with the shared-channel buffer's gate enable tied to 1
and with the late path's busy flag stuck at 1, which keeps the grid's
gate open. With the test enable of every gate tied to 1 the bench itself
fails, because each FIFO entry is loaded by its own gated clock.

Mutants that no test can catch
------------------------------

Sign-off draws mutants of the RTL and requires the runs to catch most of
them. The current draw leaves 2 of the 30 over all modules and 3 of the 20
in control logic, and each is of a kind below. These change nothing at
the pins, and we answer them here rather than with a test:

* a grid bank that also reads while the readout reads the other bank of
  its layer. The extra read only reloads the wrapper's read register,
  which every user samples exactly three cycles after its own request,
  and the multiplexer's write or the merge keeps the address whenever it
  uses the bank;
* the packer keeping its accumulator, instead of clearing it, when the
  last beat of a symbol fills a word exactly. The accumulator then takes
  the beat's bits above the word, which are zero because the multiplexer
  drives its unused lanes as zero;
* a clock gate held open, or its test pin stuck at 1, or a term of a
  gate's enable stuck at 1 (the shared-channel buffer's, or the late
  path's busy flag, which opens the grid's gate), or an unconnected
  read-valid flag of a memory wrapper stuck at 1, which only holds the
  wrapper's gate open. Outside the FIFO a unit's registers only load on
  their own conditions, so the extra edges cost power and nothing else,
  and the sign-off bench, which reads only the pins, cannot see them. Our
  own idle-gate simulation catches these (see Clock gates during idle
  time), but sign-off counts only its bench, so they stay survivors;
* the first stage of the output domain's reset synchronizer no longer
  set by its pin. That domain then leaves reset one ``out_clk`` edge
  sooner, which no port
  shows, because nothing reaches the FIFO until hundreds of core cycles
  after any reset, and the aborted beat is decided while the pin is
  still low. The same mutant in either core-domain synchronizer makes
  ``pkt_ready`` rise at edge 3, and the release latency check catches it;
* the parser's ``~pkt_ready`` term of its clock gate enable stuck at 0.
  ``pkt_ready`` falls only when a word waits in the skid buffer, and
  ``skid_valid`` holds the gate open then by itself;
* a register that is not reset but is loaded at every slot start before
  it is used, such as the multiplexer's copy of the layer count;
* a bit of the late merge's raw-bit offset that is zero for every symbol
  but a slot's last reserved one, whose offset is never used. Every
  earlier reserved symbol holds all 12 x ``prb_count`` of its REs.

Not covered
-----------

* The clock gates are checked only in idle time, by our own simulation,
  and not while the block works, where an open gate would only cost
  power.
* ``stat_busy`` is checked from a slot's first beat on, not from the
  acceptance of its grant, which the pins do not show.
* ``stat_irq`` is checked against either the old or the new enables while
  a configuration word waits in the port. Two configuration words waiting
  at once are not modelled, and no case sends them.
* The first beat on ``ifft_`` after a reset has no fixed latency, so only
  ``pkt_`` and ``sch_`` are checked exactly.
* A sequence load that arrives while a UCI job runs is not exercised,
  because a case cannot hold the sequence in a raw packet without
  committing it.
* ``LANES`` of 2, other ``out_clk`` frequencies and clock jitter are not
  simulated. At ``LANES`` = 8 only the ``lanes_tail`` run is simulated
  (see Build at LANES = 8); every other run uses the default parameters.
* ``errors_stream_wait`` catches a grant lost in DISCARD only while the
  next grant is accepted before the extra beats end. On the current RTL
  that takes 65 or more extra beats and the case sends 300 (the grant
  is accepted about 95 cycles into them), so a change that delays the
  acceptance past the last extra beat would let the case pass on a
  faulty buffer. A grant with no shared-channel beats that
  waits in DISCARD is not sent by any case.
* A placement step with a span of 0 and REs still to place takes no RE
  and starts no division whether or not it counts as active, so the pins
  cannot show which it is. ``uci_spans`` has such steps.
* The latency of a contended late HARQ-ACK, and of one sent before its
  slot's symbols are assembled, is printed but not judged.
* A reset during the sequence load is not exercised, since the memory
  would then hold a partial sequence that software must reload.
* R9, R10 and R11 are physical findings and are covered by the flow's
  own checks, not by the bench.
* On the netlists of run R05, ``dmrs``, ``reset_out`` and ``reset_both``
  failed from one of the three random start states. The UCI encoder's
  ``generator_on`` had no reset, and a Reed-Muller or zero job, which
  skips the CLEAR state, found the bit generator still on and shifted its
  payload word away. The flag is now reset. On a flow synthesis of the
  fixed RTL the twelve runs pass from ten random starts and from all ones,
  against six failures before. The routed layouts so far predate the fix.
* A reset in the middle of a polar job's bit generation followed by a
  Reed-Muller job hit the same fault from a zero start. No case covers
  that order.
* The RTL bench cannot start from random values as it stands: the three
  handshake flops with an asynchronous reset in the RTL (``pkt_ready``,
  ``sch_tready``, ``ifft_tvalid``) see no reset edge when their
  synchronizer starts asserted, and keep their start value in an RTL
  simulation. The cells clear them.
