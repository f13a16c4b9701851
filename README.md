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

Release 1.6 mends the st_error count of `ERRORS` in release 1.5's RTL and
is a full spin of the mended RTL by the same flow, with the units' borders
kept, spare cells, and release 1.2's outline, pins and pin order (see
Release 1.6 below). Its figures are run 35's, the release run: `make
signoff` on a fresh clone of `56768a1` with an empty build folder, which
ended **SIGNOFF PASS** with 31 checks passed, `frozen` and `record` among
them, and nothing pending (run record 35). Later commits change documents
and run records only (run record 35).

Release 1.5 is commit `f437412`, signed off by its release run (run 32,
SIGNOFF PASS). Release 1.4 is the spin of release 1.3's RTL whose whole
sign-off, run 29 on the build of `9f3252b`, ended SIGNOFF PASS (run record
29); it had no release run, and it rebuilds from `57e3be5`. Release 1.3 is
commit `2d99dab`, release 1.2 is commit `80a1a17`, release 1.1 is commit
`ba5967b` and release 1.0 is commit `fd27fc3`. Release 1.3 (release 1.2's
routed block with a functional ECO) is not signed off: its release run
(run 25) ended SIGNOFF OPEN, with `equiv` leaving 179 registers of
unchanged XOR logic undecided. Release 1.2 is signed off (run 20, SIGNOFF
PASS). Each rebuilds from its own commit.

**The RTL changed at commits `265f51a` and `9284ed6`.** `ERRORS[31:16]`
counted a message with st_error when the scheduled-transfer unit took its
first such beat from the receive buffer. A crossing reset that cut the
message could then drop that beat before the host took it, and the
message stayed counted although none of its st_error beats was delivered.
The count now comes from the `host_rx` output register, when the host
takes the message's first beat with st_error set. The bench's new cases
in the `resets` run fail on release 1.5's RTL and pass on the new one (run
record 33).

## Targets and results

### Release 1.6 targets

The figures of release 1.6 are run 35's (run record 35) but for synthesis,
the unit comparison and the own checks, which ran on run 34's build (run
record 33); the hand-off files of runs 34 and 35 are equal byte for byte.

| figure | release 1.5 (run 32) | target | release 1.6 (run 35) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 31 passed, the release run | SIGNOFF PASS in a release run, nothing pending, `frozen` among the passed checks | SIGNOFF PASS, 31 passed, `frozen` 4 of 4, `record` 18 of 18 against run 34, `signoff/pending` empty |
| `ERRORS[31:16]` after a cut message | counts a cut message none of whose st_error beats reached the host | a bench case that fails on release 1.5's RTL and passes on the mended RTL | six new cuts of the `resets` run fail on release 1.5's RTL and pass (run record 33); all twelve runs pass |
| setup / hold slack, every mode and corner | +54.0 / +5.6 ps | at least +20 / +5 ps | +42.2 / +5.8 ps |
| hold cells (`make hold-classes`) | 2,224 | at most 2,100 (release 1.4's own budget) | 2,008 |
| power, clock power, IR drop per rail (goals, *estimates*) | 69.6, 6.5 mW, 1.37 / 1.32% | at most 71.5, 8.0 mW, 2.0% | 69.7, 6.4 mW, 1.38 / 1.31% (goals 7 of 7) |
| skew / insertion per fast domain, func and capture (`make clock-skew`, SS) | `clk_link` 23.3 / 243.9, `clk_host` 41.3 / 318.9 ps | within 80 / 350 ps | `clk_link` 28.1 / 232.8, `clk_host` 29.0 / 279.7 ps |
| worst clock pin slew at TT | 29.9 ps | at most 55 ps | 31.5 ps |
| SLVT share | 4.8% | at most 25% | 4.9% |
| outline, pins, pin order | 219.672 x 183.060 um | unchanged (`frozen`) | unchanged: `frozen` 4 of 4 against release 1.2's final DEF |
| spare cells | 611 in 47 groups, 0.96%, 21.6 um | about 1% of placed cells, every kind within 25 um of every register | 611 in 47 groups, 0.96% of 63,922 standard cells, farthest register 21.7 um (`make spare-cells`) |
| units whose RTL is unchanged | 17 of 17 identical to release 1.4's (run record 31) | identical to release 1.5's | 17 of 18 identical: **missed**, `u_rx_buffer` rebuilt (Status); starting utilization 52.9% |
| mutants, coverage | 28/30, 19/20; 99.36 / 98.68% | bars held (26/30, 14/20, 90%) | 28/30, 18/20; 99.36 / 98.68% |
| own checks (floorplan, scan shift, capture pulses, reset X, skew, SLVT, equivalence) | pass | pass, on the release layout | all pass; 12,788 scan flops on 16 chains, SE high at every scan flop on 914 shift pulses |

### Release 1.5 targets

The figures of release 1.5 are run 32's (run record 32) but for synthesis
and the unit comparison (run record 31) and the hold classes, which ran
on the release clone after the run (the hand-off files of runs 31 and 32
are equal byte for byte).

| figure | release 1.4 (run 29) | target | release 1.5 (run 32) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 30 passed, the spin's whole sign-off | SIGNOFF PASS in a release run, nothing pending, `frozen` among the passed checks | SIGNOFF PASS, 31 passed, `frozen` 4 of 4, `record` 18 of 18 against run 31, `signoff/pending` empty |
| cut messages, link-up micropacket | both faults present | a bench case for each that fails on release 1.4's RTL and passes on the mended RTL | the `resets` and `rseq_window` cases fail on release 1.4's RTL and pass (run record 31); all twelve runs pass |
| setup / hold slack, every mode and corner | +50.9 / +5.5 ps | at least +20 / +5 ps | +54.0 / +5.6 ps |
| hold cells (`make hold-classes`) | 2,033 | at most 2,100 (the release's own budget) | 2,224: **missed** by 124 (Status) |
| power, clock power, IR drop per rail (goals, *estimates*) | 69.8, 6.3 mW, 1.39 / 1.33% | at most 71.5, 8.0 mW, 2.0% | 69.6, 6.5 mW, 1.37 / 1.32% (goals 7 of 7) |
| skew / insertion per fast domain, func and capture (`make clock-skew`, SS) | `clk_link` 28.7 / 230.8, `clk_host` 25.0 / 278.7 ps | within 80 / 350 ps | `clk_link` 23.3 / 243.9, `clk_host` 41.3 / 318.9 ps |
| worst clock pin slew at TT | 30.5 ps | at most 55 ps | 29.9 ps |
| SLVT share | 5.5% | at most 25% | 4.8% |
| outline, pins, pin order | 219.672 x 183.060 um | unchanged (`frozen`) | unchanged: `frozen` 4 of 4 against release 1.2's final DEF |
| spare cells | 624 in 48 groups, 0.99%, 21.3 um | about 1% of placed cells, every kind within 25 um of every register | 611 in 47 groups, 0.96% of 63,856 standard cells, farthest register 21.6 um (`make spare-cells`) |
| units whose RTL is unchanged | 19 of 19 identical to release 1.2's (run record 27) | identical to release 1.4's | 17 of 17 identical (run record 31); starting utilization 52.9% |
| mutants, coverage | 29/30, 17/20; 99.30 / 98.55% | bars held (26/30, 14/20, 90%) | 28/30, 19/20; 99.36 / 98.68% |
| own checks (floorplan, scan shift, capture pulses, reset X, skew, SLVT, equivalence) | pass | pass, on the release layout | all pass; 12,788 scan flops on 16 chains, SE high at every scan flop on 914 shift pulses |

### Release 1.4 targets

The figures of release 1.4 are run 29's (run record 29), but for the two
trials (run records 27 and 28) and the own checks, which ran on the same
build beside it.

| figure | release 1.2 (run 20) | target | release 1.4 (run 29) |
|---|---|---|---|
| sign-off verdict | PASS | SIGNOFF PASS, nothing pending, `frozen` among the passed checks | SIGNOFF PASS, 30 passed, `frozen` 4 of 4, `signoff/pending` empty; no release run was made |
| setup / hold slack, every mode and corner | +47.3 / +6.0 ps | at least +20 / +5 ps | +50.9 / +5.5 ps |
| hold cells (`make hold-classes`) | 1,991 | at most 2,100 | 2,033 |
| power, clock power, IR drop per rail (goals, *estimates*) | 68.9, 6.4 mW, 1.38 / 1.40% | at most 71.5, 8.0 mW, 2.0% | 69.8, 6.3 mW, 1.39 / 1.33% (goals 7 of 7) |
| skew / insertion per fast domain, func and capture (`make clock-skew`, SS) | 22.5 / 234.7, 32.7 / 308.5 ps | within 80 / 350 ps | `clk_link` 28.7 / 230.8, `clk_host` 25.0 / 278.7 ps |
| worst clock pin slew at TT | 29.6 ps | at most 55 ps | 30.5 ps |
| SLVT share | 4.3% | at most 25% | 5.5% |
| outline, pins, pin order | 219.672 x 183.060 um | unchanged (`frozen`) | unchanged: `frozen` ports, pins, pin order and outline against release 1.2's final DEF |
| spare cells | none | about 1% of placed cells, every kind within 25 um of every register | 624 in 48 groups of 12 kinds, 0.99% of 63,183 standard cells, farthest register 21.3 um (`make spare-cells`) |
| kept-border cost | flat | reported against run 26; starting utilization within 52 +- 1% | 52,431 against 50,670 cells, 19,764.0 against 19,618.7 um2 synthesized, placed setup -1.9 against +66.2 ps (ideal clocks), starting utilization 52.6% (run record 27) |
| unit trial / ECO trial | | every unchanged unit identical / `equiv` with no undecided register | 19 of 19 unchanged units identical (run record 27) / `equiv` 6 of 6, 12,754 registers proved, `frozen` 7 of 7 (run record 28) |
| mutants, coverage | 29/30, 17/20; 99.3 / 98.5% | bars held, no weaker than release 1.3 | 29/30, 17/20; 99.30 / 98.55% |
| own checks (floorplan, scan shift, capture pulses, reset X, skew, SLVT, equivalence, hold classes) | pass | pass, on the spin | all pass; 12,730 scan flops on 16 chains, SE high at every scan flop on 914 shift pulses |

The hold slack was 0.5 ps above its target, and the 1,007 hold cells on
SRAM inputs were the largest class.

### Release 1.3 targets

The figures of release 1.3 are run 25's, the release run: `make signoff`
on a fresh clone of `2d99dab` with an empty build folder (run record 25).
Its figures equal those of run 23, the whole `signoff run --record` of the
ECO layout that recorded the `risle_ll_eco` rows of `runs/signoff.csv`
(run records 21 and 23), but for the RTL simulation's time, and its
layout and hand-off views equal those of run 24, the rehearsal.

| figure | release 1.2 (run 20) | target | release 1.3 (run 25) |
|---|---|---|---|
| sign-off verdict of the ECO configuration | PASS, 30 passed | PASS, `frozen` among the passed checks | OPEN: 30 passed, `frozen` 7 of 7 among them; `equiv` pending (tool) |
| start cells moved or removed (`frozen`) | | 0, except the cells that the patch replaces, each listed | 0 moved or resized; 380 removed, each listed (the swept cells) |
| cells added, nets rerouted (`frozen` figures) | | reported, with the patch's size from synthesis | 1,164 added (944 copied from synthesis, 192 registers, 27 repair buffers, 1 delay cell), 2,638 nets rerouted; the synthesized netlist grew by 588 cells (50,082 to 50,670 with the 24 macros; 50,058 to 50,646 by sign-off's count) |
| setup / hold slack, every mode and corner | +47.3 / +6.0 ps | at least +20 / +5 ps | +46.6 / +6.0 ps |
| hold cells (`make hold-classes`) | 1,991 | at most 2,100 | 1,992 |
| power, clock power, IR drop per rail (estimates) | 68.9 mW, 6.4 mW, 1.38% / 1.40% | 71.5 mW, 8.0 mW, 2.0% | 69.3 mW, 6.5 mW, 1.38% / 1.40% (goals 7 of 7) |
| skew / insertion per fast domain (`make clock-skew`, SS) | 22.5 / 234.7, 32.7 / 308.5 ps | within 80 / 350 ps | `clk_link` 30.8 / 243.5, `clk_host` 33.7 / 309.4 ps |
| mutants | 29/30, 17/20 | bars held; each survivor's reason true on the new RTL | 29/30, 17/20; the four survivors' reasons in the verification notes |
| scan shift, capture pulses, equivalence, reset X-check, SLVT, floorplan | pass | pass, new flops included | pass: 12,730 scan flops on 16 chains, SE high at every flop on 978 shift pulses, SLVT 4.9%; floorplan check on the start's placed design |

### Release 1.2 targets and the specification's targets

The figures below are run 20's, the release run of 1.2: `make signoff` on a
fresh clone of `80a1a17` with an empty build folder (run record 20). Its
report and its layout equal those of run 18, the whole `signoff run
--record` that recorded `runs/signoff.csv` (run record 18). Release 1.1's
figures are in run records 15 and 16. Rows marked *estimate* rest on the
SRAM macros' views: their timing views are typical only and are used at
every corner with a doubled derate, and their power is the specification's
assumed figure per instance. Release 1.6 keeps every one of these targets.
Its own figures are in the table of release 1.6's targets above and in run
record 35: among them 12,788 scan flops, SLVT 4.9%, crossings 14 of 14,
gate-level 24 of 24, 349 of 41,690 rtl points on random runs, placement
at 52.9% starting utilization, drc 3 of 3 and lvs 7 of 7.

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
| size | 50,082 cells synthesized, 57,484 placed, 59,915 routed at 8 match entries (macros included, taps and fill excluded); the plan's first estimate of 50,000 left out the inverter that every ASAP7 scan flop brings and the fixed part of the transfer unit, so the plan gives the size measured in run 15 | run 20 |

#### Release 1.2's own targets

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

Closed: the specification and interface (with what a crossing reset
leaves of a cut message, the micropacket that brings the link up, and
when `ERRORS` counts a message with st_error), the review table, the
protocol models and the reference model, the RTL and its bench (twelve
runs, 1.0 micropacket per link cycle each way, coverage 99.36% of lines
and 98.68% of branches, mutants 28 of 30 and 18 of 20), constraints for
the three modes, a flow that builds the routed block and its hand-off
views from an empty build folder, synthesis with kept unit borders, spare
cells with their check, and release 1.6's release run, which signed off
the spin (run 35, SIGNOFF PASS). The figures are run 35's, on a fresh
clone of `56768a1`; later commits change documents and run records only
(run record 35). CI (`.ci/run`) passed 11 of 11 on a fresh clone of
`839f7cf` with an empty `HOME` in 11 min 13 s, and `make checks-fails`
passed its 25 cases on run 34's build (run record 33).

Open:

- Unchanged units: `u_rx_buffer`, whose RTL did not change, is not
  identical to release 1.5's (5,432 cells against 5,461). The committed
  border file holds no times for the four units that release 1.5 changed,
  so their border times follow the whole design, and the transfer unit's
  new logic moved the receive buffer's. A border file written anew would
  rebuild other units as well (run record 31), and none was taken. The 17
  other unchanged units are identical (run record 33).
- The ECO trial (`make eco-trial-build` to `make eco-trial-signoff`)
  replays on release 1.2's RTL the change from it to the current RTL. That
  was release 1.3's change up to `57e3be5`, and the trial passed at
  `9f3252b` (run record 28). Since release 1.5 the patch also carries the
  receive-path mends (250 new registers, 9,724 cells copied), and its ECO
  stage stops in global routing (run record 32). Its scripts stay in the
  tree, outside `make signoff` and CI, and its failing case is `make
  eco-trial-fails`.

Weaknesses, listed:

- Hold margin is thin: +5.8 ps at FF, 0.8 ps above the target. Flat
  timing at the chip level can read a few picoseconds worse than the block
  alone.
- The slow model's setup of `host_rx_ready` at its largest input
  transition (320 ps) is 234.8 ps, 0.1 ps over the 234.7 ps that the
  budget leaves after the mean clock arrival. At the 16 ps transition of
  the assumed driver it is about 157 ps, so the chip must drive the pin
  with a sharp edge (integration notes, Timing models against the
  budgets).
- A scheduled-transfer data beat that was offered on `host_rx` when the
  crossing reset came, and whose address had already left on `host_wa`,
  is kept with its completion record, as the interface states, so that
  beats and addresses stay paired. A layer above that resends the whole
  cut message sends that data micropacket again, and the context then
  counts it twice. The bench's cases that keep a beat have one data
  micropacket left, so their resend runs past the end of the transfer and
  arrives with st_error; a transfer with more left is not checked.
- Placement starts at -59.8 ps with ideal clocks, on the
  scheduled-transfer unit's 64-bit sum of a transfer's first address (run
  record 33), and layout repair recovers it. The receive buffer's
  `drain_vc`, straight from a register, still feeds deep logic across a
  kept border, which only a register at the border (an RTL change) would
  fix at its cause.
- A kept module that serves several places is built once against the
  border times of its places. When a place is added or changes, synthesis
  builds it anew, and its other places can change with it.
- No metal-only change has been made with the spare cells. The spare check
  of every stage reports a spare that a change has used unless the change
  also updates the spare record (integration notes, Spare cells).
- Four mutants survive the bench (verification notes, Results), each with
  its reason; two of the reasons rest on reading the RTL.
- 349 of 41,690 compare points of sign-off's rtl check rest on random
  runs, not on a proof. The project's equivalence check proves the final
  netlist's outputs and SRAM pins equal to the RTL's, not each register's
  next state.
- Setup slack, power and IR drop are estimates where they touch the SRAMs
  (typical-only timing views, assumed macro power).
- Sign-off does not judge reset-domain crossings, Gray coding or data
  stability, which rest on the bench.
- The clock-leaf ECO of the flow chooses the registers of a copy by
  distance, not by slack. No leaf needed a split in run 35's layout, so it
  was not exercised.
- The shift protocol asks the tester to change `scan_en` only while
  `clk_scan` is low and within the 4 ns shift budget, so the tester's
  `clk_scan` pulse must be shorter than the 5 ns high phase that the shift
  constraints draw (integration notes, Scan and capture).

## Release 1.6

Release 1.6 mends when `ERRORS` counts a message with st_error and lays
the block out again. It adds no feature and changes no port, register,
limit or budget.

- The count (`rtl/st_unit.v`). The count event is raised as the host
  takes a beat with st_error set from the `host_rx` output register, when
  that beat starts its message or is the first st_error beat since its
  channel's last message start (one flag a channel). The take is read
  from the output register's load enable and valid bit, so
  `host_rx_ready` reaches no new gate ahead of that enable (run record 33
  gives the timing that the first form cost).
- Tests: the `resets` run reads `ERRORS[31:16]` around every cut message
  and gains six cuts in which the block keeps a data beat offered with its
  address gone, or its completion record, on channels 1 to 3, by link
  resets and far-end restarts, with `host_wa_ready` high and low. The six
  fail on release 1.5's RTL and pass on the new one (run record 33).
- The floorplan check follows scan chains through buffers and inverters
  in any order, and `make check-floorplan-fails` shows it failing on a
  chain cut from its `scan_out` gate (run record 33).
- Layout: a full run, not an ECO, by the flow and committed border file
  of release 1.5. The ECO scripts of release 1.3 and of the ECO trial stay
  in the tree, outside `make signoff` and CI; they were last run at
  `2d99dab` (release 1.3's ECO, run record 25) and at `9f3252b` (the ECO
  trial, run record 28).
- Sign-off: run 34 judged the build of `9284ed6` with `signoff run
  --record` and wrote `runs/signoff.csv` anew (setup +42.2 / hold +5.8 ps,
  69.7 mW); the release run (run 35) passed with `record` 18 of 18 against
  it and hand-off files equal to run 34's byte for byte.
- For the integrator (integration notes, Changes from release 1.5): pins,
  outline, PLL keep-out, bump map and power grid are unchanged. The timing
  models, netlists, SPEF, DEF, GDS, scan chain description and the
  abstract's obstructions over the PLL keep-out are new, the mean clock
  arrivals are earlier (`clk_host` by about 40 ps at the slow corner),
  `host_rx_ready` must be driven with a sharp edge, and the tester must
  take the chains' lengths and inversions from the new description.

## Release 1.5

Release 1.5 mends two faults of release 1.4's RTL in the receive path and
lays the block out again. It adds no feature and changes no port,
register, limit or budget.

- Cut messages (`rtl/rx_buffer.v`, `rtl/st_unit.v`). In the second cycle
  of a crossing reset the receive buffer tells the scheduled-transfer unit
  which channels have no tail queued. The unit tags each beat it holds
  with its message (two bits a channel) and each data beat with a serial
  number that its address shares, drops the cut message's beats still
  held in its extra, skid and output registers together with their
  addresses, returns the channel to idle, and gives the dropped data
  micropackets back to their context's bytes left and delivered count
  through its counting stage, one channel a cycle. A completion record
  dropped with its data makes its match entry valid again. An address now
  leaves its FIFO only once its data beat has reached the `host_rx` output
  register.
- The link-up micropacket (`rtl/link_control.v`, `rtl/rx_checker.v`). The
  link control gives the check stage `link_up_now`: up, coming up, or
  coming up next cycle from the micropacket in the check stage.
  Acceptance, acknowledgments, ERROR requests, received ERRORs, the
  per-channel accepted counts and the far-end credit counts use it.
- Tests: the `resets` run cuts plain messages and scheduled transfers by
  a link reset or a far end's INIT, on every channel, some with the
  HEADER offered at the cut, some with a last data micropacket and its
  completion record held in the block, two at once, and checks that
  nothing of them reaches the host, that context words 4 and 5 count none
  of their data, and that a message resent whole counts each data
  micropacket once. The `rseq_window` run leaves the block ready before
  the far end, which goes up on the block's ready INIT and sends two
  messages at once or after one IDLE, two IDLEs or one more ready INIT;
  both must be accepted without a replay and acknowledged within 10 link
  cycles. Both runs fail on release 1.4's RTL (run record 31).
- Layout: a full run, not an ECO. The mend spans four units, the check
  stage among them, and adds registers and adders to the transfer unit's
  output path; the flow builds it as release 1.4 was built, with the
  committed border file, so the 17 unchanged units come out identical
  (run record 31). The ECO scripts of release 1.3 and of the ECO trial
  stay in the tree, outside `make signoff` and CI; they were last run at
  `2d99dab` (release 1.3's ECO, run record 25) and at `9f3252b` (the ECO
  trial, run record 28).
- Sign-off: run 31 judged the first build of the mended RTL with `signoff
  run --record` and wrote `runs/signoff.csv` anew (setup +54.0 / hold
  +5.6 ps, 69.6 mW); the release run (run 32) passed with `record` 18 of
  18 against it and hand-off files equal to run 31's byte for byte.
- For the integrator (integration notes, Changes from release 1.4): pins,
  outline, PLL keep-out, bump map and power grid are unchanged. The timing
  models, netlists, SPEF, DEF, GDS, scan chain description and the
  abstract's obstructions over the PLL keep-out are new, the mean clock
  arrivals are later (`clk_host` by about 37 ps at the slow corner), and
  the tester must take the chains' lengths and inversions from the new
  description.

## Release 1.4

Release 1.4 rebuilds from `57e3be5` (`make signoff` there with an empty
build folder). Run 29, the whole sign-off of its spin built at `9f3252b`,
ended SIGNOFF PASS, and its rehearsal on a fresh clone of `5b106af` (run
30) passed with the same figures and views; no release run was made, since
release 1.5 followed. It is a full spin of release 1.3's RTL (credit
overruns refused and counted), keeps the abstract that the chip was
planned with, and changes no RTL and no limit.

- Synthesis keeps the borders of the seven units and of the small modules
  at the top (`kept_modules` in `flow/settings.tcl`, each with its
  reason), builds each kept module once against committed border times
  (`make synth-borders`), and writes the netlist flat under the same
  instance paths, so the floorplan, constraints, crossing list and own
  checks find what they found before. Release 1.2's and the current RTL
  give 19 identical units in `make unit-trial`, the transmit scheduler
  among them (run record 27).
- The ECO trial replays release 1.3's change on release 1.2's RTL built by
  this flow, with the project's ECO scripts, and sign-off's `equiv` proves
  it with no undecided register (run record 28). Release 1.3's ECO on the
  flat build had left 179 undecided.
- Spare cells: 48 groups of 13 cells (a plain flip-flop, two inverters,
  NAND2, NOR2, AOI21, OAI21, AOI22, XOR2, XNOR2, a buffer, a tie-high
  cell, and the tie-low cell that holds the group's inputs), 0.99% of the
  standard cells, every register within 21.3 um of a whole group (run
  29's layout, `make spare-cells`), inserted
  after global placement and checked after every stage (`make
  spare-cells`). The layout picture shows the groups in yellow.
- The abstract: release 1.2's die (219.672 x 183.060 um) is a setting and
  the pins are placed from release 1.2's shapes (`make pin-shapes`), and
  sign-off's `frozen` check holds outline, pins and pin order against
  release 1.2's final DEF, which `make eco-start` rebuilds and checks by
  its checksum. The bump map and the power grid are unchanged, and so are
  the feed points.
- The tree builder's skew bound is 40 ps instead of 60 ps, which the kept
  borders made it spend on setup at the cost of 2,175 hold cells (run
  record 27).
- Sign-off: run 29 (run record 29) signed off the spin with a new record
  of `runs/signoff.csv`, and `make signoff` signs off the full build.
  Release 1.3's ECO configuration, its frozen table and its pending row
  are removed, and the ECO scripts read the spin's netlist.
- For the integrator (integration notes, Kept unit borders, Spare cells,
  Changes from release 1.3): pins, outline and PLL keep-out are release
  1.2's, and so are the bump map and power grid. The timing models,
  netlists, SPEF, DEF, GDS, scan chain description and the abstract's
  obstructions over the PLL keep-out are new, and the
  tester must take the chains' lengths and inversions from the new
  description.
- Rebuilding release 1.3 and 1.2: `git checkout 2d99dab` (or `80a1a17`),
  then `make signoff` there with an empty build folder.

## Release 1.3

Release 1.3 is commit `2d99dab`; its release run is run 25 (run record
25), whose verdict is SIGNOFF OPEN with `equiv` pending as a fault of the
command, so release 1.3 is not signed off. It is release 1.2's routed block with one
functional change, credit overruns refused and counted (the RTL change
above), built as a functional ECO on release 1.2's final DEF so that
nothing else of the signed-off layout moves (run record 21):

- The start. `make eco-start` builds release 1.2 from the whole tree of
  `80a1a17` (`git archive`) in `build/release_1_2`, since the flow's own
  rules in the new tree would synthesize the new RTL, and checks its final
  DEF against the SHA-256 of release 1.2's release run (run 20). Building it again, rather than
  keeping release 1.2's 100 MB DEF in the repository, relies on that build
  being byte-for-byte repeatable, which runs 18 to 20 showed and the
  checksum checks on every build.
- The patch. `scripts/eco_patch.py` takes the new RTL's synthesized
  netlist, pairs its registers with the start's by name, copies the fan-in
  cones of the 192 new registers and of every input they reach (68 start
  registers and the write enables of the six receive FIFO macros), 944
  cells, and sweeps the 380 start cells that nothing else then reads.
- The stage. `flow/eco_functional.tcl` places the patch with every start
  cell locked, hangs the new registers on existing leaves of their domain
  (no new tree cell), inserts them into chains of their domain, repairs
  only the patch's nets, routes the changed nets incrementally and keeps
  the start's fill where no new cell stands. No start cell moved or was
  resized, and no router violation remained.
- The sign-off. At `2d99dab`, `signoff/risle_ll_eco.toml` included the same locked limits
  and every check of the flow's configuration (`signoff/risle_ll.checks.toml`),
  with `files.synth` the resynthesized netlist and a `[frozen]` table that
  keeps ports, pins, pin order, outline, placement and the clock tree
  against release 1.2's final DEF, except the 192 new registers (as three
  name groups) and the 380 swept cells, generated from the stage's own list
  of changes (`scripts/eco_frozen.py`).
- Verdict: the release run (run 25, `make signoff` on a fresh clone of
  `2d99dab` with an empty build folder, 45 min 33 s on 8 threads) ended
  SIGNOFF OPEN with 30 checks passed, `frozen` (7 of 7), `lock`, `goals`
  (7 of 7) and `record` (18 of 18, every figure equal to run 23) among
  them, and `equiv` open on its `tool:` row (179 registers undecided). The
  floorplan check, every own check and `make eco-equivalence` passed on
  the same layout. Release 1.3 is not signed off.
- Targets: all met but the verdict (Release 1.3 targets above): setup
  +46.6 ps, hold +6.0 ps, 1,992 hold cells, power 69.3 mW, clock power
  6.5 mW, IR drop 1.38% / 1.40%, `clk_link` 30.8 / 243.5 ps and
  `clk_host` 33.7 / 309.4 ps of skew and insertion, mutants 29 of 30 and
  17 of 20, 0 start cells moved.
- Release run and CI: the release run's hand-off files equal run 24's
  byte for byte (`SHA256SUMS` in run record 25); CI passed 9 of 9 on a
  fresh clone of the release commit with an empty `HOME` in 14 min 0 s,
  beside the release run's sign-off; `make checks-fails` passed its 19
  cases on the release clone.
- For the integrator (integration notes, Changes from release 1.2): the
  abstract is byte-equal to release 1.2's, so the pins, outline and PLL
  keep-out are unchanged, and so are the bump map and the power grid. The
  new register `OVERRUNS` is at `0x006`. The timing models, netlists,
  SPEF, DEF and GDS are new, and the tester must take the new lengths and
  inversions of chains 11 to 15.
- Views: at `2d99dab`, `make eco-views` writes them to
  `build/eco/handoff/` with `SHA256SUMS`, and the abstract and timing
  models committed there under `views/` are the ECO layout's.
- Rebuilding release 1.3: `git checkout 2d99dab`, then `make signoff` with
  an empty build folder (it builds release 1.2's DEF from `80a1a17`
  itself). Its configuration, frozen table and pending row are not in
  later commits.
- A full build of the new RTL at release 1.3's commit (run 26) gave a new
  layout with a die sized from its own synthesis (219.996 x 183.330 um),
  setup +52.1 ps and hold +6.9 ps in sign-off, and failed only `rebuilt`
  and `record`, which compared it with release 1.3's files. Release 1.4
  is the full spin that replaced it.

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
64 minutes on 8 threads) ended SIGNOFF OPEN on mutants alone, and its `record` check found every figure within 2% of run 13 (all were equal).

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
design, bench, coverage, mutants), the bench's runs in the four-state
simulator with seeds 1 to 5 and from random start states (`make
bench-seeds`, with its failing case), the two proofs of the credit overrun
change (`make overrun-off-equivalence`, `make overrun-read-proof`),
synthesis through global and detailed placement with scan, the floorplan
and scan check (and its failing case), the equivalence check of the placed
netlist against the RTL, and sign-off's early check of the constraints on
the placed design, and ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the release: every stage from synthesis to the hand-off views (`make views`), release 1.2's final DEF rebuilt from `80a1a17` and checked by its checksum (`make eco-start`, the start of the `frozen` check), the whole `signoff` on `signoff/risle_ll.toml`, the floorplan check, the project's own checks on the final netlist and the spare cells |
| `make unit-trial` | synthesizes release 1.2's RTL with the current script and border file and compares it with the current RTL's synthesis unit by unit (`make units-compare`, `scripts/compare_units.py`); the units whose RTL is the same must come out identical |
| `make eco-trial-build`, `make eco-functional`, `make eco-frozen-table`, `make eco-trial-signoff` | the ECO trial: release 1.2's RTL through the current flow (`build/eco_trial/flow`), release 1.3's change replayed on it with the project's ECO scripts (`build/eco_trial/eco`), its generated frozen table, and sign-off's `equiv` and `frozen` on `signoff/risle_ll_eco_trial.toml` |
| `make eco-equivalence`, `make eco-picture` | the ECO trial's final netlist proved equal to the current RTL's synthesis register by register; `runs/layout_eco_trial.png` |
| `make eco-trial-fails` | the failing case of `make eco-equivalence`, kept out of `make checks-fails` since the ECO trial runs only where the RTL is release 1.3's (last at `9f3252b`) |
| `make spare-cells` | the spare cells of the final layout: count by kind, share of the standard cells, groups, ties, and the farthest register from a group that holds every kind (bar 25 um) |
| `make synth-borders`, `make pin-shapes` | write the committed border times of the kept modules (`tools/synth_borders.txt`) from a synthesis of the current RTL, or the committed pin shapes (`flow/pin_shapes.txt`) from release 1.2's final DEF |
| `make overrun-off-equivalence`, `make overrun-read-proof` | the credit overrun change held off in the RTL of `57e3be5` (the last commit with that change alone) proved equal to the RTL of `e91d12a`; the `OVERRUNS` read path and its synchronizer proved by properties on the current RTL |
| `make route`, `make eco-clock`, `make finish`, `make gds` | one stage of the flow, restarting from the database of the stage before |
| `make views` | the hand-off folder `build/flow/handoff/`: GDS with the SRAM abstracts, DEF, netlists with and without supply pins, abstract, timing models and SPEF per corner, SDC per mode, scan chain description, `SHA256SUMS` |
| `make checks` | the project's own checks (scan shift, capture pulses, four-state reset, clock skew, SLVT share, equivalence) |
| `make bench-seeds` | the bench's eleven tests on the RTL in the four-state simulator, each with seeds 1 to 5, and each again with the block started in a random two-state state (110 runs, about two minutes) |
| `make rtl-change-equivalence` | synthesizes the RTL of a base commit (`RTL_CHANGE_BASE`, default `fd27fc3`) and proves its netlist equal, register by register, to that of the current RTL |
| `make hold-classes` | hold cells of the final layout by path class, stage and mode (`build/checks/hold_classes.rpt`); `HOLD_*` name another layout |
| `make clock-tree-report` | each fast domain's tree of the final layout: cells by size, leaves by fanout, clock net capacitance and the timer's power estimate (`build/checks/clock_tree.rpt`); `TREE_LAYOUT` names another |
| `make committed-views`, `make check-committed-views` | copy the abstract and timing models to `views/`, or compare them byte for byte with the built ones |
| `make model-figures` | `doc/model_figures.rst` from the committed timing models |
| `make model` | the two Murphi models of the link protocol (outside CI; needs Debian's `rumur`) |
| `make layout-picture` | `runs/layout.png` of the final layout, the spare cell groups in yellow |

`build/` holds every result and is never committed; it may be a link to a
folder elsewhere.

## Tools

The project needs `signoff` (the project's sign-off command), the team's
synthesis, layout, simulation and equivalence tools (named, with their
versions and the step each one runs, in [tools/README.rst](tools/README.rst)),
OpenROAD, Verilator, KLayout, Python 3, Yosys with SymbiYosys (`sby`) for
the property proofs, Git for release 1.2's DEF and the ECO trial's RTL and, for `make model`, Rumur. Only
`tools/` names the four team tools. The flow and the checks read the ASAP7
platform of the installed OpenROAD flow scripts from the environment
variable `FLOW_HOME`; `.ci/run` stops at once when it is unset or names a
folder without that platform.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`files.f`), and simulation models of the SRAMs (`models/`) |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the Murphi protocol models |
| `constraints/` | one SDC per mode and the shared clock, port, register-port and crossing files |
| `flow/` | the flow library, one file per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks and the scripts the flow and CI call |
| `signoff/` | the sign-off configurations (`risle_ll.toml` for the release, with a `[frozen]` table that keeps release 1.2's outline and pins, and `risle_ll_eco_trial.toml` for the ECO trial with its generated `[frozen]` table, both including `risle_ll.checks.toml`), the specification's limits, the bump feed points, and the pending list (empty) |
| `views/` | the hand-off abstract and timing models, generated by `make committed-views` and held equal to the build by sign-off's rebuilt check |
| `doc/` | specification (`plan.rst`), interface, design review, protocol model, verification, integration notes |
| `runs/` | the table of runs, their records, report excerpts, the layout picture, and `signoff.csv` (written by `signoff run --record`) |
| `tests/` | the own checks' benches and inputs (`tests/include/` for the block's instance that the gate-level and reset benches share, `tests/cases/` for inputs the project writes) |
