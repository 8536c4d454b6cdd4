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

![Placed ultx](runs/r04-placement.png)

*Placed design, run R04 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The RTL, the reference model, the
self-checking bench, coverage and mutants pass, and the placed design is
within the placement-stage timing goal. Clock tree, scan stitching,
routing, GDS, hand-off views and the whole sign-off run are still to
come. The figures below come from commit 922207d (RTL) and the flow of
the commit that adds run R04.

## Targets

Measured figures name their run (records in `runs/`). Figures from the
layout rest on the SRAMs' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 943 ps; -47 ps or better after placement, 0 at sign-off | WNS -5.5 ps, TNS -30 ps after placement and setup repair | R04 |
| Hold at FF | >= 0 | not run yet | |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC | `flow/ultx.sdc` |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; `signoff run --early` passes sdc, constrained, exceptions | CI |
| Transition | 75 ps data, 45 ps clock | in the SDC; the clock tree is not built yet | |
| Clock wire above leaf level on M5 to M7 | every trunk | set for the router, tree not built yet | |
| SLVT share | <= 28% | 0% after placement | R04 |
| Starting utilization | 48% | 47.9% of the free area at the floorplan, 52.8% placed | R04 |
| Static IR drop | <= 2% per rail | not run yet | |
| Scan | 20 chains within 5% | 10,597 flops swapped to SDFH, chains not stitched yet | R04 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | passed, 4 survivors argued in the test plan | CI |
| Coverage | 90% of lines and branches | about 98% | CI |
| Size | about 50,000 placed cells | 86,349 placed | R04 |

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed: specification and interface (`doc/`), the design review table,
the reference model with independent checks against py3gpp, the
full-size RTL at `LANES` = 4, the top-level bench (12 runs, all pass),
coverage and mutants in CI, constraints for both modes, and the flow
through detailed placement within the placement-stage timing goal, with
the floorplan check.

Open:

- size: 86,349 placed cells against about 50,000 (R02, R04); the flow's
  mapping and the stream windows that closed timing account for most of
  it (`signoff/pending`, key `size_cells`);
- clock tree, scan stitching, routing, GDS, hand-off views, the project's
  own sign-off scripts and the whole sign-off run;
- the floorplan check's region rule passes the parser's region with none
  of the parser's own cells inside it (the placer spreads the parser
  through the middle band); the rule judges density, not membership;
- a payload that is both short and too large for its E sets `stat_err[5]`
  as well as `stat_err[0]` in the RTL, and only `stat_err[0]` in the
  model; no case covers it yet.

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
