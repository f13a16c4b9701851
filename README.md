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

The design is **not signed off**. The layout figures below come from the
whole sign-off run 06 on the routed block of run 05, built from the RTL of
commit `61fcd07` (16 match entries) with the flow committed in `b300c81`;
the bench figures hold for the current RTL too. The RTL has since been set
to 8 match entries (commit `24a3cf9`), which has been placed but not yet
routed. What is open is listed under Status and in `signoff/pending`.

## Targets and results

| target (the specification's) | measured | run |
|---|---|---|
| throughput, each direction | 1.0 micropacket per link cycle (tx 1.000, rx 1.000) | bench `+test=workload` |
| acknowledgment latency, at most 10 link cycles | 5 link cycles | bench `+test=workload` |
| setup and hold, all modes, SS and FF, 5% OCV | met: sign-off's slack check 66 of 66 (router: setup +37.1 ps, hold +6.3 ps) | run 06 |
| skew 80 ps, insertion 350 ps per fast domain | not yet measured by `make clock-skew` on the routed block; latest register or SRAM pin at 355 ps (host) and 315 ps (link) before repair | run 02 |
| port budgets (PHY 350 ps, host 475 ps, scan 4 ns, register port 952/1904 ps) | in the constraints of every mode; met within the slack check | run 06 |
| slew, capacitance, fanout | met: electrical 19 of 19 | run 06 |
| SLVT at most 25% of cells | 1.7% of cells | run 05 |
| outline 1.2:1 at 52% starting utilization, NW keep-out | 225.2 x 187.7 um at 52.0%, keep-out square of one fifth of the height, checked by `make check-floorplan` | run 05 |
| signals on M1 to M7, M8/M9 power only | met: routing 6 of 6, no router violation, no open or short | run 06 |
| static IR drop at most 2.5% per rail | **open**: VSS 12.2%, and one VDD feed point off its wire | run 06 |
| DRC and LVS as a stock block | met: drc 3 of 3 (on 88 of 437 windows), lvs 7 of 7 | run 06 |
| 16 scan chains, none mixing domains | 16 chains (3 link, 13 host), all shift a pattern intact | `make scan-shift` |
| two capture pulses per controller, none clipped | 2 and 0 per controller, full width | `make capture-pulses` |
| size about 50,000 cells (MATCH_ENTRIES 8 to 32) | **over**: 71,754 routed at 16 entries; 51,060 synthesized and 58,327 placed at 8 entries | runs 05 and 00 |

## Status

Closed so far: the specification and interface, the review table, the
protocol models, the reference model, the full RTL (24 macros), the bench
(ten runs, 1.0 micropacket per link cycle each way, coverage 99% of lines
and 98% of branches), constraints for the three modes, and a flow that
reaches a routed, streamed block with hand-off views. In run 06 sign-off
passed lock, size, placement, design, coverage, bench, lvs, drc, grid,
macros, routing, parasitics, corners, electrical, slack and power, and the
equivalence check passed in run 07.

Open (each stands in `signoff/pending` with its figure):

- IR drop: VSS at 12.2% against 2.5%; the grid above M7 and the bump list
  are not yet sized from an IR run.
- Clock-domain crossings: the `[[crossing]]` entries are not written, and
  shift mode's clocks through the controllers' switch are not yet
  understood by the crossing check.
- RTL comparison of the final netlist: not rerun since run 06. The
  equivalence of the final netlist with the synthesized one passes with
  scan held off (run 07), and the project's own equivalence check (`make
  equivalence`, in CI) proves the placed netlist equal to the RTL.
- Gate-level simulation: `test=capture` fails on the final netlist
  ("scan_out not low after capture"); it passes on the RTL and on the
  synthesized netlist. The project's own capture-pulse and scan-shift
  checks pass on the placed netlist.
- Mutants: a fault of the `signoff` command (its mutant harness writes a
  negative part-select offset that Verilator reads as zero), listed as a
  `tool:` row. On a scratch copy with the affected line rewritten, 27 of
  30 and 17 of 20 mutants were caught.
- Size: 58,327 placed cells at 8 match entries against the plan's 50,000.
- Placed timing before repair at 8 entries: `clk_host` -62.8 ps against
  about -48 ps; the routed 16-entry block meets timing.
- Clock skew and insertion per domain and mode are not yet measured on the
  routed block by the project's script.
- The 8-entry RTL has not been routed or signed off. The RTL is not frozen.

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
| `make route`, `make finish`, `make gds`, `make views` | one stage of the flow, restarting from the database of the stage before |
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
| `runs/` | the table of runs, their records, report excerpts and the layout picture |
| `tests/` | the own checks' benches and inputs (`tests/cases/` for inputs the project writes) |
