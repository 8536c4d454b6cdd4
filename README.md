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

![Routed ultx](runs/r17-route.png)

*Routed design, run R17 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The last sign-off is run R17 (record
`runs/r17-port-skew-resize.rst`): one `make signoff` on 12 threads in a
clean clone of commit 7bf1867, moved forward to commit 0cdd2dc through
the changes that its fix and slew ECO stages needed, with every earlier
stage kept by its stamp. It ended `SIGNOFF OPEN`: 26 checks passed and
only data slew is open, on the pending list. Port register skew passes
at every corner for the first time (33.9 ps at SS against 47.15 ps), and
so do setup (+31.1 ps at SS), hold (+1.4 ps at FF), DRC, LVS, routing,
IR, power, coverage, mutants and the rest. Data slew reads 30 pins over
75 ps at SS, worst 93.4 ps, all on the encoder's selector nets. The own
clock layer check still fails (143 of 316 trunks). The other own checks
(clock slew, SLVT, size, utilization, chains, late HARQ-ACK, abstract
and timing models) and the scan shift, four-state and clock-gate idle
simulations pass. R16b's and R13's figures are in their records.

Against R16b: port register skew went from 53.9 to 33.9 ps, because the
clock repair stage runs the port skew step again on the finished tree;
setup from +23.0 to +31.1 ps; hold from +3.4 to +1.4 ps; data slew from 4
pins to 30. The new slew ECO stage, which cleared R16b's four pins in
trials, made part of R17's: one sized buffer's input net, routed again,
came out at 93.4 ps, and two drivers found no room for their larger
size. The fix stage now moves the next cell where the nearest has no
room, and both it and the slew ECO stage route again the nets of pins
that the router finds without an access point (DRT-1231) in a new
session.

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
| Core clock, setup at SS | 943 ps, slack >= 0 | +31.1 ps at SS after the SLVT and slew ECO stages (sign-off, both modes); -26.8 ps at the end of global route on its own estimate | R17 |
| Hold at FF | >= 0 | +1.4 ps at FF, a scan path into the parser's port registers (both modes); TT and SS pass | R17 |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R17 |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup passes | R17 |
| Port register skew | 5% of the period (47 ps) | 33.9 ps at SS, 26.1 ps at TT, 23.1 ps at FF, none of 263 port registers over | R17 |
| Data transition | 75 ps | 30 pins over at SS, worst 93.4 ps, all on encoder selector nets (after 47 slew drivers moved to SLVT and 4 sized up); TT and FF pass | R17 |
| Clock transition | 45 ps at every tree pin | worst 41.3 ps at SS, none over (own check); sign-off's clock pin slew passes | R17 |
| Clock wire above leaf level on M5 to M7 | every trunk | 143 of 316 trunks with M2 to M4 pieces beyond 0.5 um of their pins (own check) | R17 |
| SLVT share | <= 28% | 1.48% of placed cells | R17 |
| Starting utilization | 48% | 47.7% of the free area at the floorplan | R17 |
| Static IR drop | <= 2% per rail | 0.46% (ir passes) | R17 |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%); shift simulation passes | R17 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 killed, survivors argued in the test plan | R17 |
| Coverage | 90% of lines and branches | 98.3% of lines, 98.5% of branches | R17 |
| DRC, LVS | no marker beyond a stock block's | pass, no router marker after the slew ECO stage's route (the fix stage left 2 shorts, which that route cleared) | R17 |
| Size | 73,600 logic cells within 5% (at `LANES` = 4) | 73,562 logic cells; 99,790 placed with 22,180 repair, 2,809 hold and 1,074 clock cells | R17 |

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed on R17's layout: setup and hold at every corner, port register
skew at every corner (the first time), rtl, equiv and gatesim against
the final netlist, DRC, LVS, routing (no marker), parasitics, IR drop,
power, sign-off's clock pin slew, the own clock slew check, and the
figures in `runs/signoff.csv` (written by `make signoff
SIGNOFF_ARGS=--record`, that is `signoff run --record`). Also closed:
specification and interface (`doc/`), the design review table, the
reference model with independent checks against py3gpp, the full-size
RTL at `LANES` = 4, the top-level bench (12 runs, all pass), coverage
and mutants in CI, constraints for both modes, the flow from synthesis
to GDS and hand-off views (scan chains, clock tree with SRAM clock
buffers, routing with its marker rounds and fix stage, SLVT stage, slew
ECO stage, fill, GDS), the project's own checks and simulations in
`make signoff`, and the floorplan and chain checks in CI.

Open (each in `signoff/pending` with its figure):

- data slew: 30 pins over 75 ps at SS, worst 93.4 ps, all on the
  encoder's selector nets; TT and FF pass (R17). The SLVT stage left 39
  pins on six nets. The slew ECO stage sized four drivers, but it judges
  a sized driver's input net on the old wires, and one such net, routed
  again, read 93.4 ps against the stage's 66.9 ps; two drivers found no
  room for their larger size within 12 sites of their row (the stage
  does not yet search the rows above and below, as the fix stage does).
  R16b had 4 pins, which the same stage cleared in trials on its route;
- clock layers (own check): 143 of 316 trunks on R17 (R16b: 156 of 317)
  have M2 to M4 pieces beyond the 0.5 um that the check allows at a pin. They are pin
  stubs, links between pins a few um apart and short jogs that the
  detailed router chooses: the global route guides keep M1 to M4 inside
  pin gcells, but the detailed router leaves them, and it has no layer
  range for a net;
- R17's fix stage stopped four times (a cell with no room, then
  DRT-1231 on two scan enable pins far from every moved cell, twice, then
  a second router call in the failed session that could not converge)
  and its slew ECO stage twice (the same DRT-1231 pin, then a sized cell
  on a tap cell). Each was changed and the clone moved forward, keeping
  every earlier stage by its stamp, so R17 is not one command from one
  commit. Why a new router session finds no access point on pins that no
  change touched is not known; both stages route those nets again;
- the fix stage's search for room did not count tap cells either (no
  harm in R17); commit 64bf383 makes it count them, and has not been run;
- the ECO stage that repairs with new cells (`make flow-eco`) stays
  outside the chain: tried on R13's route it touched 5,543 nets, and the
  router's first pass read more markers than a fresh route;
- the detailed route takes about three hours on 12 threads, most of it
  in the encoder's selectors (x 120 to 160 um, y 120 to 157 um), where
  every late marker lies; none of the three placement changes tried
  there (record `runs/r16-route-rounds.rst`) acted.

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
  layout (`check-models`, `check-abstract`, run on R13's, R16b's and
  R17's layouts; both pass on R17).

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
fix stage took 30 minutes on eight threads. Run R17 on twelve threads
took 36 minutes to the end of global route and 2 hours 55 minutes in
detailed route with its rounds; after its restarts, the fix stage's two
attempts took 44 minutes, the slew ECO stage 19, the views 17 and
sign-off 15. Other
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
