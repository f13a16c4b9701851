Run 35: release 1.6 release run on a fresh clone
=================================================

``make signoff`` on a fresh clone of ``56768a1`` beside the working
folder, with its ``build`` linked to an empty folder, 8 threads. This is
the release run of release 1.6: the spin built from synthesis to the
hand-off views, release 1.2's final DEF rebuilt from ``80a1a17`` and
checked by its checksum (the start of the ``frozen`` check), the whole
sign-off, the floorplan check, the own checks on the final netlist and the
spare cells.

The run took 36 min 28 s and exited 0. The spin and the rebuild of
release 1.2 took about 9 min together, the sign-off run about 25 min (its
last check ended at 1,527 s), and the floorplan check, the own checks and
the spare cells the rest.

::

    PASS eco-start: build/release_1_2/6_final.def is release 80a1a17's final DEF (SHA-256 9b1cca96...)
    PASS  frozen       4 of 4 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  slack        66 of 66 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 1141 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS risle_ll: 31 passed; not applicable: antenna, levels, faults
    PASS starting utilization 52.9% (cells 7755 um2, macros 12613 um2, core 38492 um2)
    PASS chains in one domain, gated, none ending on a first stage
    PASS equivalence: build/checks/6_final.v equals the RTL
    PASS scan-enable: SE was 1 at all 12788 scan flops on each of 914 shift pulses (11688232 checks)
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    PASS clock-skew: build/flow/6_final.def
    PASS slvt-share: 4.9% SLVT (3164 of 63922 cells), at most 25%
    PASS every one of 12810 registers within 25.0 um of a whole group: farthest 21.7 um, u_tx_scheduler.g_channel[2].entry_q[1][47]$_DFFE_PP_ from group g39
    PASS spare-cells: build/flow/6_final.def

``record`` compared the run with the rows that run 34 wrote and passed 18
of 18. The hand-off ``SHA256SUMS`` equals run 34's line for line, so the
clone built the same layout and views as the working folder, and every
sign-off figure equals run 34's but the RTL simulation's time (7.5 s
against 8.9 s). The sign-off report's excerpt is
``runs/signoff_excerpt.txt``.

Figures
-------

==============================================  =====================================
figure                                          run 35
==============================================  =====================================
setup / hold slack, every mode and corner        +42.2 / +5.8 ps
power, clock, macros, leakage (estimates)       69.74, 6.43, 37.72, 3.50 mW
IR drop VDD / VSS (estimates)                   1.38% / 1.31%
clock pin slew at TT                            31.5 ps
mean clock arrival at the port registers        ``clk_link`` 202.5 / 119.9 ps,
(slow / fast)                                   ``clk_host`` 244.0 / 149.3 ps
synthesized cells, placed cells, registers      53,528, 63,922, 12,810
mutants, coverage (lines / branches)            28/30, 18/20; 99.36 / 98.68%
rtl compare points on random runs               349 of 41,690
==============================================  =====================================

The four surviving mutants are 4 (``link_up_now`` stuck at 1 in the
receive checker's reload of its accepted counts), 29 (``state_q[0]`` of
the register block inverted where the context table answers), and in the
control draw 99 (the reset value of the register block's
``context_write_q`` inverted) and 102 (``write_ready_q`` of the receive
FIFO stuck at 1); the verification notes give each one's reason.

Beside the run
--------------

The clock skew, hold classes, unit comparison and ``make checks-fails``
ran on run 34's build in the working folder, whose hand-off files are the
same (run record 33). The layout picture (``make layout-picture``,
``runs/layout.png``) was drawn from that build.

CI (``.ci/run``) on a fresh clone of ``839f7cf``, whose build folder
started empty, with an empty ``HOME``, passed 11 of 11 in 11 min 13 s.

The commits after ``56768a1`` change documents and run records only; none
changes an input of the layout or of sign-off.
