Run 30: release 1.4 rehearsal on a fresh clone
==============================================

``make signoff`` on a fresh clone of ``5b106af`` beside the working
folder, with its ``build`` linked to an empty folder, 8 threads. It is a
rehearsal of the release run.

The run took 35 min 38 s and exited 0. The spin went from synthesis to the
hand-off views in 3 min 20 s, release 1.2 was rebuilt from ``80a1a17``
and checked by its checksum in 3 min, the sign-off run took about 27 min,
and the floorplan check, the own checks and the spare cells 2 min.

::

    PASS eco-start: build/release_1_2/6_final.def is release 80a1a17's final DEF (SHA-256 9b1cca96...)
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        66 of 66 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS risle_ll: 31 passed; not applicable: antenna, levels, faults
    PASS starting utilization 52.6% (cells 7626 um2, macros 12613 um2, core 38492 um2)
    PASS scan-enable: SE was 1 at all 12730 scan flops on each of 914 shift pulses (11635220 checks)
    PASS slvt-share: 5.5% SLVT (3485 of 63183 cells), at most 25%
    PASS spare-cells: build/flow/6_final.def

``record`` compared the run with the rows that run 29 wrote and passed 18
of 18. Of the report's 112 figures, only the RTL simulation's time differs
from run 29 (6.6 s against 6.1 s). The hand-off ``SHA256SUMS`` equals the
one in run record 29 line for line, so the clone built the same layout
and views as the working folder. The floorplan check and every own check
passed (equivalence, scan shift, capture pulses, reset X-check, clock
skew in func and capture, SLVT share) and so did ``make spare-cells``.

Not run: ``make checks-fails``, ``make hold-classes`` and ``make
clock-tree-report`` were not run on the clone. The commits after
``5b106af`` change comments and documents, and in ``25108bb`` the
prerequisites of two netlists of the own RTL-change checks, which this
command does not build.
