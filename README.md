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

![Routed ultx](runs/r25-route.png)

*Routed design, run R25 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off. The latest whole run, R25, ends `SIGNOFF
FAIL` on clock slew, as R24 did: four clock buffer inputs on one net,
`clock_split_1_149_net`, are over the 75 ps limit at SS (worst 80.2 ps),
and the own clock slew check fails on the same net at every corner
against the specification's 45 ps. The own clock layer check passes (0
of 321 trunks). The flow now splits that net at the clock tree, in a
clock split stage after the port skew step (commit 3632b6f). Run R26,
with it, did not finish: on its detailed route the own
clock slew check passes at every corner (worst 37.0 ps at SS, 33.9 ps
at TT, 33.5 ps at FF) before its trunk reroute rounds, but it was
stopped in the first of those rounds, so sign-off has not judged it.
Release 1.0 is R20 with the clock layer item open (see "Release 1.0"); release 1.1 is not made.**

The latest whole run is R25 (record `runs/r25-clock-copy.rst`): `make signoff
FLOW_THREADS=12 SIGNOFF_ARGS=--record` in a clean clone of commit
4e8f63e with an empty build folder and the specification's lock folder
beside it, from 14:28, stopped once its trunk stage had finished; the
clone was brought to commit 5157b2d and the same command ran again in
the same folder, which kept every stage up to the trunk rounds by their
content stamps and ran the rest (17:05 to 18:41). Its layout is R24's:
the new clock slew stage copied the slow net's buffer, which brought its
loads to 26.5 to 56.3 ps, but the copy cost 3.9 ps of hold and the
stage's own test took it back. The cause of the slow net, read on R25's
detailed route before any trunk round, is the port skew step at the
clock repair stage, which moved four buffers that clock parser port
registers onto a net whose driver stands 60 to 90 um away, with no slew
split after it: 191 um of wire and seven loads. R24's record had put it
on the trunk rounds, which only took it from 76.4 to 80.2 ps. The SS
items and the own check are on the pending list (`signoff/pending`); the
TT and FF items are under "Known issues". Every figure below comes from
R25 unless it names another run.

Run R26 (record `runs/r26-clock-split.rst`) is the same command in a
clean clone with an empty build folder. It ran synthesis to the tree
stage on inputs equal to commit 3632b6f's, and the clock split stage
and what follows at 3632b6f, from 15:49. It was stopped at landing,
in its first trunk reroute round (163 of 326 trunks with wire off M5 to
M7 before it, the held route done with 219 markers, the repair route at 0
markers, the round's clock layer check not run). No figure below comes from R26 unless it names R26.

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
| Core clock, setup at SS | 943 ps, slack >= 0 | +31.5 ps at SS after the SLVT and slew ECO stages (sign-off, func; shift +86.2 ps); -14.1 ps at the end of global route on its own estimate | R25 |
| Hold at FF | >= 0 | +3.1 ps at FF, a packet input into the parser's skid register (shift +3.1 ps); TT +21.8 ps, SS +23.4 ps | R25 |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R25 |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup passes | R25 |
| Port register skew | 5% of the period (47 ps) | 35.2 ps at SS, 28.8 ps at TT, 27.0 ps at FF, none of 263 port registers over | R25 |
| Data transition | 75 ps | fails at SS: 4 clock buffer inputs over (worst `clock_split_0_7/A` 80.2 ps), on the pending list; TT 71.3 ps and FF 69.3 ps, none over 75 ps; no data pin over at any corner | R25 |
| Clock transition | 45 ps at every tree pin | fails: 8 tree pins over at SS (worst 80.2 ps), 7 at TT (71.3 ps), 6 at FF (69.3 ps), all loads of `clock_split_1_149_net` (own check, pending; TT and FF under Known issues; R22 40.1 ps at SS); sign-off's clock pin slew passes (32.6 ps at TT). R26's detailed route, before its trunk rounds and not signed off: 37.0 ps at SS, 33.9 ps at TT, 33.5 ps at FF, none over (own check) | R25, R26 |
| Clock wire above leaf level on M5 to M7 | every trunk | 0 of 321 trunks with M2 to M4 pieces beyond 0.5 um of their pins after two trunk reroute rounds (157, then 10, then 0; own check passes) | R25 |
| SLVT share | <= 28% | 1.53% of placed cells | R25 |
| Starting utilization | 48% | 47.8% of the free area at the floorplan | R25 |
| Static IR drop | <= 2% per rail | 0.41% on VSS, 0.40% on VDD (ir passes) | R25 |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%); shift simulation passes | R25 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 17 of 20 killed, survivors argued in the test plan | R25 |
| Coverage | 90% of lines and branches | 98.3% of lines, 98.6% of branches | R25 |
| DRC, LVS | no marker beyond a stock block's | pass; no router marker after the detailed route's pass 12, after each trunk reroute round and after each slew ECO round | R25 |
| Size | 73,600 logic cells within 5% (at `LANES` = 4) | 73,666 logic cells; 101,451 placed (22,943 repair, 3,594 hold and 1,086 clock cells) | R25 |

Power, which has no limit of its own: 36.18 mW at TT in the func mode
(R25 and R24; R22 36.24 mW); 23.4 mW of it are the specification's figures for the nine SRAMs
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

Closed on R25's layout (R24's): setup and hold at every corner, port register
skew at every corner, the clock layer check (0 of 321), rtl, equiv,
crossings, faults and gatesim against the final netlist, DRC, LVS,
routing (no marker), parasitics, IR drop, power, sign-off's clock pin
slew, and the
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

- clock slew (sign-off electrical at SS in both modes, and the own
  clock slew check, three rows in `signoff/pending`): on R25, as on R24,
  four clock buffer inputs on `clock_split_1_149_net` are over 75 ps at
  SS (worst `clock_split_0_7/A` 80.2 ps), and eight tree pins of that
  net are over the own 45 ps at SS, seven at TT (71.3 ps) and six at FF
  (69.3 ps). The port skew step on the finished tree moved four
  buffers onto that net from 60 to 90 um away, and no slew split
  followed it. The flow now runs that step in a clock skew stage and
  follows it with a clock split stage (`flow/clock_resplit.tcl`,
  implementation "Clock tree"): each clock net over 38 ps on the
  estimate is split by a copy of its buffer fed from the same input
  net, so no level is added, and a slow net with one load gets a larger
  buffer; the clock repair stage then reads the constraints on the split
  tree, so hold repair sees its arrivals. On R26's tree it made five
  copies and one BUFx24, took the net from 101.7 ps to under 38 ps on
  the estimate (one lone net stays at 51.6 ps), and left no port register
  over 25 ps late (worst 23.3 ps). R26's detailed route reads 37.0 ps at
  SS, 33.9 ps at TT and 33.5 ps at FF on the own check, none over
  45 ps, before the trunk rounds. The trunk rounds, which took R24's
  slow net from 76.4 to 80.2 ps, have not finished on it. No whole run with the stage
  has reached sign-off, so the rows stay on the pending list and
  `make signoff` has not passed;
- clock layers pass (0 of 321 trunks on R24 and R25, after rounds that
  took 157 to 10 to 0). The way there (records `runs/t28-trunk-guides.rst`
  and `runs/t29-trunks-held.rst`): the detailed router joins a branch to
  a pin's via stack on M4 at the cost of one via where a step on M6
  costs another, and no guide outweighs that, so each trunk round holds
  every other net as special wiring, obstructs M2 to M4 over the whole
  die except each pin's stack opening within its 0.5 um allowance and
  windows at pins without a stack, and routes the failing trunks alone;
- the release run (`signoff run --release`) and release 1.1 wait for the
  clock slew items;
- R25's data pins: none over 75 ps at any corner at sign-off; the slew
  ECO stage left one grid driver (`u_grid/wire3987`) that it could not
  grow for lack of room, which sign-off's extraction passes. The stage
  judges each round on a fresh extraction, but its routes can make a net
  slower than judged;
- why a new router session finds no access point (DRT-1231) on pins
  that no change touched is not known; the fix and slew ECO stages route
  those nets again (R20 to R22 did not meet it);
- the ECO stage that repairs with new cells (`make flow-eco`) stays
  outside the chain: tried on R13's route it touched 5,543 nets, and the
  router's first pass read more markers than a fresh route.

Known issues. These break the specification's 45 ps limit on clock
nets, which the sign-off command judges against its 75 ps at TT and FF
and so passes; the own clock slew check fails on them (run R25, the
same pins as R24; R26, which has the clock split stage, has not reached
sign-off, so they stay listed):

- `ultx:electrical:slew/func/TT`: 7 pins over 45 ps, worst
  `clock_split_0_7/A` 71.3 ps, `clkbuf_3_4__f_core_clk_regs/A` 71.1 ps;
- `ultx:electrical:slew/func/FF`: 6 pins over 45 ps, worst
  `clock_split_0_7/A` 69.3 ps, `clkbuf_3_4__f_core_clk_regs/A` 69.1 ps;
- `ultx:electrical:slew/shift/TT`: the same 7 pins as func at TT;
- `ultx:electrical:slew/shift/FF`: the same 6 pins as func at FF.

All are loads of `clock_split_1_149_net`, with the cause and the clock
split stage given above under the clock slew item.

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
84 in detailed route (22 passes to no marker). Other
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
