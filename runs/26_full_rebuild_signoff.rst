Run 26: whole sign-off of a full build of the release 1.3 RTL
=============================================================

``signoff run signoff/risle_ll.toml -j 8 --out build/signoff/rebuild13``
in the working folder at commit ``247264f``, on the full build of the
current RTL by the flow's own stages (``make views``, built on
``8e6fd52``; the stage scripts and the RTL that it reads are unchanged
since), 8 threads, 38 minutes. This is not release 1.3's layout, which is
the functional ECO on release 1.2's block (run record 25), but the layout
that the next full rebuild starts from. The run shows how far that layout
is from a sign-off; it changes nothing of the release.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    FAIL  rebuilt      0 of 4 items passed, 2 s
            fail signoff/risle_ll.power.toml: differs from build/flow/power_sources.toml
            fail views/risle_ll.lef: differs from build/flow/handoff/risle_ll.lef
            fail views/risle_ll_slow.lib: 1 entries differ from build/flow/handoff/risle_ll_slow.lib: (its groups)
            fail views/risle_ll_fast.lib: 1 entries differ from build/flow/handoff/risle_ll_fast.lib: (its groups)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  grid         7 of 7 items passed, 381 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 420 s
    PASS  crossings    14 of 14 items passed, 491 s
    PASS  power        4 of 4 items passed, 596 s
    PASS  bench        17 of 17 items passed, 626 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  rtl          7 of 7 items passed, 818 s
    PASS  parasitics   3 of 3 items passed, 956 s
    PASS  electrical   19 of 19 items passed, 957 s
    PASS  corners      14 of 14 items passed, 960 s
    PASS  slack        66 of 66 items passed, 961 s
    PASS  gatesim      24 of 24 items passed, 1004 s
    PASS  routing      6 of 6 items passed, 1016 s
    PASS  macros       23 of 23 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1424 s
    PASS  exceptions   3 of 3 items passed, 2279 s
    PASS  clocks       21 of 21 items passed, 2279 s
    PASS  constrained  26 of 26 items passed, 2280 s
    PASS  sdc          34 of 34 items passed, 2286 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 9333.8, recorded as 9111.9 (within 182)
            fail excepted_endpoints: 13698, recorded as 13378 (within 0.02)
            fail wire_length_um: 7.2943e+05, recorded as 7.0658e+05 (within 1.41e+04)
    SIGNOFF FAIL risle_ll (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The two failures are those that compare the build with committed files
of release 1.3 and 1.2, as expected of a layout that is neither:

- ``rebuilt``: the committed abstract, timing models and bump feed points
  are release 1.3's (the ECO layout, whose outline and feed points are
  release 1.2's), and this build's die is 219.996 x 183.330 um.
- ``record``: ``runs/signoff.csv`` holds release 1.2's figures for
  ``risle_ll``; the new RTL has 192 more registers, so cell area, wire
  length and the endpoints under exceptions grew (13,698 endpoints, as in
  the ECO layout, against 13,378).

Every other check passed, ``equiv`` among them (6 of 6 in under three
minutes), since this netlist and the synthesized one come from one
synthesis.

Figures
-------

Sign-off figures of this run:

==========================================  ======================  ======================
figure                                      release 1.3 (run 25)    full build (run 26)
==========================================  ======================  ======================
die                                         219.672 x 183.060 um    219.996 x 183.330 um
placed cells (sign-off)                     60,675                  60,775
setup / hold slack, every mode and corner   +46.6 / +6.0 ps         +52.1 / +6.9 ps
total power, clock power (estimates)        69.31 mW, 6.50 mW       69.74 mW, 6.57 mW
IR drop, worst rail (estimate)              1.40%                   1.22%
clock pin slew at TT                        43.2 ps                 29.7 ps
port register skew                          17.0 ps                 17.5 ps
mutants                                     29/30, 17/20            29/30, 17/20
coverage, lines / branches                  99.30% / 98.55%         99.30% / 98.55%
==========================================  ======================  ======================

The IR drop of this run is read with the committed feed points, which
were written for release 1.2's die: 117 on ``VSS`` and 135 on ``VDD``,
0.135 um below those that this build writes for itself
(``build/flow/power_sources.toml``, 112 and 126, since fewer bump sites
fall on its straps). It is an estimate for that reason too. The clock pin slew is back to the tree's own 29.7 ps, since here the
new registers were placed and given leaves by the tree builder.

Not run
-------

The own checks and the floorplan check were not run on this build in this
session (the floorplan and scan check and sign-off's early check run on
its placement in CI), and no hand-off views were compared.
