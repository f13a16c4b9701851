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

Release 1.2 is commit `80a1a17` (see Release 1.2 below). Release 1.1 is
commit `ba5967b` and release 1.0 is commit `fd27fc3`.

**Release 1.2 is signed off.** Its release run (run 20, `make signoff` on a
fresh clone of `80a1a17` with an empty build folder) ended SIGNOFF PASS
with 30 checks passed, the goals on power, clock power and IR drop among
them, and the floorplan check and every own check passed. Every target of
release 1.2 is met (tables below). The figures of this README are run
20's; its report and its layout equal those of run 18 (run records 18 and
20). The commits after `80a1a17` change the release record, the run
table, this README, the plan and the integration notes, and (`1b2d306`)
let the netlist writer, the scan chain tracer and the layout picture use
the own checks' shared layout reader; on run 20's build their outputs are
byte-equal to before.

**The RTL is frozen at commit `e91d12a`.** That commit rewrote one
register write in the receive checker (`credit_target`, a part-select at a
variable offset) as a decode over the four channels, because sign-off's
mutant harness misread the part-select and its run without mutants failed
(sign-off report of runs 13 and 14). The two synthesized netlists are
proved equal register by register (`make rtl-change-equivalence`). From
here an RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

The figures are run 20's, the release run of 1.2: `make signoff` on a
fresh clone of `80a1a17` with an empty build folder (run record 20). Its
report and its layout equal those of run 18, the whole `signoff run
--record` that recorded `runs/signoff.csv` (run record 18). Release 1.1's
figures are in run records 15 and 16. Rows marked *estimate* rest on the SRAM macros' views:
their timing views are typical only and are used at every corner with a
doubled derate, and their power is the specification's assumed figure per
instance.

| target (the specification's) | measured | run |
|---|---|---|
| throughput, each direction | 1.0 micropacket per link cycle (tx 1.000, rx 1.000) | bench `+test=workload` in the bench check of run 20 |
| acknowledgment latency, at most 10 link cycles | 5 link cycles | bench `+test=workload` in the bench check of run 20 |
| setup and hold, all modes, SS/TT/FF, 5% OCV | met: slack 66 of 66, setup +47.3 ps (*estimate* on paths through the SRAMs), hold +6.0 ps (FF) | run 20 |
| placed timing within about 5% of the period | met: clk_host +25.3 ps, clk_link +154.0 ps after placement, ideal clocks (the placement stage's report, same placement as run 15) | run 20 |
| skew 80 ps, insertion 350 ps per fast domain, func and capture | clk_link 22.5 / 234.7 ps, clk_host 32.7 / 308.5 ps (`make clock-skew`, SS); sign-off clocks 21 of 21, clock pin slew 29.6 ps at TT | run 20 |
| port budgets (PHY 350 ps, host 475 ps, scan 4 ns, register port 952/1904 ps) | in the constraints of every mode (sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3); met within the slack check | run 20 |
| slew, capacitance, fanout | met: electrical 19 of 19 | run 20 |
| SLVT at most 25% of cells | 4.3% of cells (`make slvt-share`) | run 20 |
| outline 1.2:1 at 52% starting utilization, NW keep-out | 219.672 x 183.060 um (40,213 um2, goal 40,000 to 40,500) at 52.0%, keep-out square of one fifth of the height, checked by `make check-floorplan`, PHY pins 1 um clear of it | run 20 |
| signals on M1 to M7, M8/M9 power only | met: routing 6 of 6, no router violation, no open or short | run 20 |
| static IR drop at most 2.5% per rail | met, *estimate*: VDD 1.38% (8.7 mV), VSS 1.40% (8.8 mV), with the checkerboard bumps of the integration notes | run 20 |
| power | *estimate*: 68.9 mW on the workload run at SS (macros 37.5 mW, clock 6.4 mW, leakage 3.5 mW) | run 20 |
| DRC and LVS as a stock block | met: drc 3 of 3 (on 84 of 418 windows), lvs 7 of 7 | run 20 |
| clock-domain crossings listed and built to scheme | met: crossings 14 of 14 in func, shift and capture | run 20 |
| final netlist equal to the RTL | rtl 7 of 7 (348 of 40,940 points rest on random runs), equiv 6 of 6 | run 20 |
| 16 scan chains, none mixing domains | 16 chains, 12,538 scan flops, all shift a pattern intact on the final netlist, SE high at every flop on every shift pulse | `make scan-shift` on run 20's netlist |
| two capture pulses per controller, none clipped | 2 and 0 per controller, full width, final netlist; gate-level bench 20 of 20 | `make capture-pulses`, run 20 |
| bench strong enough to catch mutants (sign-off's mutants check) | met: 29 of 30 (bar 26) and 17 of 20 (bar 14); 4 survivors, each with its reason in the verification notes | run 20 |
| size | 50,082 cells synthesized, 57,484 placed, 59,915 routed at 8 match entries (macros included, taps and fill excluded); the plan's first estimate of 50,000 left out the inverter that every ASAP7 scan flop brings and the fixed part of the transfer unit, so the plan now gives the measured size | run 20 |

### Release 1.2 targets

Release 1.2 recovers at their causes the three costs that release 1.1 left:
clock power (large leaves on `BUFx16f`), IR drop (bumps in columns of one
net) and hold cells (shift-mode timing into the scan flops' D pins and late
SRAM clocks). The RTL, the port budgets, the uncertainties and every limit
are unchanged.

| figure | release 1.1 (run 15) | target | release 1.2 (run 20) |
|---|---|---|---|
| clock power, workload at SS (*estimate*) | 11.8 mW | at most 8.0 mW | 6.4 mW (goal in the configuration) |
| total power, workload at SS (*estimate*) | 74.7 mW | at most 71.5 mW | 68.9 mW (goal) |
| static IR drop, VDD / VSS (*estimate*) | 2.36% / 1.74% | each at most 2.0% | 1.38% / 1.40% (goal) |
| hold cells (`make hold-classes`) | 3,811 | at most 2,500 | 1,991 |
| setup slack, every mode and corner | +43.9 ps | at least +20 ps | +47.3 ps |
| hold slack, every mode and corner | +6.6 ps | at least +5 ps | +6.0 ps |
| every other target and own check | as in the table above | as in run 15 or better | all met; skew, clock slew, SLVT and port register skew better; `clk_host` insertion 308.5 ps against 304.5 ps (350 ps target) |

## Status

Closed: the specification and interface, the review table, the protocol
models, the reference model, the full RTL (24 macros, frozen), the bench
(ten runs, 1.0 micropacket per link cycle each way, coverage 99.29% of
lines and 98.53% of branches), constraints for the three modes, and a flow
that builds a routed, streamed block with hand-off views from an empty
build folder. Run 20, the release run of 1.2, passed every check of
sign-off (lock, rebuilt,
design, size, structure, grid, bench, placement, equiv, lvs, crossings,
coverage, rtl, parasitics, electrical, corners, slack, routing, gatesim,
power, macros, ir, drc, mutants, exceptions, clocks, constrained, sdc,
goals and record); the project's own checks (equivalence, scan shift with the SE
assertion, capture pulses, four-state reset, clock skew and insertion,
SLVT share) pass on the final netlist, and the floorplan and scan check
passes on the placed design. `signoff/pending` does not exist: nothing is
open in sign-off.

Open: nothing of release 1.2. The weaknesses below stay listed; the
next work on them is outside this release.

Weaknesses, listed:

- Four mutants survive the bench (run record 15): one is equivalent, two
  need a state that the ports cannot bring about in functional operation
  (a full receive FIFO, a receive queue beyond 128 slots), and one repeats
  a context access with the same effect. Each has its closest check.
- 348 of 40,940 compare points of the rtl check rest on random runs, not
  on a proof.
- Setup slack, power and IR drop are estimates where they touch the SRAMs
  (typical-only timing views, assumed macro power).
- Hold margin is thin: +6.0 ps at FF, 1.0 ps above release 1.2's target.
  Flat timing at the chip level can read a few picoseconds worse than the
  block alone.
- The new tree clocks the registers later: mean arrivals rose by 28.2 ps
  on `clk_link` and 21.4 ps on `clk_host` at the slow corner, and
  `clk_host` insertion is 308.5 ps against 304.5 ps in release 1.1 (run
  record 18). The chip's clock distribution must be balanced again.
- Sign-off does not judge reset-domain crossings, such as the domain
  resets' asynchronous assertion into flops with a synchronous reset (the
  interface asks for four cycles of reset), nor Gray coding and data
  stability, which rest on the bench.
- Hold repair adds 1,991 cells (run record 18). Three classes are not
  fixed at their cause: 818 on input paths that the PHY and host hold
  budgets need in capture and functional mode, 444 on outputs and reset
  pins held in shift to the tester's 0 ns budget against `clk_scan`'s mean
  arrival, and 317 on scan paths between flops of different leaves, since
  the chains are stitched by location before the tree.
- The clock-leaf ECO chooses the registers of a copy by distance and sizes
  the copy by their mean arrival, not by their setup and hold slack. No
  leaf needed a split on runs 15, 18 and 20, so it was not exercised.
- The shift protocol asks the tester to change `scan_en` only while
  `clk_scan` is low and within the 4 ns shift budget, so the tester's
  `clk_scan` pulse must be shorter than the 5 ns high phase that the shift
  constraints draw (integration notes, Scan and capture). No path in shift
  depends on the falling edge.

## Release 1.2

Release 1.2 can be rebuilt from its commit: `git checkout 80a1a17`, then
`make views` (or `make signoff`) with an empty build folder. Its figures are
in run records 18 and 20.

Version 1.2 of Risle-LL is commit `80a1a17`, handed to chip integration
with the views that `make views` builds from it. It keeps the RTL (frozen
at `e91d12a`), ports, function, registers, clocks, modes, outline,
keep-out, pin positions, port budgets, uncertainties and every limit of
release 1.1, and recovers the three costs that release 1.1 listed, each at
its cause (run records 17 and 18, the plan's clocking and power grid
sections):

- Clock power. The tree builder had filled leaves up to 64 sinks at a slew
  aim of about 26 ps at TT, so leaves of about 45 sinks on `BUFx16f`
  formed, and the tree stage split 226 of them with `BUFx16f` copies. Leaves
  are now at most 30 sinks within 30 um on `BUFx6f`, derived in the plan
  from the 55 ps slew target and the measured leaf capacitance per sink.
  Clock power 11.8 -> 6.4 mW, clock nets 10.75 -> 10.06 pF.
- IR drop. The bumps stood in columns of one net, 80 um from the east
  edge to the nearest VDD column. They now form a 40 um checkerboard
  centred on the die (15 VDD, 14 VSS), and the greatest distance from a
  row to a feed is 43.1 um (VDD) and 43.7 um (VSS). VDD 2.36 -> 1.38%,
  VSS 1.74 -> 1.40%.
- Hold cells. The shift constraints timed the scan flops' D pins, which
  select the scan input on every shift pulse; they now cut those paths,
  with the reason beside the constraint and the scan shift simulation
  asserting SE high at all 12,538 scan flops on every one of 882 shift
  pulses. The SRAMs were clocked after the registers that write them; each
  SRAM now has its own balanced leaf. Hold cells 3,811 -> 1,991.

The release run and the hand-off:

- Verdict: the release run (run 20, `make signoff` on a fresh clone of
  `80a1a17` with an empty build folder, 68 min 13 s on 8 threads) ended
  SIGNOFF PASS with 30 checks passed, `lock`, `goals` (7 of 7, the power,
  clock power and IR drop goals among them) and `record` (18 of 18, every
  figure equal to run 18) among them. The floorplan check and the
  project's own checks passed on the same layout. Release 1.2 is signed
  off.
- Targets: all met (Release 1.2 targets above): clock power 6.4 mW (at
  most 8.0), power 68.9 mW (at most 71.5), IR drop 1.38% / 1.40% (each at
  most 2.0), 1,991 hold cells (at most 2,500), setup +47.3 ps (at least
  +20), hold +6.0 ps (at least +5); every other target as in release 1.1
  or better, except the `clk_host` insertion, 308.5 ps against 304.5 ps
  (350 ps target).
- For the integrator (integration notes, Changes from release 1.1): the
  chip's bump map must match the checkerboard; the mean clock arrivals are
  28 ps (`clk_link`) and 21 ps (`clk_host`) later at the slow corner, so
  the chip's clock distribution must be balanced again; the timing models,
  SPEF, power and the PLL keep-out's wire contents are new; the tester
  keeps to the shift rules of Scan and capture.
- Weaknesses: those listed under Status at the release commit.
- Views and check: as for release 1.1 below. The release run's hand-off
  files equal run 18's byte for byte (`SHA256SUMS` in run record 20), and
  CI passed 7 of 7 on a fresh clone of the release commit with an empty
  `HOME` in 21 min 2 s.

## Release 1.1

Release 1.1 can be rebuilt from its commit: `git checkout ba5967b`, then
`make views` (or `make signoff`) with an empty build folder. Its figures are
in run records 15 and 16.

Version 1.1 of Risle-LL is commit `ba5967b`, handed to chip integration
with the views that `make views` builds from it. It is the release 1.0
block with the receive checker's credit-target write rewritten as a decode
over the four channels, so that sign-off's mutant check can run (frozen
RTL above), and with three more checks in the bench. It changes no target,
limit, port or function. Because the block was built again from an empty
build folder, every hand-off view is new: pin positions, timing models,
clock arrivals and power moved (integration notes, Changes from release
1.0).

- Verdict: the release run (run 16, `make signoff` on a fresh clone of
  `ba5967b` with an empty build folder, 92 minutes on 8 threads) ended
  SIGNOFF PASS with 30 checks passed, `lock` and `record` (18 of 18, all
  equal to run 15) among them. The floorplan check and the project's own
  checks passed on the same layout. Release 1.1 is signed off.
- Against release 1.0: mutants now pass (29 of 30, 17 of 20); setup slack
  +43.9 ps (was +17.5), hold +6.6 ps (was +4.5), 3,811 hold cells (was
  4,180); power 74.7 mW (was 71.5) and IR drop on VDD 2.36% (was 1.87%),
  both estimates, with the cause under Status.
- Weaknesses: the eight listed under Status at the release commit, among
  them the IR and clock power regression and the hold cells that release
  1.2 recovers.
- Views: GDS (the SRAMs drawn from their LEF abstracts), DEF, netlist with
  and without supply pins, abstract LEF with the PLL keep-out cut out,
  Liberty and SPEF at the slow and fast corners, the SDC of each mode and
  the scan chain description. The integration notes (`doc/integration.rst`)
  give the pin map, budgets, clocks, scan, power and keep-out.
- Rebuild and check: `make views`, then `cd build/flow/handoff && sha256sum
  -c SHA256SUMS`, and compare `SHA256SUMS` with the release record (run
  record 16). `make check-committed-views` compares the committed abstract
  and timing models byte for byte with the built ones. The release run's
  synthesized netlist, final DEF and netlist and every hand-off file equal
  run 15's byte for byte, and CI passed 7 of 7 on a fresh clone of the
  release commit in 21 min 54 s.

## Release 1.0

Release 1.0 can be rebuilt from its commit: `git checkout fd27fc3`, then
`make views` (or `make signoff`) with an empty build folder. Its figures are
in run records 13 and 14.

Version 1.0 of Risle-LL is commit `fd27fc3`, handed to chip integration
with the views that `make views` builds from it. The release run (run 14,
`make signoff` on a fresh clone of that commit with an empty build folder,
64 minutes on 8 threads) ended SIGNOFF OPEN on mutants alone, and its `record` check found every figure within 2% of run 13 (all were equal), with figures equal to those of run 13.

- Signed off: nothing is signed off as a whole, since the verdict is OPEN.
  Every check but mutants passes, crossings in all three modes among them,
  and so do the project's own checks and the floorplan check.
- Open: mutants, under a `tool:` row of `signoff/pending`. The command's
  mutant harness rewrites a part-select with a negative offset that
  Verilator reads as zero, so its run without mutants fails. Stand-in: on a
  scratch copy with that line rewritten, 27 of 30 and 17 of 20 mutants were
  caught (run 07); the bench and coverage pass on the RTL.
- Weaknesses: rtl points on random runs, SRAM-based estimates, thin setup
  and hold margins (+17.5 and +4.5 ps), what sign-off does not judge about
  resets and Gray codes, and hold repair not fixed at its cause.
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
| `make rtl-change-equivalence` | synthesizes the RTL of a base commit (`RTL_CHANGE_BASE`, default `fd27fc3`) and proves its netlist equal, register by register, to that of the current RTL |
| `make hold-classes` | hold cells of the final layout by path class, stage and mode (`build/checks/hold_classes.rpt`) |
| `make clock-tree-report` | each fast domain's tree: cells by size, leaves by fanout, clock net capacitance and the timer's power estimate (`build/checks/clock_tree.rpt`) |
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
| `signoff/` | the sign-off configuration, the specification's limits, and the pending list when an item is open |
| `views/` | the hand-off abstract and timing models, generated by `make committed-views` and held equal to the build by sign-off's rebuilt check |
| `doc/` | specification (`plan.rst`), interface, design review, protocol model, verification, integration notes |
| `runs/` | the table of runs, their records, report excerpts, the layout picture, and `signoff.csv` (written by `signoff run --record`) |
| `tests/` | the own checks' benches and inputs (`tests/cases/` for inputs the project writes) |
