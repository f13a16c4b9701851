Run 20: release 1.2
===================

Version 1.2 of the block is commit ``80a1a17``. The release run was made
from a fresh clone of that commit at the start of a session, beside the
project's working folder so that the locked limits could be compared,
with an empty build folder, by ``make signoff`` (every stage to GDS, the
hand-off views, the whole ``signoff run`` without ``--record``, the
floorplan check and the project's own checks), on 8 threads. CI ran on a
second fresh clone beside it at low priority for its first 21 minutes.

Verdict
-------

::

    SIGNOFF PASS risle_ll: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` took 68 min 13 s in all and exited 0: the build reached
the hand-off views in 12 min 8 s, the sign-off run took 51 min 24 s, and
the floorplan check and the own checks 4 min 41 s. Every check of
sign-off passed, ``lock`` (3 of 3) among them, since the clone stood
beside the locked copy of the limits, and ``goals`` 7 of 7 with the goals
on power, clock power and IR drop. The ``record`` check compared the run's
main figures with ``runs/signoff.csv`` as run 18 recorded them
(``PASS record 18 of 18 items passed``). Every figure of the run's report
equals run 18's; only the RTL simulation's time differs (6.61 s against
6.57 s). The floorplan check and every own check passed, so release 1.2
is signed off.

Sign-off excerpt
----------------

The check lines of the run, with the mutants check's notes (the other notes
are as in ``runs/signoff_excerpt.txt``)::

    signoff 1.6d: risle_ll (block, asap7); logs in build/signoff/risle_ll
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 519 s
    PASS  equiv        6 of 6 items passed, 660 s
    PASS  crossings    14 of 14 items passed, 684 s
    PASS  grid         7 of 7 items passed, 841 s
    PASS  coverage     3 of 3 items passed, 860 s
    PASS  bench        15 of 15 items passed, 1074 s
    PASS  power        4 of 4 items passed, 1194 s
    PASS  rtl          7 of 7 items passed, 1218 s
    PASS  parasitics   3 of 3 items passed, 1336 s
    PASS  electrical   19 of 19 items passed, 1336 s
    PASS  slack        66 of 66 items passed, 1342 s
    PASS  corners      14 of 14 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1606 s
    PASS  routing      6 of 6 items passed, 1630 s
    PASS  gatesim      20 of 20 items passed, 1646 s
    PASS  macros       23 of 23 items passed, 1832 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  mutants      2 of 2 items passed, 2227 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 28 (all): rtl/reg_block.v:155: u_reg_block.state_q[0] inverted in 'if (context_done) begin', in the logic of u_reg_block.state_q (Yosys's $mux, pin A, bit 0 of 2)
            note: survivor 95 (control): rtl/reg_block.v:179: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_reg_block.context_write_q
            note: survivor 98 (control): rtl/cdc_fifo.v:43: u_rx_fifo.write_ready_q stuck at 1
            note: survivor 106 (control): rtl/rx_buffer.v:129: u_rx_buffer.write_full stuck at 0
    PASS  exceptions   3 of 3 items passed, 3076 s
    PASS  clocks       21 of 21 items passed, 3078 s
    PASS  constrained  26 of 26 items passed, 3078 s
    PASS  sdc          34 of 34 items passed, 3080 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS risle_ll: 30 passed; not applicable: frozen, antenna, levels, faults

The exceptions check notes the shift constraints' false path into the scan
flops' D pins as in need of the project's proof; that proof is the scan
shift simulation's SE assertion below.

Targets of release 1.2
----------------------

Sign-off figures of this run, except where a make target is named (the
make targets ran on this run's build):

==========================================  ======================  ======================  ======================
figure                                      release 1.1 (run 15)    target                  release 1.2 (run 20)
==========================================  ======================  ======================  ======================
clock power, workload at SS (estimate)      11.80 mW                at most 8.0 mW          6.39 mW
total power, workload at SS (estimate)      74.73 mW                at most 71.5 mW         68.93 mW
static IR drop, VDD / VSS (estimate)        2.36% / 1.74%           each at most 2.0%       1.38% / 1.40%
hold cells (``make hold-classes``)          3,811                   at most 2,500           1,991
setup slack, every mode and corner          +43.9 ps                at least +20 ps         +47.3 ps
hold slack, every mode and corner           +6.6 ps                 at least +5 ps          +6.0 ps
skew / insertion, ``clk_link``              49.6 / 235.7 ps         80 / 350 ps             22.5 / 234.7 ps
(``make clock-skew``, SS)
skew / insertion, ``clk_host``              38.7 / 304.5 ps         80 / 350 ps             32.7 / 308.5 ps
clock pin slew at TT                        48.6 ps                 at most 60 ps           29.6 ps
port register skew                          29.6 ps                 at most 30 ps           11.4 ps
SLVT share (``make slvt-share``)            4.6%                    at most 25%             4.3%
mutants                                     29/30, 17/20            26 and 14               29/30, 17/20
==========================================  ======================  ======================  ======================

Every target is met. ``make hold-classes`` and ``make clock-tree-report``
on this run's build gave reports equal to run 18's (run record 18 has
their tables): hold cells 317 scan shift, 382 SRAM inputs, 2 crossings,
26 functional, 2 scan enable and 1,262 port paths; ``clk_host`` 423 tree
cells and 373 leaves of at most 30 sinks on ``BUFx6f``, ``clk_link`` 129
cells and 107 leaves, 10.06 pF of clock nets.

Against run 18
--------------

The synthesized netlist, the final DEF and netlist and every hand-off file
are identical byte for byte to those of run 18 and of the rehearsal, run
19 (``SHA256SUMS`` identical). So are the flow's final reports of cells
and clock arrivals: 59,915 cells without taps and fill (macros included),
21,966 um2 of instances without fill, and mean register arrivals of
207.9 / 127.7 ps on ``clk_link`` and 275.2 / 173.9 ps on ``clk_host`` at
the slow and fast corners. The commits after ``f2003c1`` changed run
records, the README, the plan, the integration notes, the tools' README
and the own checks' layout reader, none of which the layout reads.

Own checks
----------

On the final netlist (``make checks CHECK_LAYOUT=build/flow/6_final.def``)
and the placed design (``make check-floorplan``), within ``make signoff``:

::

    PASS outline 219.67 x 183.06 um is 1.2:1 (1.200)
    PASS starting utilization 52.0% (cells 7390 um2, macros 12613 um2, core 38492 um2)
    PASS keep-out 36.6 um square is empty
    PASS 1392 pins on their edges and layers
    PASS 24 macros (24)
    PASS macros in R0 or MY
    PASS no signal wire above M7 (0 found)
    PASS 16 chains stitched (16)
    PASS every scan flop on a chain (12538 of 12538)
    PASS chains in one domain, gated, none ending on a first stage
    PASS equivalence: build/checks/6_final.v equals the RTL
    PASS scan chains: 16 chains hold all 12538 scan flops, each in one domain
    PASS scan-enable: SE was 1 at all 12538 scan flops on each of 882 shift pulses (11058516 checks)
    PASS scan-shift: all 16 chains pass the pattern intact, with every scan flop shifting
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    func     clk_link    2475      212.2      234.7     22.5      234.7
    func     clk_host   10107      275.7      308.5     32.7      308.5
    PASS clock-skew: func mode, skew at most 80.0 ps and insertion at most 350.0 ps in both domains
    capture  clk_link    2475      212.2      234.7     22.5      234.7
    capture  clk_host   10107      275.7      308.5     32.7      308.5
    PASS clock-skew: capture mode, skew at most 80.0 ps and insertion at most 350.0 ps in both domains
    PASS clock-skew: build/flow/6_final.def
    SLVT     2603 cells    4.3%
    PASS slvt-share: 4.3% SLVT (2603 of 59891 cells), at most 25%

``make checks-fails`` (each own check seen to fail on a bad input), run on
the clone after the release run, passed all 14 of its cases in 3 min 20 s.
``make hold-classes`` and ``make clock-tree-report`` ran there too (Targets
of release 1.2 above).

Hand-off views
--------------

``make views`` writes them to ``build/flow/handoff/`` with ``SHA256SUMS``;
``cd build/flow/handoff && sha256sum -c SHA256SUMS`` checks a copy. The
abstract and the two timing models are also committed under ``views/``, and
sign-off's ``rebuilt`` check held them equal to the built ones. Each
timing model was written in a session of its own with only its corner
loaded. The slow and fast SPEF are one extraction, so their checksums are
equal.

::

    9b1cca96033924ab48c5f72d6b7596079ce6227545d988ccbf795012d0e9e1f3  risle_ll.def
    fb9a3d7bc41083134b35b32f8effb3a95e158a2554c22b74a3e8f971b8ecf381  risle_ll.gds
    8c0be3c64aad1399d53a943f890d9cd531ec22c7bff333c0bfc685dd5588df35  risle_ll.lef
    d24ae0a9a5ffb2a4a44b931e2f6d1fc84579253516b1b816d3b432d43e10d9c2  risle_ll.v
    b7952cb557a0f29fcffd841a28ae9121e74fa8f91e86e84e5e6a1afcee0cd9ce  risle_ll_capture.sdc
    7c057daddc28ebf0a91c94e1b1ce690594fa189d036cce078dfa391100dd9b19  risle_ll_fast.lib
    73089d49ffa1a6cdb2dc9a17e189698b712fc672bc262b8d95dd394ceb343ad9  risle_ll_fast.spef
    b54ba82d2188a93d8ba781e35931da9f943fd3f6e5429a19f9433c2ff216e9ba  risle_ll_func.sdc
    ff2eed60a37b88fbc8c14fbe77562702c2603b01eef00503151c5c449073e037  risle_ll_pg.v
    01066670c233c13cdad8c6e8749b4e6ec03d603872fa4575f8cae355d569ce96  risle_ll_scan_chains.txt
    b6e1ecfb2566e318629440f2ddf734378f768569d6462b5521a12bebeea5ee48  risle_ll_shift.sdc
    837c71f95441eca09b4b7135566bdc4086380ef4eddef63ebb740eab423b01de  risle_ll_slow.lib
    73089d49ffa1a6cdb2dc9a17e189698b712fc672bc262b8d95dd394ceb343ad9  risle_ll_slow.spef

CI
--

``.ci/run`` on a fresh clone of ``80a1a17`` with an empty ``HOME`` and an
empty build folder ran the README's test command (``make ci``) in 21 min
2 s, at low priority beside the release run::

    PASS reference-model (11 s)
    PASS signoff-function (488 s)
    PASS place (72 s)
    PASS check-floorplan (9 s)
    PASS check-floorplan-fails (1 s)
    PASS early (634 s)
    PASS equivalence (47 s)
    7 passed, 0 failed

Not checked in the release run: DRC beyond the 84 of 418 windows that the
sign-off deck drew; the four surviving mutants, which no bench run
catches (run record 15); the 348 rtl compare points that rest on random
runs; and the weaknesses listed in the README.
