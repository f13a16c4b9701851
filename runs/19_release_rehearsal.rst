Run 19: a rehearsal of the release run of 1.2
=============================================

This is not the release run. It repeats what the release run will do,
``make signoff`` on a fresh clone with an empty build folder, on commit
``8ae70a2``, late in the session that made run 18, to see that the whole
chain passes from scratch with the figures that run 18 recorded. The
release run proper starts at the start of a session, on the release commit.

The clone stood beside the project's working folder, so that ``lock``
applied, and ran on 8 threads. ``make signoff`` took 84 min 29 s and
exited 0. The build reached the hand-off views in about 12 minutes, with
``make checks-fails`` running in the working folder beside it, and every
hand-off file, the final DEF among them, equals run 18's byte for byte
(``SHA256SUMS`` identical).

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS risle_ll: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared the run's main figures with
``runs/signoff.csv`` as run 18 wrote it. The floorplan check and every own
check passed on the same layout (equivalence, scan shift with the SE
assertion, capture pulses, four-state reset, clock skew, SLVT 4.3%).

Nothing was changed because of this run. The release record will give the
release run's own verdict, times, checksums and CI time.
