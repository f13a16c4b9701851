# Risle-LL

Risle-LL is the micropacket link layer and scheduled-transfer engine of a
single-port host adapter. It turns 256-bit host beats into 320-bit
micropackets with sequence numbers and a link CRC, keeps every sent
micropacket in a 256-entry retransmit buffer until the far end acknowledges
it, and replays from the oldest one on a timeout or a reported error. In the
other direction it checks the link CRC and the sequence, stores micropackets in
a 512-slot receive buffer, checks the end-to-end CRC and gives the host its
data and, for scheduled transfers, a host address for every data micropacket.
It carries one micropacket per link cycle each way (256 Gb/s of payload) at a
1.0 GHz link clock and a 1.05 GHz host clock, in ASAP7, flat, with 24 SRAM
macros, full scan and three modes (`func`, `shift`, `capture`).

![Routed layout](runs/layout.png)

The design is **not signed off**: the last whole `signoff run` (run 11)
ended SIGNOFF OPEN, with 27 checks passed and the two that remain open
(mutants, and crossings in shift mode) each under a `tool:` row of
`signoff/pending`. All figures below come from run 11: the block built
from a clean checkout by the flow of commit `e2b12e5` (RTL of commit
`24a3cf9`, 8 match entries), with the clock-leaf ECO stage, judged with the
sign-off configuration of `a8253fc`. Later commits change documents only.

**The RTL is frozen at commit `24a3cf9`.** From here an RTL change needs a
reason from a report, a review finding or a failing test, and coverage runs
in CI.

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| throughput, each direction | 1.0 micropacket per link cycle (tx 1.000, rx 1.000) | bench `+test=workload` in the bench check of run 11 |
| acknowledgment latency, at most 10 link cycles | 5 link cycles | bench `+test=workload` in the bench check of run 11 |
| setup and hold, all modes, SS/TT/FF, 5% OCV | met: slack 66 of 66, setup +47.5 ps, hold +7.9 ps | run 11 |
| placed timing within about 5% of the period | met: clk_host +41.1 ps, clk_link +156.3 ps after placement, ideal clocks | run 10 |
| skew 80 ps, insertion 350 ps per fast domain, func and capture | clk_link 34.9 / 273.3 ps, clk_host 36.4 / 332.2 ps (`make clock-skew`, SS); sign-off clocks 21 of 21, clock pin slew 50.4 ps at TT | run 11 |
| port budgets (PHY 350 ps, host 475 ps, scan 4 ns, register port 952/1904 ps) | in the constraints of every mode (sdc 34 of 34, constrained 26 of 26); met within the slack check | run 11 |
| slew, capacitance, fanout | met: electrical 19 of 19 | run 11 |
| SLVT at most 25% of cells | 5.9% of cells (`make slvt-share`) | run 11 |
| outline 1.2:1 at 52% starting utilization, NW keep-out | 220.0 x 183.3 um at 51.9%, keep-out square of one fifth of the height, checked by `make check-floorplan` | run 11 |
| signals on M1 to M7, M8/M9 power only | met: routing 6 of 6, no router violation, no open or short | run 11 |
| static IR drop at most 2.5% per rail | met: VDD 2.06% (13.0 mV), VSS 1.63% (10.3 mV) | run 11 |
| power | 74.0 mW on the workload run at SS (macros 37.6 mW, leakage 3.7 mW) | run 11 |
| DRC and LVS as a stock block | met: drc 3 of 3 (on 84 of 418 windows), lvs 7 of 7 | run 11 |
| clock-domain crossings listed and built to scheme | **open** (`tool:` row): the run stops in shift mode; functional and capture mode pass 13 of 13 with shift left out of a scratch copy | runs 10 and 11 |
| final netlist equal to the RTL | rtl 7 of 7 (346 of 40,940 points rest on random runs), equiv 6 of 6 | run 11 |
| 16 scan chains, none mixing domains | 16 chains, 12,538 scan flops, all shift a pattern intact on the final netlist | `make scan-shift`, run 11 |
| two capture pulses per controller, none clipped | 2 and 0 per controller, full width, final netlist; gate-level bench 20 of 20 | `make capture-pulses`, run 11 |
| size about 50,000 cells (MATCH_ENTRIES 8 to 32) | **over**: 51,060 synthesized, 58,333 placed, 64,641 routed at 8 entries (macros included) | runs 10 and 11 |

## Status

Closed: the specification and interface, the review table, the protocol
models, the reference model, the full RTL (24 macros, frozen), the bench
(ten runs, 1.0 micropacket per link cycle each way, coverage 99% of lines
and 98% of branches), constraints for the three modes, and a flow that
builds a routed, streamed block with hand-off views from an empty build
folder (run 10).
In run 11 sign-off passed lock, rebuilt, size, placement, structure, design,
equiv, rtl, lvs, bench, coverage, grid,
slack, corners, electrical, parasitics, power, ir, routing, gatesim,
macros, drc, clocks, exceptions, constrained, sdc and goals; the
project's own checks (scan shift, capture pulses, four-state reset, clock
skew and insertion, SLVT share) pass on the final netlist, and the
floorplan and scan check passes on the placed design.

Open (each stands in `signoff/pending`):

- Mutants: a fault of the `signoff` command (its mutant harness writes a
  negative part-select offset that Verilator reads as zero, so the run
  without mutants fails), a `tool:` row, seen again with signoff 1.6d. On a
  scratch copy with the affected line rewritten, 27 of 30 and 17 of 20
  mutants were caught (run 07).
- Crossings in shift mode: the crossing search takes `scan_en` as 0 in
  every mode, which turns the clock controllers' switch away from
  `clk_scan`, so it stops in shift mode and does not reach capture mode. A
  `tool:` row. Stand-in: with the shift mode left out of a scratch copy of
  the configuration, functional and capture crossings pass 13 of 13 on run
  10's layout, which differs from run 11's by one clock buffer; in shift
  only `clk_scan` runs.
- Size: 58,333 placed cells at 8 match entries against the plan's 50,000,
  at the end of the accepted range of `MATCH_ENTRIES` (run record 00 gives
  the reasons).

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the reference model's self-test, sign-off's function checks (lock,
design, bench, coverage, mutants), synthesis through global and detailed
placement with scan, the floorplan and scan check (and its failing case), the
equivalence check of the placed netlist against the RTL, and sign-off's early
check of the constraints on the placed design, and ends with a line
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds every stage to GDS and the hand-off views, runs the whole `signoff` and the project's own checks on the final netlist |
| `make route`, `make eco-clock`, `make finish`, `make gds`, `make views` | one stage of the flow, restarting from the database of the stage before |
| `make checks` | the project's own checks (scan shift, capture pulses, four-state reset, clock skew, SLVT share, equivalence) |
| `make model` | the two Murphi models of the link protocol (outside CI; needs Debian's `rumur`) |
| `make layout-picture` | `runs/layout.png` |

`build/` holds every result and is never committed; it may be a link to a
folder elsewhere.

## Tools

The project needs `signoff` (the project's sign-off command), the team's
synthesis, layout, simulation and equivalence tools (named, with their
versions and the step each one runs, in [tools/README.rst](tools/README.rst)),
OpenROAD, Verilator, KLayout, Python 3 and, for `make model`, Rumur. Only
`tools/` names the four team tools.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`files.f`), and simulation models of the SRAMs (`models/`) |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the Murphi protocol models |
| `constraints/` | one SDC per mode and the shared clock, port, register-port and crossing files |
| `flow/` | the flow library, one file per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks and the scripts the flow and CI call |
| `signoff/` | the sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, protocol model, verification, integration notes |
| `runs/` | the table of runs, their records, report excerpts, the layout picture, and `signoff.csv` (written by `signoff run --record`) |
| `tests/` | the own checks' benches and inputs (`tests/cases/` for inputs the project writes) |
