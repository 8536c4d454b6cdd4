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

![Placed ultx](runs/r03-first-placement.png)

*Placed design, run R03 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The RTL, the reference model and the
self-checking bench pass; the layout is placed but not yet timing-closed,
and clock tree, routing, GDS and the full sign-off run are still to come.

## Targets

Measured figures name their run (records in `runs/`). Figures from the
layout rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 | WNS -1,617 ps after placement, no timing repair | R03, 675a62c |
| Hold at FF | >= 0 | not run yet | |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC | flow/ultx.sdc |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC, `--early` passes | R03 |
| Transition | 75 ps data, 45 ps clock | in the SDC; clock not built yet | |
| Clock wire above leaf level on M5 to M7 | every trunk | not built yet | |
| SLVT share | <= 28% | 0% (SLVT kept out until repair by slack) | R03 |
| Starting utilization | 48% | 48.0% at the floorplan, 52.8% placed | R03 |
| Static IR drop | <= 2% per rail | not run yet | |
| Scan | 20 chains within 5% | flops swapped, chains not stitched yet | R03 |
| Late HARQ-ACK | <= 8 core cycles | 5 (`late_ack_cycles`) | R01, bench |
| Symbol assembly | <= 1,722 cycles | 1,717 (`symbol_cycles`) | R01, bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | R01, bench |
| Size | about 50,000 placed cells | 82,067 placed (66,984 synthesized) | R03 |

## What is closed and what is open

Closed: specification and interface (`doc/`), reference model with
independent checks against py3gpp, full-size RTL at `LANES` = 4, the
top-level bench (12 runs, all pass), coverage above 90%, constraints for
both modes, and the flow through detailed placement with the floorplan
check.

Open, each listed in `signoff/pending`:

- mutants: 24 of 30 caught over all modules, against 26 (R01);
- placed timing: -1,617 ps against the -47 ps goal for this stage (R03);
- size: 82,067 placed cells against about 50,000;
- clock tree, scan stitching, routing, GDS, hand-off views and the whole
  sign-off run.

## Using it

Tools the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 kit, Verilator,
Icarus Verilog and Python 3 with numpy and py3gpp (installed by
`.ci/run`).

The test command, which CI runs through `.ci/run`:

    make ci

It checks the model against py3gpp, builds the bench vectors, runs
`signoff run signoff/ultx.toml --only lock,design,bench`, the flow through
global placement, `signoff run --early` on the placed database and the
floorplan check. Other targets: `make vectors`, `make synth`,
`make floorplan`, `make place`, `make flow-image`, `make unit` (unit
benches of each RTL unit).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level bench, macro models for simulation, vector rule |
| `tests/cases/` | bench case files; `tests/unit/` unit benches |
| `model/` | Python reference model and vector writer |
| `flow/` | SDC, ORFS synthesis settings and the Tcl stages |
| `scripts/` | floorplan check of the placed design |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, implementation, verification, model, integration |
| `runs/` | run table and records |
