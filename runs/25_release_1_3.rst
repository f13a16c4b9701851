Run 25: release 1.3
===================

Version 1.3 of the block is commit ``2d99dab``: release 1.2's routed
block (commit ``80a1a17``, run 20) with the functional ECO that refuses
and counts credit overruns (run records 21 to 23). The release run was
made from a fresh clone of ``2d99dab`` at the start of a session, beside
the project's working folder so that the locked limits could be compared,
with an empty build folder, by ``make signoff`` on 8 threads: release 1.2
built again from its commit and its final DEF checked against run 20's
SHA-256, the new RTL synthesized, the ECO patch and stage, the GDS and
hand-off views, the whole ``signoff run signoff/risle_ll_eco.toml``
without ``--record``, the floorplan check on the start's placed design,
the own checks on the ECO's final netlist and ``make eco-equivalence``.
CI ran on a second fresh clone beside it at low priority.

Verdict
-------

::

    SIGNOFF OPEN risle_ll_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

``make signoff`` took 45 min 33 s in all and exited 0, since everything
that failed is on the pending list: release 1.2's final DEF was rebuilt
and checked in 4 min 51 s, the ECO reached the hand-off views at 7 min
39 s, the sign-off run took 34 min 19 s, and the floorplan check, the own
checks and ``make eco-equivalence`` 3 min 35 s. ``frozen`` passed 7 of 7,
``lock`` 1 of 1 (the locked copy holds the limits), ``goals`` 7 of 7 and
``record`` 18 of 18 against run 23's figures in ``runs/signoff.csv``.

``equiv`` stands open on its ``tool:`` row in ``signoff/pending``, tried
again in this run: 179 of 12,754 registers undecided, every one an ECRC
bit (258 to 273) of a transmit scheduler entry, as in runs 22 to 24. The
stand-in, ``make eco-equivalence``, proved the final netlist equal to the
resynthesized netlist register by register with a checked certificate,
and sign-off's ``rtl`` check passed 7 of 7 on the final netlist against
the RTL. **Release 1.3 is therefore not signed off**: its target of a
SIGNOFF PASS verdict is not met, and every other target is.

Sign-off excerpt
----------------

The check lines of the run, with the notes of ``equiv`` and ``mutants``
(the other notes are as in ``runs/signoff_excerpt_eco.txt``)::

    signoff 1.6d: risle_ll_eco (block, asap7); logs in /var/cache/risle_ll/rel13_build/signoff/risle_ll_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 85 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  frozen       7 of 7 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  grid         7 of 7 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 580 s
    PASS  bench        17 of 17 items passed, 604 s
    PASS  placement    4 of 4 items passed, 679 s
    PASS  crossings    14 of 14 items passed, 732 s
    PASS  coverage     3 of 3 items passed, 834 s
    PASS  parasitics   3 of 3 items passed, 880 s
    OPEN  equiv        5 of 6 items passed, 880 s
            error registers: 179 of 12754 registers' next states are undecided: u_tx_scheduler.g_channel[0].entry_q[0][258], ...
    PASS  electrical   19 of 19 items passed, 880 s
    PASS  slack        66 of 66 items passed, 886 s
    PASS  corners      14 of 14 items passed, 886 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  routing      6 of 6 items passed, 1164 s
    PASS  macros       23 of 23 items passed, 1376 s
    PASS  gatesim      24 of 24 items passed, 1393 s
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  mutants      2 of 2 items passed, 1639 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 28 (all): rtl/reg_block.v:158: u_reg_block.state_q[0] inverted in 'if (context_done) begin', in the logic of u_reg_block.state_q (Yosys's $mux, pin A, bit 0 of 2)
            note: survivor 97 (control): rtl/reg_block.v:182: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_reg_block.context_write_q
            note: survivor 100 (control): rtl/cdc_fifo.v:43: u_rx_fifo.write_ready_q stuck at 1
            note: survivor 108 (control): rtl/rx_buffer.v:129: u_rx_buffer.write_full stuck at 0
    PASS  exceptions   3 of 3 items passed, 2054 s
    PASS  clocks       21 of 21 items passed, 2056 s
    PASS  constrained  26 of 26 items passed, 2056 s
    PASS  sdc          34 of 34 items passed, 2057 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN risle_ll_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

Targets of release 1.3
----------------------

Sign-off figures of this run, except where a make target is named (the
make targets ran on this run's build):

==========================================  ======================  ======================  ======================
figure                                      release 1.2 (run 20)    target                  release 1.3 (run 25)
==========================================  ======================  ======================  ======================
sign-off verdict, ECO configuration         PASS, 30 passed         PASS, ``frozen``        OPEN, 30 passed,
                                                                    among the passed        ``frozen`` among them;
                                                                                            ``equiv`` pending (tool)
start cells moved or removed (``frozen``)                           0, except the cells     0 moved or resized;
                                                                    that the patch          380 removed, each
                                                                    replaces, each listed   listed (swept cells)
cells added, nets rerouted (``frozen``)                             reported                1,164 added, 2,638
                                                                                            nets rerouted
setup slack, every mode and corner          +47.3 ps                at least +20 ps         +46.6 ps
hold slack, every mode and corner           +6.0 ps                 at least +5 ps          +6.0 ps
hold cells (``make hold-classes``)          1,991                   at most 2,100           1,992
total power, workload at SS (estimate)      68.93 mW                at most 71.5 mW         69.31 mW
clock power, workload at SS (estimate)      6.39 mW                 at most 8.0 mW          6.50 mW
static IR drop, VDD / VSS (estimate)        1.38% / 1.40%           each at most 2.0%       1.38% / 1.40%
skew / insertion, ``clk_link``              22.5 / 234.7 ps         80 / 350 ps             30.8 / 243.5 ps
(``make clock-skew``, SS)
skew / insertion, ``clk_host``              32.7 / 308.5 ps         80 / 350 ps             33.7 / 309.4 ps
clock pin slew at TT                        29.6 ps                 at most 60 ps           43.2 ps
port register skew                          11.4 ps                 at most 30 ps           17.0 ps
SLVT share (``make slvt-share``)            4.3%                    at most 25%             4.9%
mutants                                     29/30, 17/20            26 and 14               29/30, 17/20
coverage, lines / branches                  99.29% / 98.53%         at least release 1.2's  99.30% / 98.55%
==========================================  ======================  ======================  ======================

The patch's size from synthesis: the resynthesized netlist has 50,646
cells by sign-off's count (``synth_cells``, without the 24 macros) where
release 1.2's had 50,058 (50,670 and 50,082 with them); the patch copied
944 of its cells and 192 registers, and the ECO added 27 repair buffers
and 1 delay cell (run record 21).

Against runs 23 and 24
----------------------

Every figure of the run's report equals that of run 23 and of the
rehearsal, run 24, except the RTL simulation's time (11.1 s against 10.9 s
and 10.7 s). The start DEF, the resynthesized netlist, the ECO's final
DEF and every hand-off file are identical byte for byte to run 24's, and
the flow's final reports of cells and clock arrivals
(``6_final_cells.rpt``, ``6_final_clock.rpt``) to run 23's build. The
commits after ``7d8a024`` (run 24's) changed the plan, the own checks'
defaults and failing cases, the final-files procedure of the flow, the
ECO stage's placement call and patch script without changing what they
write, and the records.

Own checks
----------

Within ``make signoff``: the floorplan check on the start's placed design
(``make check-floorplan-start``), the own checks on the ECO's final
netlist (``make checks FLOW_DIR=build/eco``) and ``make eco-equivalence``:

::

    PASS eco-start: build/release_1_2/6_final.def is release 80a1a17's final DEF (SHA-256 9b1cca96...)
    PASS eco patch: 192 new registers, 260 changed endpoints, 944 cells copied, 380 swept
    PASS eco frozen table: 3 register groups, 380 swept cells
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
    PASS scan chains: 16 chains hold all 12730 scan flops, each in one domain
    PASS scan-enable: SE was 1 at all 12730 scan flops on each of 978 shift pulses (12449940 checks)
    PASS scan-shift: all 16 chains pass the pattern intact, with every scan flop shifting
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    func     clk_link    2571      212.7      243.5     30.8      243.5
    func     clk_host   10203      275.8      309.4     33.7      309.4
    PASS clock-skew: build/eco/6_final.def
    PASS slvt-share: 4.9% SLVT (3002 of 60675 cells), at most 25%
    PASS netlist equivalence: build/checks/eco/6_final.v equals build/flow/1_synth.v

The floorplan check's scan lines count the start's 12,538 scan flops,
since it reads the start's placed design; the own scan checks on the final
netlist count 12,730. After the release run, on the same clone:
``make hold-classes`` gave 1,992 hold cells (318 scan shift, 382 SRAM
inputs, 2 crossings, 26 functional, 2 scan enable, 1,262 port paths), and
``make clock-tree-report`` gave ``clk_link`` 129 tree cells and 107
leaves, ``clk_host`` 423 tree cells and 373 leaves, leaves of at most 32
sinks and 10.33 pF of clock nets, each as in run record 23.
``make checks-fails`` (each own check seen to fail on a bad input) ran
there too, after ``make place``, whose placed design its equivalence case
reads: all 19 of its cases passed, in 2 min 54 s with the placement.

Hand-off views
--------------

``make eco-views`` writes them to ``build/eco/handoff/`` with
``SHA256SUMS``; ``cd build/eco/handoff && sha256sum -c SHA256SUMS`` checks
a copy. The abstract is identical byte for byte to release 1.2's. The
abstract and the two timing models are also committed under ``views/``,
and sign-off's ``rebuilt`` check held them equal to the built ones. Each
timing model was written in a session of its own with only its corner
loaded, from constraints without driving cells. The slow and fast SPEF
are one extraction, so their checksums are equal.

::

    cfa916ca20e640facd539a32e9be02afc011a54e7024f4065d11f70e91d44d09  risle_ll.def
    c21cb4e40507ed08e568c268567ffc11d205f419f70427471be87065c5d4cbac  risle_ll.gds
    8c0be3c64aad1399d53a943f890d9cd531ec22c7bff333c0bfc685dd5588df35  risle_ll.lef
    8d6ff470611c490d3adfa711cbf3cbded0c1141c39721635d616f1994a3043d4  risle_ll.v
    53b1d22b51ff571882fe7e9c6a02560ae9fb7f5e9c2dc0b35eed938d8b459472  risle_ll_capture.sdc
    dac5684b20ea0d4c64877534e8cf6f02a0c8217865af454a8c525bc551457702  risle_ll_fast.lib
    0ecbbf3307ed2286c4b8c9329091e41288186d9efb64e9bc8958616dd4a6e50e  risle_ll_fast.spef
    7158230f3eea99c5e97c755c669bdee54b708ad0e8120b74fc5c07479dc9f67d  risle_ll_func.sdc
    27afc2c23d3eb472e820a59f9a06f3bca3d6d7e474111d02a17b6a0cfde52979  risle_ll_pg.v
    508d0feda04191459f37811e56db9d21d34761d89daf8f3190246fe85983aa56  risle_ll_scan_chains.txt
    638b870eabeec44272f9d51aa4d0206f54064523525b101db15ea69f3ae408e7  risle_ll_shift.sdc
    882be8f71c62955c94fce091c45e2352c09692dbe07558ba8ae93ecd25b0a056  risle_ll_slow.lib
    0ecbbf3307ed2286c4b8c9329091e41288186d9efb64e9bc8958616dd4a6e50e  risle_ll_slow.spef

CI
--

``.ci/run`` on a fresh clone of ``2d99dab`` with an empty ``HOME`` and an
empty build folder ran the README's test command (``make ci``) in 14 min
0 s, at low priority beside the release run's sign-off::

    PASS reference-model (2 s)
    PASS signoff-function (395 s)
    PASS overrun-off-equivalence (15 s)
    PASS overrun-read-proof (5 s)
    PASS place (19 s)
    PASS check-floorplan (4 s)
    PASS check-floorplan-fails (0 s)
    PASS early (374 s)
    PASS equivalence (26 s)
    9 passed, 0 failed

After the release, ``.ci/run`` stops at once when ``FLOW_HOME`` is unset
or has no ASAP7 platform, and the gate-level and reset benches share one
instance of the block; CI on a fresh clone of ``b830a46`` with an empty
``HOME`` then passed 9 of 9 in 14 min 11 s, alone on the machine. With
``make bench-seeds`` and its failing case added, CI on a fresh clone of
``152e1f2`` passed 11 of 11 in 14 min 0 s (``bench-seeds`` 137 s).

Later still, the flow's final files, routed-stage reports and the wire
removal before an incremental route became shared procedures. Every stage
from the floorplan through the functional ECO then ran again in the
working folder and wrote the same layouts, SPEF, SDC, reports and
hand-off checksums as before, byte for byte (38 files), and the own
checks passed on the ECO layout.

A first attempt on another clone, started with every environment variable
cleared but ``PATH``, failed six steps at once, because the flow's
variable ``FLOW_HOME`` (the installed flow scripts' folder) was then
unset; the runner's environment keeps it.

Not checked or not met in the release run
-----------------------------------------

- ``equiv`` (above): the release target of a PASS verdict is not met.
- DRC beyond the windows that the sign-off deck drew; the four surviving
  mutants, which no bench run catches (verification notes, Results); the
  348 rtl compare points that rest on random runs; and the weaknesses
  listed in the README.
