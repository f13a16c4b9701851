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

Release 1.0 is commit `fd27fc3` (see Release 1.0 below).

The design is **not signed off**: the last whole `signoff run` (run 13)
ended SIGNOFF OPEN, with 28 checks passed and one open, mutants, under a
`tool:` row of `signoff/pending` (a fault of the command's mutant
harness); the release run (run 14) repeated it with equal figures. All
figures below come from runs 13 and 14, which are equal: the block built by the flow
of commit `5df6b0e` from the RTL of commit `eba9cbd` (8 match entries),
judged with the sign-off configuration and committed views of `f802042`.
Later commits change documents, records and the tools' README, and
rewrite parts of the clock-leaf ECO stage and the hold-class report without
a change in behaviour (on run 13's layout the ECO writes the same database
byte for byte and the report is unchanged).

**The RTL is frozen at commit `eba9cbd`.** That commit made the clock
controllers' switch and the reset bypasses instantiated kit cells, because
synthesis had merged a bypass with other logic where case analysis could
not block it. From here an RTL change needs a reason from a report, a
review finding or a failing test.

## Targets and results

Runs 13 and 14 are the layout built by the flow of `5df6b0e`; run 14 is
the release run of commit `fd27fc3`. Rows marked *estimate* rest on the SRAM macros' views: their timing views
are typical only and are used at every corner with a doubled derate, and
their power is the specification's assumed figure per instance.

| target (the specification's) | measured | run |
|---|---|---|
| throughput, each direction | 1.0 micropacket per link cycle (tx 1.000, rx 1.000) | bench `+test=workload` in the bench check of runs 13 and 14 |
| acknowledgment latency, at most 10 link cycles | 5 link cycles | bench `+test=workload` in the bench check of runs 13 and 14 |
| setup and hold, all modes, SS/TT/FF, 5% OCV | met: slack 66 of 66, setup +17.5 ps (*estimate* on paths through the SRAMs), hold +4.5 ps (FF, functional and shift mode) | runs 13 and 14 |
| placed timing within about 5% of the period | met: clk_host +72.9 ps, clk_link +137.5 ps after placement, ideal clocks | runs 13 and 14 |
| skew 80 ps, insertion 350 ps per fast domain, func and capture | clk_link 68.6 / 260.3 ps, clk_host 37.8 / 296.4 ps (`make clock-skew`, SS); sign-off clocks 21 of 21, clock pin slew 49.5 ps at TT | runs 13 and 14 |
| port budgets (PHY 350 ps, host 475 ps, scan 4 ns, register port 952/1904 ps) | in the constraints of every mode (sdc 34 of 34, constrained 26 of 26); met within the slack check | runs 13 and 14 |
| slew, capacitance, fanout | met: electrical 19 of 19 | runs 13 and 14 |
| SLVT at most 25% of cells | 6.0% of cells (`make slvt-share`) | runs 13 and 14 |
| outline 1.2:1 at 52% starting utilization, NW keep-out | 219.672 x 183.060 um (40,213 um2, goal 40,000 to 40,500) at 52.0%, keep-out square of one fifth of the height, checked by `make check-floorplan`, PHY pins 1 um clear of it | runs 13 and 14 |
| signals on M1 to M7, M8/M9 power only | met: routing 6 of 6, no router violation, no open or short | runs 13 and 14 |
| static IR drop at most 2.5% per rail | met, *estimate*: VDD 1.87% (11.8 mV), VSS 1.60% (10.1 mV) | runs 13 and 14 |
| power | *estimate*: 71.5 mW on the workload run at SS (macros 37.6 mW, clock 8.0 mW, leakage 3.6 mW) | runs 13 and 14 |
| DRC and LVS as a stock block | met: drc 3 of 3 (on 84 of 418 windows), lvs 7 of 7 | runs 13 and 14 |
| clock-domain crossings listed and built to scheme | met: crossings 14 of 14 in func, shift and capture | runs 13 and 14 |
| final netlist equal to the RTL | rtl 7 of 7 (349 of 40,940 points rest on random runs), equiv 6 of 6 | runs 13 and 14 |
| 16 scan chains, none mixing domains | 16 chains, 12,538 scan flops, all shift a pattern intact on the final netlist | `make scan-shift`, runs 13 and 14 |
| two capture pulses per controller, none clipped | 2 and 0 per controller, full width, final netlist; gate-level bench 20 of 20 | `make capture-pulses`, runs 13 and 14 |
| bench strong enough to catch mutants (sign-off's mutants check) | **open** (`tool:` row): the command's harness fails its own run without mutants; stand-in on a scratch copy 27 of 30 and 17 of 20 caught | runs 13 and 14 (stand-in run 07) |
| size | 50,183 cells synthesized, 57,367 placed, 62,613 routed at 8 match entries (macros included, taps and fill excluded); the plan's first estimate of 50,000 left out the inverter that every ASAP7 scan flop brings and the fixed part of the transfer unit, so the plan now gives the measured size | runs 13 and 14 |

## Status

Closed: the specification and interface, the review table, the protocol
models, the reference model, the full RTL (24 macros, frozen), the bench
(ten runs, 1.0 micropacket per link cycle each way, coverage 99.1% of
lines and 98.3% of branches), constraints for the three modes, and a flow
that builds a routed, streamed block with hand-off views from an empty
build folder. In run 13 sign-off passed lock, rebuilt, size, placement,
structure, design, equiv, grid, lvs, crossings, bench, coverage, power,
rtl, electrical, parasitics, corners, slack, routing, gatesim, ir, macros,
drc, exceptions, clocks, constrained, sdc and goals; the project's own
checks (equivalence, scan shift, capture pulses, four-state reset, clock
skew and insertion, SLVT share) pass on the final netlist, and the
floorplan and scan check passes on the placed design.

Open (it stands in `signoff/pending`):

- Mutants: a fault of the `signoff` command. Its mutant harness writes a
  negative part-select offset that Verilator reads as zero, so the run
  without mutants fails. A `tool:` row, seen again with signoff 1.6d in
  runs 12 and 13. On a scratch copy with the affected line rewritten, 27 of 30 and
  17 of 20 mutants were caught (run 07).

Weaknesses, listed:

- 349 of 40,940 compare points of the rtl check rest on random runs, not
  on a proof.
- Setup slack, power and IR drop are estimates where they touch the SRAMs
  (typical-only timing views, assumed macro power).
- Margins are thin: setup +17.5 ps on a host input path, hold +4.5 ps at
  FF. Flat timing at the chip level can read a few picoseconds worse than
  the block alone.
- Sign-off does not judge reset-domain crossings, such as the domain
  resets' asynchronous assertion into flops with a synchronous reset (the
  interface asks for four cycles of reset), nor Gray coding and data
  stability, which rest on the bench.
- Hold repair adds 4,180 cells, most of them on port paths (1,890) and SRAM
  inputs (1,678); neither class was fixed at its cause (run record 13).

## Release 1.0

Version 1.0 of Risle-LL is commit `fd27fc3`, handed to chip integration
with the views that `make views` builds from it. The release run (run 14,
`make signoff` on a fresh clone of that commit with an empty build folder,
64 minutes on 8 threads) ended SIGNOFF OPEN on mutants alone, and its `record` check found every figure within 2% of run 13 (all were equal), with figures equal to those of run 13, which this README
gives.

- Signed off: nothing is signed off as a whole, since the verdict is OPEN.
  Every check but mutants passes, crossings in all three modes among them,
  and so do the project's own checks and the floorplan check.
- Open: mutants, under a `tool:` row of `signoff/pending`. The command's
  mutant harness rewrites a part-select with a negative offset that
  Verilator reads as zero, so its run without mutants fails. Stand-in: on a
  scratch copy with that line rewritten, 27 of 30 and 17 of 20 mutants were
  caught (run 07); the bench and coverage pass on the RTL.
- Weaknesses: the five listed under Status above (rtl points on random
  runs, SRAM-based estimates, thin setup and hold margins, what sign-off
  does not judge about resets and Gray codes, hold repair not fixed at its
  cause).
- Views: GDS (the SRAMs drawn from their LEF abstracts), DEF, netlist with
  and without supply pins, abstract LEF with the PLL keep-out cut out,
  Liberty and SPEF at the slow and fast corners, the SDC of each mode and
  the scan chain description. The integration notes (`doc/integration.rst`)
  give the pin map, budgets, clocks, scan, power and keep-out.
- Rebuild and check: `make views`, then `cd build/flow/handoff && sha256sum
  -c SHA256SUMS`, and compare `SHA256SUMS` with the release record (run
  record 14). `make check-committed-views` compares the committed abstract
  and timing models byte for byte with the built ones. The release run's
  views and final DEF and netlist equal run 13's byte for byte, and CI
  passed 7 of 7 on a fresh clone of the release commit in 12 min 37 s.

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
| `make signoff` | rebuilds every stage to GDS and the hand-off views, runs the whole `signoff`, the floorplan check on the placed design and the project's own checks on the final netlist |
| `make route`, `make eco-clock`, `make finish`, `make gds` | one stage of the flow, restarting from the database of the stage before |
| `make views` | the hand-off folder `build/flow/handoff/`: GDS with the SRAM abstracts, DEF, netlists with and without supply pins, abstract, timing models and SPEF per corner, SDC per mode, scan chain description, `SHA256SUMS` |
| `make checks` | the project's own checks (scan shift, capture pulses, four-state reset, clock skew, SLVT share, equivalence) |
| `make hold-classes` | hold cells of the final layout by path class, stage and mode (`build/checks/hold_classes.rpt`) |
| `make committed-views`, `make check-committed-views` | copy the abstract and timing models to `views/`, or compare them byte for byte with the built ones |
| `make model-figures` | `doc/model_figures.rst` from the committed timing models |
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
| `views/` | the hand-off abstract and timing models, generated by `make committed-views` and held equal to the build by sign-off's rebuilt check |
| `doc/` | specification (`plan.rst`), interface, design review, protocol model, verification, integration notes |
| `runs/` | the table of runs, their records, report excerpts, the layout picture, and `signoff.csv` (written by `signoff run --record`) |
| `tests/` | the own checks' benches and inputs (`tests/cases/` for inputs the project writes) |
