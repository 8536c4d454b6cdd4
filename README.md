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

![Routed ultx](runs/r05-route.png)

*Routed design, run R05 (macros grey, keep-out pink, one colour a unit).*

**Status: not signed off.** The layout is routed to GDS with no router
violation, and the whole sign-off run has been made on it (run R05): DRC,
LVS, routing, equivalence, crossings, IR drop, power, the bench, coverage
and the constraint checks pass. Slack, slew, clock and gate-level checks
miss, as does the RTL-to-netlist proof, each listed in `signoff/pending`
with its figure. R05 was routed on the first outline (235.332 x 157.14 um
core), before the outline was frozen. The figures below come from the RTL
of commit f6ad3e0 and the runs named in the table.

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
| Core clock, setup at SS | 943 ps, slack >= 0 | WNS -46.5 ps, 8 endpoints (sign-off, func, SS) | R05 |
| Hold at FF | >= 0 | -3.7 ps, 7 endpoints (scan_in[19] to FIFO SI) | R05 |
| Setup and hold uncertainty | 28 ps / 8 ps | in the SDC; sign-off's sdc check passes | R05 |
| Port budgets | pkt 520, sch 377, ifft 915 of 2,034, stat 470 ps | in the SDC; sdc and constrained pass; output setup -14 ps at scan_out[16] | R05 |
| Port register skew | 5% of the period | 57 ps against 47 ps, 39 of 263 port registers | R05 |
| Data transition | 75 ps | 2,824 pins over at SS, worst 188 ps | R05 |
| Clock transition | 45 ps at every tree pin | 151 pins over at SS, worst 127 ps (own check) | R05 |
| Clock wire above leaf level on M5 to M7 | every trunk | 116 of 235 trunks with M2 to M4 pieces beyond 0.5 um of their pins (own check) | R05 |
| SLVT share | <= 28% | 0.00% | R05 |
| Starting utilization | 48% | 47.9% of the free area (frozen outline); R05's first outline gave 46.7% | floorplan check |
| Static IR drop | <= 2% per rail | passes (ir) | R05 |
| Scan | 20 chains within 5% | 20 chains of 529 to 530 flops (0.19%), shift simulation passes | R05 |
| Late HARQ-ACK | <= 8 core cycles | 7 (`late_ack_cycles`) | bench |
| Symbol assembly | <= 1,722 cycles | 1,645 (`symbol_cycles`, see the note below) | bench |
| Sustained symbol interval | one symbol per 7,068 core cycles | 7,066 | bench |
| Mutants | 26 of 30, 14 of 20 | passed, survivors argued in the test plan | CI |
| Coverage | 90% of lines and branches | 97.4% of lines, 97.6% of branches | CI |
| DRC, LVS | no marker beyond a stock block's | pass | R05 |
| Size | about 50,000 placed cells | 87,111 placed | R05 |

`symbol_cycles` is the width of the `stat_mux_sym` pulse, which ends at
the multiplexer's last transfer to the grid; the grid writes that last
word 3 or 4 cycles later, and those cycles are not in the figure.

## What is closed and what is open

Closed: specification and interface (`doc/`), the design review table,
the reference model with independent checks against py3gpp, the
full-size RTL at `LANES` = 4, the top-level bench (12 runs, all pass),
coverage and mutants in CI, constraints for both modes, the flow from
synthesis to GDS and hand-off views (scan chains, clock tree with SRAM
clock buffers, routing, fill, GDS), the project's own checks and
simulations in `make signoff`, and the floorplan and chain checks in CI.

Open (each in `signoff/pending` with its figure):

- gate-level simulation: three runs failed from one random start state
  on both netlists of R05; the cause (an unreset flag in the UCI encoder)
  is fixed in the RTL and passes on its synthesized netlist, but no layout
  of the fixed RTL has been routed yet;
- RTL against the final netlist (`rtl`): synthesis recodes two state
  machines, so 240 registers find no partner and 14 are seen to differ;
  the final netlist equals the synthesized one (`equiv` passes);
- setup at SS (-46.5 ps), hold at FF (-3.7 ps), 2,824 data pins over
  75 ps, port register skew (57 ps) and clock slew (sign-off's 57 ps at
  TT, and the own check's 127 ps at SS on R05's tree). The tree stage now
  splits slow clock nets (run R06: no net over 38 ps on its estimates),
  and an ECO stage repairs slew, setup and hold on the routed database;
  neither has been measured on a routed layout yet;
- detailed routing of R06 (frozen outline, clock slew repair) stopped
  converging at about 200 markers after 16 passes, against none after 12
  for R05; the cause is not known yet;
- clock layers: the router leaves short M2 to M4 pieces on about half the
  trunks beyond the 0.5 um that the own check allows at a pin;
- size: 87,111 placed cells against about 50,000; the flow's mapping and
  the stream windows that closed timing account for most of it
  (`size_cells`);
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
figure) and simulations (`make scan-shift`, `make four-state`). It takes
about three hours on eight threads (`FLOW_THREADS=8`). Other targets:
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
