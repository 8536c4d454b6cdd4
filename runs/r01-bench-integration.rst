R01: first integrated bench run
===============================

Commit ``d20e4d6`` and the fixes after it. The units were first joined at
the top and run through ``signoff run signoff/ultx.toml --only
lock,design,bench``.

Before the fixes, 13 of 16 bench items passed. The three reset runs failed
on their first check::

    fail run/test=reset_core: BENCH FAIL, after: [3377.961 ns] pkt_ready 1
    sch_tready 0 just after a reset pin fell

The core domain's reset synchronizer took ``core_rst_n & out_rst_n`` as a
port expression. In the Verilator build, with the cell models that
sign-off supplies, the asynchronous set of the DFFASRHQN cells did not see
that expression change until the next clock edge, so ``pkt_ready`` stayed
high for up to a cycle after the pin fell. In silicon an AND gate there is
fine, but we now give each pin its own synchronizer in the core domain and
AND their outputs, which every simulator evaluates the same way. After
that, all three reset runs passed.

The first mutant run did not build at all::

    %Error-BLKANDNBLK: mutated.v:4636:14: Unsupported: Blocking and
    non-blocking assignments to potentially overlapping bits of same packed
    variable: 'ultx_tb.dut._04575_'

read_slang keeps the variables of a static Verilog function as state. The
encoder's CRC step functions, and three functions of the multiplexer, are
called from both a clocked and a combinational block, so their argument
variables got two drivers (Yosys ``check`` listed eight such nets). Every
function in the RTL is now declared ``automatic``, and ``check`` is clean.

A reserved set that fills the whole ACK memory (two layers, 256QAM,
Q'_ACK,rvd = 1,024) also failed ``late_ack`` at beat 3,324: the store's
8-bit packing address wrapped to 0 and the late reads of word 0 were
answered from the empty packing register. The address now counts to 256.

======================== ================ ================
Item                     Before           After
======================== ================ ================
bench items passed       12 of 16         16 of 16
coverage (lines and      not run          passed (3 of 3)
branches)
mutants, all modules     did not build    24 of 30 (80%)
mutants, control logic   did not build    passed
``symbol_cycles``        1,717            1,717
``late_ack_cycles``      not reached      5
``symbol_interval``      7,066            7,066
======================== ================ ================

The mutants check still fails its 85% bar over all modules. The
survivors and the tests that answer them are in R04.
