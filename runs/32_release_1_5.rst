Run 32: release 1.5 release run on a fresh clone
=================================================

``make signoff`` on a fresh clone of ``f437412`` beside the working
folder, with its ``build`` linked to an empty folder, 8 threads. This is
the release run of release 1.5: the spin built from synthesis to the
hand-off views, release 1.2's final DEF rebuilt from ``80a1a17`` and
checked by its checksum (the start of the ``frozen`` check), the whole
sign-off, the floorplan check, the own checks on the final netlist and the
spare cells.

The run took 36 min 44 s and exited 0. The spin reached the hand-off views
in about 4 min, release 1.2 was rebuilt and checked in about 3 min, the
sign-off run took 26 min 31 s, and the floorplan check, the own checks and
the spare cells the rest.

::

    PASS eco-start: build/release_1_2/6_final.def is release 80a1a17's final DEF (SHA-256 9b1cca96...)
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  slack        66 of 66 items passed, 489 s
    PASS  gatesim      24 of 24 items passed, 1064 s
    PASS  mutants      2 of 2 items passed, 1358 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS risle_ll: 31 passed; not applicable: antenna, levels, faults
    PASS starting utilization 52.9% (cells 7747 um2, macros 12613 um2, core 38492 um2)
    PASS every scan flop on a chain (12788 of 12788)
    PASS equivalence: build/checks/6_final.v equals the RTL
    PASS scan-enable: SE was 1 at all 12788 scan flops on each of 914 shift pulses (11688232 checks)
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    PASS clock-skew: build/flow/6_final.def
    PASS slvt-share: 4.8% SLVT (3095 of 63856 cells), at most 25%
    PASS every one of 12810 registers within 25.0 um of a whole group: farthest 21.6 um, u_tx_scheduler.g_channel[3].entry_q[1][75]$_DFFE_PP_ from group g39
    PASS spare-cells: build/flow/6_final.def

``record`` compared the run with the rows that run 31 wrote and passed 18
of 18. The hand-off ``SHA256SUMS`` equals run 31's line for line (run
record 31 lists the layout's files), so the clone built the same layout
and views as the working folder. The sign-off report's excerpt is
``runs/signoff_excerpt.txt``.

Figures
-------

==============================================  =====================================
figure                                          run 32
==============================================  =====================================
setup / hold slack, every mode and corner        +54.0 / +5.6 ps
power, clock, macros, leakage (estimates)       69.60, 6.46, 37.59, 3.51 mW
IR drop VDD / VSS (estimates)                   1.37% / 1.32%
clock pin slew at TT                            29.9 ps
mean clock arrival at the port registers        ``clk_link`` 217.3 / 131.3 ps,
(slow / fast)                                   ``clk_host`` 284.8 / 179.9 ps
synthesized cells, placed cells, registers      53,326, 63,856, 12,810
mutants, coverage (lines / branches)            28/30, 19/20; 99.36 / 98.68%
rtl compare points on random runs               348 of 41,690
==============================================  =====================================

The three surviving mutants are 4 (``link_up_now`` stuck at 1 in the
receive checker's reload of its accepted counts), 30 (``state_q[0]`` of
the register block inverted where the context table answers) and 102
(``write_ready_q`` of the receive FIFO stuck at 1); the verification
notes give each one's reason.

On the clone after the run
--------------------------

- ``make clock-skew`` (part of ``make checks``): ``clk_link`` 23.3 ps of
  skew and 243.9 ps of insertion, ``clk_host`` 41.3 ps and 318.9 ps, in
  func and capture mode. The clock-leaf stage split no leaf (worst clock
  pin slew 30.5 ps at TT by the router).
- ``make hold-classes``: 2,224 hold cells, 1,652 on port paths, 320 on
  scan paths, 243 on SRAM inputs, 6 functional and 3 on the scan enable.
- ``make layout-picture``: ``runs/layout.png``.
- ``make checks-fails`` passed its first 14 cases (equivalence, scan
  shift, capture pulses, reset X-check, clock skew, SLVT, scan chains,
  model figures, hand-off GDS, hold classes and clock tree report, with
  their variants), then stopped at ``eco-equivalence-fails``, whose ECO
  trial build failed: the trial replays on release 1.2's RTL the change
  from it to the current RTL, which now includes the receive-path mends
  (250 new registers, 9,724 cells copied, 5,209 swept), and its ECO stage
  stopped in global routing. The cases after it, run with ``make -k``:
  ``overrun-read-proof-fails``, ``bench-seeds-fails``,
  ``spare-cells-fails`` and ``units-compare-fails`` passed with their
  variants, and ``overrun-off-equivalence-fails`` failed, because its
  proof had no answer rather than a non-equivalence.
- ``make overrun-off-equivalence`` failed on the clone the same way: it
  held the overrun change off in the current RTL and proved it against
  ``e91d12a``, and the mends' new registers have no partner there. The
  check now takes the RTL of ``57e3be5``, the last whose difference from
  ``e91d12a`` is the overrun change alone (see below), and the ECO trial's
  failing case moved to ``make eco-trial-fails``.
- ``make overrun-read-proof`` passed (both properties proved and
  covered).
- In the working folder, with the check taking ``57e3be5``'s RTL: ``make
  overrun-off-equivalence`` passed (the candidate equals ``e91d12a``'s
  netlist) and ``make overrun-off-equivalence-fails`` passed its three
  cases.

- With those two changes (``2b2d976``, and ``8167da5``, which rebuilds the
  candidate when its rule changes, since the clone's folder still held the
  one that the earlier rule had made), ``make checks-fails`` on the clone
  at ``8167da5`` and on the same build passed all 25 cases in 173 s.
- CI (``.ci/run``) on a fresh clone with an empty build folder and an
  empty ``HOME`` passed 11 of 11 at ``8db371a`` (11 min 56 s) and at
  ``8167da5`` (11 min 11 s).

The later commits that follow from this run change the overrun check's
source RTL and the list of ``make checks-fails``, and documents and run
records; none changes an input of the layout or of sign-off.
