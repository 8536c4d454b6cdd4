# ULTX

ULTX is the uplink control and shared-channel transmit assembler of an
automotive 5G NR telematics modem. It takes grants and UCI payloads on a
32-bit packet port and the LDPC encoder's rate-matched bits on a 64-bit
stream, encodes the UCI (CRC, polar with parity-check bits, Reed-Muller,
rate matching and channel interleaving), multiplexes HARQ-ACK, CSI and
data into each OFDM symbol by 38.212 clause 6.2.7, scrambles, and sends
QPSK to 256QAM I/Q of one or two layers to the IFFT on the RF sample
clock, including a late HARQ-ACK merged into finished symbols. It is one
flat block, `ultx`, on ASAP7 with nine SRAMs, at 1.06 GHz (943 ps) at the
slow corner under an AEC-Q100 Grade 2, 15-year profile.

![Routed ultx](runs/r09-route.png)

*Routed design, run R09 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The RTL with every post-freeze change is
routed to GDS with no router violation (run R09), and the whole sign-off
run has been made on it, ending `SIGNOFF OPEN` (25 checks pass, every
miss on the pending list). After a metal-free ECO that moved 828 cells on
failing paths to SLVT, setup (+3.9 ps at SS) and hold (+2.3 ps at FF)
pass in both modes at every corner, with rtl, equiv, gatesim, DRC, LVS,
routing, parasitics, IR drop, power, the bench, coverage and mutants.
Data slew (2,964 pins over 75 ps at SS) and port register skew (128.5 ps
on the FIFO's read pointer synchronizer) miss, each listed in
`signoff/pending` with its figure, as do the own clock slew and clock
layer checks. R09's layout is its detailed route plus that swap: the ECO
stage, which repairs slew, setup and hold on the extracted parasitics,
met setup and hold on its own extraction, but its incremental route was
stopped at 5,348 markers. The figures below come from the runs named in
the table: R09 is the RTL of commit 7574f1d through the flow of commit
c1ddd63, and its SLVT swap that of commit 855e912 (`runs/`).

**RTL freeze.** The RTL is frozen at commit f6ad3e0, and the outline with
it (233.712 x 156.06 um core, the specification's Outline). A later RTL
change needs a reason from a report, a review or a failing test, and is
listed here:

- commit ff4f498 resets the UCI encoder's `generator_on`, whose start
  value broke Reed-Muller jobs after a reset (gate-level bench from random
  starts, run R05). The routed layouts R05 and R06 predate it.
- commit 3afe9c2 keeps four state registers (the UCI encoder's, the
  readout's, the planner's and the late HARQ-ACK fast path's) in their
  binary code with `fsm_encoding = "none"`, which changes no function: the
  sign-off `rtl` check of run R05 found 254 registers without a proved
  partner around the recoded state machines.
- commit 7574f1d keeps only the varying bits of each multiplexer
  selector's `pattern` and `below` tables as registers; `pattern[0]` and
  `below[7:0]` are the constants 1 and 8'h10 they always held. The `rtl`
  check on the placed netlist of 3afe9c2 found 51 registers unproved, all
  behind those bits, which synthesis had tied off (run R07's record). No
  function changes; the multiplexer unit bench passes.

## Targets

Measured figures name their run (records in `runs/`). Figures from the
layout rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, slack >= 0 | +3.9 ps after the SLVT swap (sign-off, both modes); -20.9 ps on 8 endpoints before it | R09 |
| Hold at FF | >= 0 | +2.3 ps after the SLVT swap (+5.1 ps before); every corner and mode passes | R09 |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R09 |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup passes | R09 |
| Port register skew | 5% of the period (47 ps) | 128.5 ps at SS, 2 of 263 port registers (the FIFO read pointer synchronizer); the parser's port registers now pass | R09 |
| Data transition | 75 ps | 2,964 pins over at SS, worst 254.5 ps (no ECO stage) | R09 |
| Clock transition | 45 ps at every tree pin | 17 pins over at SS, worst 153.4 ps (own check); sign-off's clock pin slew passes | R09 |
| Clock wire above leaf level on M5 to M7 | every trunk | 152 of 320 trunks with M2 to M4 pieces beyond 0.5 um of their pins (own check) | R09 |
| SLVT share | <= 28% | 0.91% of logic cells after the SLVT swap | R09 |
| Starting utilization | 48% | 47.7% of the free area at the floorplan | R09 |
| Static IR drop | <= 2% per rail | 0.47% (ir passes) | R09 |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%); shift simulation passes | R09 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | 93% and 85% killed, survivors argued in the test plan | R09 |
| Coverage | 90% of lines and branches | 98.1% of lines, 98.4% of branches | R09 |
| DRC, LVS | no marker beyond a stock block's | pass | R09 |
| Size | about 50,000 placed cells | 99,008 placed, 66,691 logic cells | R09 |

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed on R09's layout: rtl, equiv and gatesim against the final
netlist, hold at every corner, DRC, LVS, IR drop, the scan shift and
four-state simulations, sign-off's clock pin slew, and the figures in
`runs/signoff.csv` (written by `make signoff SIGNOFF_ARGS=--record`, that
is `signoff run --record`). Also closed: specification and interface (`doc/`), the design review table,
the reference model with independent checks against py3gpp, the
full-size RTL at `LANES` = 4, the top-level bench (12 runs, all pass),
coverage and mutants in CI, constraints for both modes, the flow from
synthesis to GDS and hand-off views (scan chains, clock tree with SRAM
clock buffers, routing, fill, GDS), the project's own checks and
simulations in `make signoff`, and the floorplan and chain checks in CI.

Open (each in `signoff/pending` with its figure):

- data slew: 2,964 pins over 75 ps at SS (R09). The ECO stage repairs
  slew, setup and hold on the extracted parasitics (on R09: 495 slew
  nets buffered, setup +0.044 ps, hold +5.0 ps), but its incremental
  route started again from the whole die and was stopped at 5,348
  markers after nine passes; why it does not stay incremental is not
  known yet. Setup on R09 was closed by the SLVT swap instead, which is
  a raw target (`make flow-vt`) and not yet in the stage chain;
- port register skew: 128.5 ps at SS on two registers of the FIFO's read
  pointer synchronizer, on the free clock, which the tree builder delays
  with fifteen buffers; the clock stage's port skew step did not count
  them as port registers (it now takes every input but the clocks, not
  yet run);
- clock slew: 17 tree pins over 45 ps at SS (own check), worst 153.4 ps,
  on trunks that the clock stage's M5 estimate passed; sign-off's clock
  pin slew passes;
- clock layers: 152 of 320 trunks have M2 to M4 pieces beyond the 0.5 um
  that the own check allows at a pin;
- the detailed router's markers gather in the encoder's selectors and fall
  slowly after the fourth pass (R06 stopped at about 200; R09 reached none
  after 17 passes);
- size: 99,008 placed cells (66,691 logic cells) against about 50,000;
  the flow's mapping, the registered stream windows and the repair
  buffers account for most of it (`size_cells`);
- the clock stage's scripts changed after R09 (net names apart from their
  buffers, the port skew step's port list), so a `make signoff` at the
  current commit rebuilds from the clock tree on and has not been run;
- the floorplan check's region rule passes the parser's region with none
  of the parser's own cells inside it; the rule judges density, not
  membership;
- a payload that is both short and too large for its E sets `stat_err[5]`
  as well as `stat_err[0]` in the RTL, and only `stat_err[0]` in the
  model; no case covers it yet;
- the late HARQ-ACK run prints one merge as 0 cycles after its word, so
  the bench pairs at least one merge with the wrong word; the figure,
  taken from the first merge, is not affected.

## Using it

Tools the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, KLayout, the ASAP7 kit,
Verilator, Icarus Verilog and Python 3 with numpy and py3gpp (installed
by `.ci/run`).

The test command, which CI runs through `.ci/run`:

    make ci

It checks the model against py3gpp, builds the bench vectors, runs
`signoff run signoff/ultx.toml --only lock,design,bench,coverage,mutants`,
the flow through the scan chains, `signoff run --early` on the stitched
database, the floorplan check and the chain and utilization check.

    make signoff

builds the layout from a clean checkout to GDS and the hand-off views,
runs `signoff run signoff/ultx.toml` in both modes at every corner, then
the project's own checks (`make own-checks`: clock slew at every tree
pin, clock layers, SLVT, utilization and chains, the late HARQ-ACK
figure) and simulations (`make scan-shift`, `make four-state`). With
`SIGNOFF_ARGS=--record` it also writes `runs/signoff.csv`, to be
committed after a change that moves the figures. In run R09 synthesis
to detailed route took about two hours on eight threads
(`FLOW_THREADS=8`), the ECO stage's route more than half an hour before
it was stopped, and a whole sign-off run about 12 minutes. Other
targets:
`make vectors`, `make synth`, `make place`, `make cts`, `make route`,
`make eco`, `make final`, `make gds`, `make views`, `make flow-image`,
`make unit` (unit benches of each RTL unit).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level bench, macro models for simulation, vector rule |
| `tests/cases/` | bench case files; `tests/unit/` unit benches |
| `model/` | Python reference model and vector writer |
| `flow/` | SDC, ORFS synthesis settings and the Tcl stages |
| `scripts/` | floorplan check, the own sign-off checks and the scan and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, implementation, verification, model, integration |
| `runs/` | run table and records |
