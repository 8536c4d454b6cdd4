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

![Routed ultx](runs/r27-final.png)

*Routed design, run R27 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off. The latest whole run, R27, ends `SIGNOFF
OPEN` with two open items, and the own clock layer check fails. The
clock slew items of R24 and R25 are closed: the own clock slew check
passes at every corner (worst 37.0 ps at SS, 33.9 ps at TT, 33.5 ps at
FF, against 45 ps), and no clock pin is over sign-off's 75 ps. What
stays open: sign-off's slew at SS in both modes fails on one data pin,
`u_grid/wire3986/A` at 76.96 ps, whose driver the slew ECO stage found
no room to grow; and one clock trunk of 326, `clock_split_0_50_net`,
keeps 2.2 um on M3 after the flow's three trunk reroute rounds. Both
are on the pending list (`signoff/pending`). Release 1.0 is R20 with
the clock layer item open (see "Release 1.0"); release 1.1 is not
made.**

The latest whole run is R27 (record `runs/r27-clock-split-signoff.rst`):
`make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of
commit a724e75, in R26's build folder, from 21:41. The content stamps
kept every stage up to the marker fix stage, whose inputs equal R26's
(the clock skew stage ran again and wrote the same database), so its
layout up to the detailed route is R26's (record
`runs/r26-clock-split.rst`, which has the clock split stage's figures).
The trunk rounds and everything after them ran at a724e75. Every figure
below comes from R27 unless it names another run.

R24 and R25 (records `runs/r24-rtl-mends.rst`, `runs/r25-clock-copy.rst`)
failed on clock slew: the port skew step on the finished tree had moved
four leaf buffers onto `clock_split_1_149_net`, 60 to 90 um from its
driver, with no slew split after it (80.2 ps at SS). The flow since
commit 3632b6f runs that step in a clock skew stage and follows it with
a clock split stage, which R26 and R27 carry.

R22's flow (record `runs/r22-held-trunks.rst`) obstructed only the
failing trunks' footprints and ended at 1 of 326 failing trunks with
`SIGNOFF PASS`; the head's whole-die obstruction was first tried on
R22's database (trial t29g, record `runs/t29-trunks-held.rst`).
R21's flow had added the trunk reroute rounds with new guides only (147
to 86). Against R19 (commit 3a272e6), R20's flow has three changes,
each from a trial: global placement spreads the selector window, where
the encoder's four selectors overlap, in a second pass from the first
pass's placement (trial t25); the port skew step gives port registers
clocked over 25 ps early a later leaf buffer (t22); and the SLVT stage
puts back only the swaps on failing hold paths (t21). The slew ECO
stage runs in rounds, each judged on a fresh extraction of the last
one's route: R22 needed two (12 and 1 pins over at their starts, 5
drivers sized) and a third that found none.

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
- commit fbe1242 mends three faults found at the ports. The grid's copy
  of the slot settings follows them only while no beat or word is in
  hand, and no beat is taken while it is behind: at LANES = 8 a
  one-beat last symbol that waited for its bank pair was written with
  the next grant's settings. The shared-channel buffer no longer counts
  zero words in its occupancy: more than 65,536 bits after an early
  `sch_tlast`, it wrapped and sent old words. The core reset's view in
  the output domain, used there as data, crosses through a plain
  two-flop synchronizer instead of a reset synchronizer whose assertion
  reached about 110 flops unsynchronized, and the FIFO's write side is
  reset two core edges later so that its pointer's return never
  overtakes the view. The reset crossing entry in `signoff/ultx.toml`
  now lists the synchronizers the pins may reach. Every layout before
  run R24 predates this commit.

## Release 1.0

**Release 1.0 is run R20 at commit ccf2b53, released from the best
routed database with one item open; it is not signed off.** The
specification lets a release go on from the best routed database with
its open items listed, and this one has one.

- Commit: ccf2b53. The commits after it up to 2398001 change records,
  documents and the check that `make signoff` makes of Python at its
  start; commit 1a98d4b then adds the trunk reroute rounds to the flow
  (runs R21 and R22), which are not part of release 1.0. Its views are rebuilt
  from ccf2b53 itself (`git checkout ccf2b53`, then `make views`).
- Run: R20, one `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`
  (which builds `make views` on the way) from a clean clone of ccf2b53
  with an empty build folder and the specification's lock folder beside
  it; record `runs/r20-clean-run.rst`, figures in `runs/signoff.csv` as
  committed up to 2398001 (later commits hold R21's, then R22's).
- Verdict: `SIGNOFF PASS`, 28 checks passed (lock included; frozen,
  antenna, rebuilt, levels, faults and record had nothing to judge).
  `signoff run signoff/ultx.toml --release` was not run, since a row of
  `signoff/pending` is open.
- Open item: the own clock layer check fails. 147 of 326 clock trunks
  carry M2 to M4 pieces beyond 0.5 um of their pins on R20; the best
  figure of a whole run since is 1 of 326 (R22, with the trunk rounds
  that hold the other nets). Cause as read (trial t28): the detailed
  router joins a branch to a pin's via stack on M4 at the cost of one
  via, where a step on M6 costs another, and its guides do not outweigh
  that; the trunks routed alone fail as often (trials t26, t28h), so
  crowding is not the cause (more under "What is closed and what is
  open").

Views of release 1.0, built by R20 in `build/ultx/views/` (never
committed; `make views` at ccf2b53 rebuilds them):

| View | File | Mode | Corner |
|---|---|---|---|
| Routed database | `final.odb` | both | all |
| Layout | `final.gds` | both | all |
| Final netlist | `final.v` | both | all |
| Parasitics | `final.spef` | both | all |
| Abstract | `ultx.lef` | both | all |
| Constraints | `ultx_func_slow.sdc`, `ultx_func_fast.sdc`, `ultx_shift_slow.sdc`, `ultx_shift_fast.sdc` | func, shift | SS (slow), FF (fast) |
| Derated timing models | `ultx_func_slow.lib`, `ultx_func_fast.lib`, `ultx_shift_slow.lib`, `ultx_shift_fast.lib` | func, shift | SS (slow), FF (fast) |

Each timing model was written in a session with only its corner loaded.
The own checks of the abstract LEF against the layout (outline, 246 pins
by edge and layer, keep-out, obstructions) and of the models against
the full timing (within 0.05 ps; the check allows 2 ps) pass on R20.

## Targets

Measured figures name their run (records in `runs/`). Figures from the
layout rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, slack >= 0 | +30.5 ps at SS after the SLVT and slew ECO stages (sign-off, func; shift +79.6 ps); -14.4 ps at the end of global route on its own estimate | R27 (global route R26) |
| Hold at FF | >= 0 | +2.2 ps at FF, the packet input `pkt_data[10]` into the parser's skid register (shift +2.2 ps; the flow's own extraction reads -0.5 ps on it); TT +22.2 ps, SS +30.4 ps | R27 |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R27 |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup passes | R27 |
| Port register skew | 5% of the period (47 ps) | 27.4 ps at SS, 21.6 ps at TT, 19.8 ps at FF, none of 263 port registers over | R27 |
| Data transition | 75 ps | fails at SS: 1 data pin over, `u_grid/wire3986/A` 77.0 ps, whose driver the slew ECO stage could not grow for lack of room (pending list); TT 66.1 ps and FF 66.3 ps, none over | R27 |
| Clock transition | 45 ps at every tree pin | passes: 37.0 ps at SS, 33.9 ps at TT, 33.5 ps at FF, none of 13,062 tree pins over (own check, both modes); sign-off's clock pin slew 33.9 ps at TT | R27 |
| Clock wire above leaf level on M5 to M7 | every trunk | fails: 1 of 326 trunks (`clock_split_0_50_net`, 2.2 um on M3) with M2 to M4 pieces beyond 0.5 um of its pins after three trunk reroute rounds (163, 12, 3, then 1; own check, pending); R24 and R25 0 of 321 | R27 |
| SLVT share | <= 28% | 1.34% of placed cells | R27 |
| Starting utilization | 48% | 47.8% of the free area at the floorplan | R27 |
| Static IR drop | <= 2% per rail | 0.41% on VSS, 0.40% on VDD (ir passes) | R27 |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%); shift simulation passes | R27 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 killed, survivors argued in the test plan | R27 |
| Coverage | 90% of lines and branches | 98.3% of lines, 98.6% of branches | R27 |
| DRC, LVS | no marker beyond a stock block's | pass; no router marker after the detailed route's pass 21 (R26), after each trunk reroute round's repair route and after each slew ECO round | R27 |
| Size | 73,600 logic cells within 5% (at `LANES` = 4) | 73,671 logic cells; 101,504 placed (22,927 repair, 3,653 hold and 1,091 clock cells) | R27 |

Power, which has no limit of its own: 36.21 mW at TT in the func mode
(R27; R25 and R24 36.18 mW); 23.4 mW of it are the specification's figures for the nine SRAMs
(3.0 mW per 256x128, 1.8 mW per 256x64 or 64x256), counted on top of
the 2.6 mW that their models give. Its
activity comes from the bench's sustained workload run
(`test=workload`, one symbol per 7,066 cycles), whose switching
annotated every pin of R22's final netlist (334,713 pins; R24's
annotation was not read out).

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed on R27's layout: setup and hold at every corner, port register
skew at every corner, clock slew (the own check at 45 ps and sign-off's
clock pin slew, at every corner), rtl,
equiv, crossings, faults and gatesim against the final netlist, DRC, LVS,
routing (no marker), parasitics, IR drop, power, and the
figures in `runs/signoff.csv` (written by `make signoff
SIGNOFF_ARGS=--record`, that is `signoff run --record`). Also closed:
specification and interface (`doc/`), the design review table, the
reference model with independent checks against py3gpp, the full-size
RTL at `LANES` = 4, the top-level bench (12 runs, all pass), coverage
and mutants in CI, constraints for both modes, the flow from synthesis
to GDS and hand-off views (scan chains, clock tree with SRAM clock
buffers, port skew step on both sides, clock split stage, routing with its marker rounds,
fix stage, trunk reroute rounds and clock slew rounds, SLVT stage, slew ECO stage in rounds, fill, GDS), the
project's own checks and simulations in `make signoff`, and the
floorplan and chain checks in CI.

Routability, closed by R20: the detailed route of R17, R18 and R19 (the
same route) needed 40 passes, two marker rounds and the fix stage to
reach no marker, against R13's 23 passes, most of it in the window where
the encoder's four selectors overlap (x 110 to 150 um, y 130 to 150 um).
That window carries the block's most routed wire on every layer, three
quarters of it the selectors' own nets, at an unremarkable cell density
(record `runs/t19-selector-window.rst`). A partial blockage there, taken
away before legalization, spreads the selectors (t20: no marker after
19 passes), but made for the whole of global placement it pushed the
parser, the multiplexer and the scheduler buffer out of their regions
(t23: parser 64% against the floorplan check's 80%). Made only for a
second pass from the first pass's placement, with the density penalty
started high (t25), it keeps every unit at 83% or more. R20, with it,
reached no marker after pass 10 in 35 minutes (R19: 3 hours 47 minutes
and 63 in the fix stage), for 5.2% more wire and 2.9 ps of setup slack;
the early side of the port skew step (t22) keeps the port registers of
the moved parser within 37.6 ps at SS.

Open:

- data slew at SS (sign-off electrical at SS in both modes, two rows in
  `signoff/pending`): one data pin, `u_grid/wire3986/A`, reads 76.96 ps
  against 75 ps. Its driver `u_grid/wire3987` (BUFx2, SLVT) would reach
  60.8 ps as a BUFx3 on the slew ECO stage's estimate, but the stage
  found no room in place or within 40 sites and 3 rows in either of its
  rounds. R25's sign-off passed the same driver; the stage judges on the
  flow's extraction, and its other candidate, `u_grid/wire4001`, was
  sized;
- clock layers (the own clock layer check, pending row `clock_layers`):
  1 of 326 trunks, `clock_split_0_50_net`, keeps 2.2 um on M3 after the
  flow's three trunk reroute rounds (163, 12, 3, then 1). R24 and R25
  reached 0 of 321 in two rounds. Each of R27's rounds needed its repair
  route, which frees every net, after the held route left markers (219,
  38, 30). The way the rounds work (records `runs/t28-trunk-guides.rst`
  and `runs/t29-trunks-held.rst`): the detailed router joins a branch to
  a pin's via stack on M4 at the cost of one via where a step on M6
  costs another, and no guide outweighs that, so each trunk round holds
  every other net as special wiring, obstructs M2 to M4 over the whole
  die except each pin's stack opening within its 0.5 um allowance and
  windows at pins without a stack, and routes the failing trunks alone;
- hold at FF has 2.2 ps at sign-off on `pkt_data[10]` into
  `u_parser/skid_data[10]`, and the flow's own extraction reads -0.5 ps
  on the same path from the trunk rounds on. Swapping the path's two
  LVT wire buffers to RVT gave +5.3 ps on that extraction in a scratch
  session (R27's record); it is not in the flow;
- the release run (`signoff run --release`) and release 1.1 wait for the
  two items above;
- why a new router session finds no access point (DRT-1231) on pins
  that no change touched is not known; the fix and slew ECO stages route
  those nets again (R20 to R22 did not meet it);
- the ECO stage that repairs with new cells (`make flow-eco`) stays
  outside the chain: tried on R13's route it touched 5,543 nets, and the
  router's first pass read more markers than a fresh route.

Known issues: none open. The four items
`ultx:electrical:slew/func/TT`, `slew/func/FF`, `slew/shift/TT` and
`slew/shift/FF`, which sign-off judges against 75 ps and passes, broke
the specification's 45 ps on clock pins in R24 and R25 (up to 71.3 ps
at TT and 69.3 ps at FF). On R27 the own clock slew check passes them:
33.9 ps at TT and 33.5 ps at FF, no clock pin over 45 ps, and sign-off's
worst pins at TT and FF are data pins (66.1 and 66.3 ps).

Closed since R13, on the committed flow and bench:

- two one-line faults that passed every test: a grant accepted while a
  stream's extra beats are discarded leaving the shared-channel buffer
  idle, and a UCI placement step of one RE placing nothing. The errors
  run's `errors_stream_wait` and the uci run's `uci_spans` now catch
  them (the first by a hang, the second by a data mismatch at `ifft_`
  beat 11), and sign-off plants both as faults (R25: 5 of 5 caught);
- unit regions: the floorplan check holds at least 80% of each unit's
  cell area inside its region, and the macros stage records the regions
  redrawn from the placement's data flow (parser 87%, multiplexer 83%,
  encoder 83%, stream buffer 85%, store 86%, grid 86%, FIFO and mapper
  100% on the placement of commit ccf2b53, R20's and CI's, with the
  selector window's second pass; 93%, 82%, 91%, 85%, 88%, 89% and 100%
  without it);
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
  layout (`check-models`, `check-abstract`, run on R13's, R16b's, R17's,
  R18's, R19's, R20's, R21's and R22's layouts; both pass on R17 to R22).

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
the bench's `lanes_tail` run on a build at LANES = 8 (`make bench-lanes8`),
the slew ECO rounds' resume rule against a stand-in for openroad
(`tests/flow/resize_rounds_test.sh`), the flow through the scan chains, `signoff run --early` on the stitched
database, the floorplan check and the size, chain and utilization check.

    make signoff

needs the same Python packages for the bench vectors, which it builds
after the layout, and checks at its start that `$(PYTHON)` (default
`python3`) imports numpy and py3gpp; without them it stops before
synthesis with a message. Where the machine's Python lacks them, make a
virtual environment as `.ci/run` does for `make ci` and pass it:

    python3 -m venv /tmp/ultx-venv
    /tmp/ultx-venv/bin/pip install numpy py3gpp
    make signoff PYTHON=/tmp/ultx-venv/bin/python

It builds the layout from a clean checkout to GDS and the hand-off views,
runs `signoff run signoff/ultx.toml` in both modes at every corner, then
the project's own checks (`make own-checks`: clock slew at every tree
pin at SS, TT and FF, clock layers, SLVT, size, utilization and chains, the late HARQ-ACK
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
sign-off 15. Run R18's fix stage again took 44 minutes, its slew ECO
stage 2 hours 43 minutes in four rounds, the views 17 minutes and
sign-off 14. Run R19, the whole command from a clean clone on twelve
threads with trials beside it, took 4 hours 31 minutes to the end of
detailed route, 63 minutes in the fix stage, 2 hours 59 minutes in the
slew ECO rounds, 4 minutes for the views (eight sessions side by side),
12 for sign-off and about 20 for the own checks and simulations. Run
R20, the same from a clean clone of ccf2b53 on twelve threads, took 36
minutes to the end of global route, 39 in detailed route with the fix
stage, 30 for the SLVT stage and three slew ECO rounds, 5 for the final
stages and the views, 10 for sign-off and 14 for the own checks and
simulations: 2 hours 14 minutes in all. Run R21, with R20's stages to
the fix stage kept, took 36 minutes in three trunk reroute rounds (9
minutes of routing each, the rest the clock layer check and the
router's pin access), 31 for extraction, the SLVT stage and three slew
ECO rounds, 5 for the final stages and the views, 12 for sign-off and
14 for the own checks and simulations. Run R22, on twelve threads from
an empty build folder, took 77 minutes to the end of the fix stage (as
R20's), 72 in three trunk reroute rounds with the other nets held (each
a held route of 1 to 18 minutes and a repair route of 9 to 11), 31 for
extraction, the SLVT stage and three slew ECO rounds, 5 for the final
stages and the views, 10 for sign-off and 13 for the own checks
and simulations. Run R26, on twelve threads, took 5 minutes in the
clock split stage, 4 in the clock repair stage, 29 in global route and
84 in detailed route (22 passes to no marker). Run R27, on twelve
threads in R26's build folder, took 213 minutes in three trunk reroute
rounds (21:45 to 01:18; each a held route and a repair route of every
net), 7 for the clock slew stage and extraction, 48 for the SLVT stage
and two slew ECO rounds, 14 for the final stages and the views, 36 for
the bench vectors and sign-off, and 12 for the own checks. Other
targets:
`make vectors`, `make synth`, `make place`, `make tree`, `make cts` (clock skew, clock split and repair stages), `make route` (global and detailed route, marker fix, trunk reroute rounds, clock slew rounds),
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
