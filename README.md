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

![Routed ultx](runs/r13-route.png)

*Routed design, run R13 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The last complete sign-off is run R13
(commit 7344c48): one `make signoff` from a clean checkout, from the RTL
to GDS and the hand-off views with no router violation, then the whole
sign-off in both modes at every corner and the project's own checks and
simulations. It ended `SIGNOFF FAIL` on hold (two scan paths into the
parser, -1.5 ps at FF), with port register skew (82.5 ps against 47 ps),
data slew (705 pins over 75 ps at SS) and the clock layer check (160 of
337 trunks) open. Setup passed at every corner (+20.0 ps at SS), as did
rtl, equiv, gatesim, DRC, LVS, routing, parasitics, IR drop, power, the
bench, coverage, mutants and the own clock slew check. R13's figures are
in `runs/signoff.csv` and `runs/r13-clean-trunks.rst`.

Since R13 the clock stage sets each sink group's arrival to a written
target, orders the scan chains by clock leaf, taps the SRAM clocks at
their bank gates, and global route repairs slew with a margin (commit
e328cd4). At the clock stage this cut the hold buffers from 7,473 to
2,180 and brought the free registers to the gated mean (run R15, record
`runs/r15-clock-targets.rst`). R15's detailed route stalled in the encoder's selectors, at 12 markers
after 35 passes when the session ended, so the new flow has no sign-off
figures yet.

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
| Core clock, setup at SS | 943 ps, slack >= 0 | +20.0 ps at SS after the SLVT stage (sign-off, both modes); -39.3 ps before it in the flow's session | R13 |
| Hold at FF | >= 0 | -1.5 ps at FF on 2 scan paths into the parser's port registers (both modes); TT and SS pass | R13 |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R13 |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup passes | R13 |
| Port register skew | 5% of the period (47 ps) | 82.5 ps at SS, 10 of 263 port registers, worst the FIFO read pointer synchronizer's first stage | R13 |
| Data transition | 75 ps | 705 pins over at SS, worst 119 ps (after 407 slew drivers moved to SLVT) | R13 |
| Clock transition | 45 ps at every tree pin | worst 37.6 ps at SS, none over (own check); sign-off's clock pin slew passes | R13 |
| Clock wire above leaf level on M5 to M7 | every trunk | 160 of 337 trunks with M2 to M4 pieces beyond 0.5 um of their pins (own check) | R13 |
| SLVT share | <= 28% | 1.48% of placed cells | R13 |
| Starting utilization | 48% | 47.7% of the free area at the floorplan | R13 |
| Static IR drop | <= 2% per rail | 0.47% (ir passes) | R13 |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%); shift simulation passes | R13 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | 93% and 85% killed, survivors argued in the test plan | R13 |
| Coverage | 90% of lines and branches | 98.1% of lines, 98.4% of branches | R13 |
| DRC, LVS | no marker beyond a stock block's | pass | R13 |
| Size | 73,600 logic cells within 5% (at `LANES` = 4) | 73,582 logic cells; 97,980 placed with 15,584 repair, 7,554 hold and 1,095 clock cells (the size check run afterwards on R13's final database) | R13 |

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed on R13's layout, one `make signoff` from a clean checkout: setup
at every corner, rtl, equiv and gatesim against the final netlist, DRC,
LVS, routing, IR drop, power, the own clock slew check, SLVT share,
utilization, chains, the late HARQ-ACK figure, the scan shift and
four-state simulations, sign-off's clock pin slew, and the figures in
`runs/signoff.csv` (written by `make signoff SIGNOFF_ARGS=--record`, that
is `signoff run --record`). Also closed: specification and interface
(`doc/`), the design review table, the reference model with independent
checks against py3gpp, the full-size RTL at `LANES` = 4, the top-level
bench (12 runs, all pass), coverage and mutants in CI, constraints for
both modes, the flow from synthesis to GDS and hand-off views (scan
chains, clock tree with SRAM clock buffers, routing, SLVT stage, fill,
GDS), the project's own checks and simulations in `make signoff`, and
the floorplan and chain checks in CI.

Open (each in `signoff/pending` with its figure):

- hold: -1.5 ps at FF on two scan paths from the grid's gated clock into
  the parser's port registers, whose free clock came 54 ps later through
  the tree builder's delay buffers (R13). The free registers now meet
  the gated mean, the scan chains follow the clock leaves, and global
  route repairs hold to 15 ps; not yet confirmed by a sign-off run;
- port register skew: 82.5 ps at SS, worst the FIFO read pointer
  synchronizer's first stage on the free clock (R13). The port skew step
  now leaves the worst port register 36.8 ps late on its own estimate
  (R15's clock stage, against 37.7 ps in R13);
- data slew: 705 pins over 75 ps at SS, worst 119 ps (R13): 531 on the
  encoder selectors' synthesized buffers with ten loads, 124 on scan
  flop outputs, 29 on nets across a macro. Global route now repairs slew
  to 25% under the limit on placement estimates (8,052 buffers in R15);
- clock layers: 160 of 337 trunks have M2 to M4 pieces beyond the 0.5 um
  that the own check allows at a pin (R13). They are pin stubs, links
  between pins a few um apart and short jogs that the detailed router
  chooses, and it has no layer range for a net; global route now keeps
  trunks out of the M6 strap rows, which removes the longest pieces;
- the detailed router's markers gather in the encoder's selectors (x 120
  to 160 um, y 120 to 160 um, 64% cell area at global route). R13 took
  23 passes to reach none; R15's route fell more slowly and stalled
  there, at 41 to 44 markers from pass 22 to 29 and at 12 from pass 32
  to 35;
- the ECO stage that repairs with new cells (`make flow-eco`) stays
  outside the chain. A probe on R13's route showed that the detailed
  router keeps untouched nets' wires and reached no marker in three
  passes with 90 nets unrouted, so R09's slow ECO route more likely came
  from its many edits.

Closed since R13, on the committed flow and bench:

- unit regions: the floorplan check holds at least 80% of each unit's
  cell area inside its region, and the macros stage records the regions
  redrawn from the placement's data flow (parser 93%, stream buffer 85%,
  store 88%, grid 89%, FIFO and mapper 100% on the CI placement of commit
  e328cd4);
- a payload that is both short and too large for its E sets
  `stat_err[5]` and `stat_err[0]`; the interface states the rule, the
  model follows it, and the errors run covers it;
- the late HARQ-ACK run pairs each merge with its own word and judges
  every uncontended merge against 8 cycles (all ten at 7);
- the reset release latency (pkt_ at core edge 4, sch_ at edge 33) is
  stated in the specification and checked exactly after every reset, and
  a monitor bound into the RTL bench (`make gate-idle`) checks that every
  clock gate is closed after 16 idle cycles;
- hand-off views: derated timing models for each corner and mode, SDC for
  both modes and an abstract LEF, each with an own check against the
  layout (`check-models`, `check-abstract`, run on R13's layout).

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
database, the floorplan check and the size, chain and utilization check.

    make signoff

builds the layout from a clean checkout to GDS and the hand-off views,
runs `signoff run signoff/ultx.toml` in both modes at every corner, then
the project's own checks (`make own-checks`: clock slew at every tree
pin, clock layers, SLVT, size, utilization and chains, the late HARQ-ACK
figure, the abstract LEF and the timing models against the layout) and
simulations (`make scan-shift`, `make four-state`). With
`SIGNOFF_ARGS=--record` it also writes `runs/signoff.csv`, to be
committed after a change that moves the figures. Run R11, one such
command from a clean clone on eight threads (`FLOW_THREADS=8`), took 1
hour 45 minutes from synthesis to the views (global route 33 minutes,
detailed route 53), then 21 minutes for the sign-off run and a few more
for the own checks. Run R13, the same on seven threads beside other runs,
took 2 hours 16 minutes to the views and 13 minutes for sign-off. Other
targets:
`make vectors`, `make synth`, `make place`, `make tree`, `make cts`, `make route`,
`make vt`, `make final`, `make gds`, `make views`, `make flow-image`,
`make flow-eco` (the ECO stage outside the chain, on trial),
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
