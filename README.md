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

![Routed ultx](runs/r16-route.png)

*Routed design, run R16b (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The last sign-off is run R16b (commit
f8cb47d, record `runs/r16-route-rounds.rst`): R16, one `make signoff`
from a clean clone of commit d61630e on 12 threads, carried on from its
detailed route by the fix stage that moves the cells at the route's last
markers. It ended `SIGNOFF FAIL` only
because the pending row for hold had nothing left under it: hold passes
at every corner. This commit takes that row out. What else failed is
port register skew and data slew, both on the pending list and reported
open. With the new list, `signoff run --only slack,clocks,electrical`
on R16b's build read slack PASS (48 of 48) and the two others OPEN; the
whole sign-off has not been run again. The own clock
layer check fails. Every other sign-off check passed, with no router
marker, and so did the other own checks and the simulations. R13's earlier figures are in
`runs/r13-clean-trunks.rst`.

Run R17 (one `make signoff` in a clean clone of commit 7bf1867, twelve
threads, with the second port skew step and the slew ECO stage) routed
to 3 markers after 40 passes, 6 after its two rounds, all in the
encoder's selectors by a column of supply vias at x 142 um. Its fix
stage stopped three times, first on a cell with no room, then on pins
without an access point (DRT-1231) far from the moved cells; the fix
stage was changed for each (commits e57bead, 8114b81, 7c6c92e and
44b0329) and the clone was moved forward to them, keeping every earlier
stage by its stamp. The figures in this README are still R16b's until
R17's record lands.

Against R13, the last sign-off before it: hold at FF went from -1.5 ps
to +3.4 ps, data slew from 705 pins over 75 ps to 4, port register skew
from 82.5 to 53.9 ps (47.15 ps allowed), setup at SS from +20.0 to +23.0
ps, and the clock layer check from 160 of 337 trunks to 156 of 317. The
changes that did it: the clock stage sets each sink group's arrival to a
written target, orders the scan chains by clock leaf and taps the SRAM
clocks at their bank gates; global route repairs slew with a 25% margin;
and the fix stage moves the cells whose pins the router could not reach
(the detailed route's own rounds, which route the nets at its last
markers again, left the same three shorts).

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
| Core clock, setup at SS | 943 ps, slack >= 0 | +23.0 ps at SS after the SLVT stage (sign-off, both modes); -26.2 ps at the end of global route on its own estimate | R16b |
| Hold at FF | >= 0 | +3.4 ps at FF, a scan path into the parser's port registers (both modes); TT and SS pass | R16b |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R16b |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup passes | R16b |
| Port register skew | 5% of the period (47 ps) | 53.9 ps at SS, 8 of 263 port registers, all in the parser; TT and FF pass | R16b |
| Data transition | 75 ps | 4 pins over at SS, worst 77.8 ps (after 37 slew drivers moved to SLVT); TT and FF pass | R16b |
| Clock transition | 45 ps at every tree pin | worst 37.8 ps at SS, none over (own check); sign-off's clock pin slew passes | R16b |
| Clock wire above leaf level on M5 to M7 | every trunk | 156 of 317 trunks with M2 to M4 pieces beyond 0.5 um of their pins (own check) | R16b |
| SLVT share | <= 28% | 1.42% of placed cells | R16b |
| Starting utilization | 48% | 47.7% of the free area at the floorplan | R16b |
| Static IR drop | <= 2% per rail | 0.46% (ir passes) | R16b |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%); shift simulation passes | R16b |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 killed, survivors argued in the test plan | R16b |
| Coverage | 90% of lines and branches | 98.3% of lines, 98.5% of branches | R16b |
| DRC, LVS | no marker beyond a stock block's | pass, no router marker after the fix stage (R16 without it: one short to VDD in LVS and routing) | R16b |
| Size | 73,600 logic cells within 5% (at `LANES` = 4) | 73,561 logic cells; 99,801 placed with 22,189 repair, 2,811 hold and 1,075 clock cells | R16b |

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed on R16b's layout: setup at every corner, hold at every corner
(+3.4 ps at FF, the first passing hold), rtl, equiv and gatesim against
the final netlist, DRC, LVS, routing (no marker), parasitics, IR drop,
power, the own clock slew check, SLVT share, size, utilization, chains,
the late HARQ-ACK figure, the abstract and timing model checks, the scan
shift, four-state and clock-gate idle simulations, sign-off's clock pin
slew, and the figures in `runs/signoff.csv` (written by `make signoff
SIGNOFF_ARGS=--record`, that is `signoff run --record`). Also closed:
specification and interface (`doc/`), the design review table, the
reference model with independent checks against py3gpp, the full-size
RTL at `LANES` = 4, the top-level bench (12 runs, all pass), coverage
and mutants in CI, constraints for both modes, the flow from synthesis
to GDS and hand-off views (scan chains, clock tree with SRAM clock
buffers, routing with its marker rounds and fix stage, SLVT stage, fill,
GDS), the project's own checks and simulations in `make signoff`, and
the floorplan and chain checks in CI.

Open (each in `signoff/pending` with its figure):

- port register skew: 53.9 ps at SS against 47.15 ps, 8 of 263 port
  registers, all in the parser; TT and FF pass (R16b). The slew splits
  that run after the port skew step put a buffer on the branch above
  them, east of both its driver and its load, after the step had
  measured them. Since commit 1b8cc0e the clock repair stage runs the
  step again on the finished tree; on R16's tree that leaves the parser's
  worst 21.0 ps late on the placement estimate (trial t7), not yet signed
  off;
- data slew: 4 pins over 75 ps at SS, worst 77.8 ps at a port output
  buffer's input, the other three loads of one encoder selector net
  (R16b; R13 had 705). They need larger cells. Since commit 1b8cc0e the
  slew ECO stage sizes up such drivers on the routed database and routes
  only their nets again; on R16b's route it sized both drivers in place
  and routed four nets again with no marker left (trials rs1 and rs3).
  Extracted again, the four pins read 49.1 to 51.2 ps and no pin in the
  block is over 75 ps at SS, with setup and hold unchanged (+30.0 and
  +3.4 ps in the flow's session); not yet signed off;
- clock layers: 156 of 317 (R16b; R13 had 160 of 337) trunks have M2 to M4 pieces beyond
  the 0.5 um that the own check allows at a pin. They are pin stubs,
  links between pins a few um apart and short jogs that the detailed
  router chooses, and it has no layer range for a net;
- the ECO stage that repairs with new cells (`make flow-eco`) stays
  outside the chain: tried on R13's route it touched 5,543 nets, and the
  router's first pass read more markers than a fresh route;
- the detailed route takes over three hours on 12 threads, most of it in
  the encoder's selectors (x 120 to 160 um, y 120 to 157 um), where every
  marker after pass 12 lies; none of the three placement changes tried
  there (record `runs/r16-route-rounds.rst`) acted;
- R16b is R16's build carried on by the fix stage, which ran apart on 8
  threads and was put into the build folder with its stage stamp; the
  chain from a clean checkout of f8cb47d has not been run as one command.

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
  layout (`check-models`, `check-abstract`, run on R13's and R16b's
  layouts; both pass on R16b).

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
took 2 hours 16 minutes to the views and 13 minutes for sign-off. Run
R16 on twelve threads took 33 minutes to the end of global route, 3
hours 5 minutes in detailed route (2 hours 27 minutes of main passes and
38 of marker rounds), 22 minutes to the views and 14 for sign-off; the
fix stage took 30 minutes on eight threads. Other
targets:
`make vectors`, `make synth`, `make place`, `make tree`, `make cts`, `make route`,
`make vt` (extraction, SLVT stage and slew ECO stage), `make final`, `make gds`, `make views`, `make flow-image`,
`make flow-eco` (the ECO stage outside the chain, on trial),
`make flow-fix` (the marker fix stage alone),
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
