Run 14: release 1.0
===================

Version 1.0 of the block is commit ``fd27fc3``. The release run was made
from a fresh clone of that commit with an empty build folder, by
``make signoff`` (every stage to GDS, the hand-off views, the whole
``signoff run`` without ``--record``, the floorplan check and the project's
own checks), on 8 threads. It started at 21:12 and the build reached the
hand-off views in 8 min 16 s.

Verdict
-------

::

    SIGNOFF OPEN risle_ll (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults

``make signoff`` took 64 min 8 s in all (build and views 8 min 16 s, the
sign-off run 51 min, the floorplan check and the own checks the rest) and
exited 0. Every check passed but mutants, which is open under its ``tool:``
row with the same message as in runs 12 and 13. ``lock`` was not applicable
because a clone outside the project's working folder has no locked copy of
the limits beside it, so nothing was compared; in the project's checkout it
passed in run 13, and the clone's ``signoff/risle_ll.limits.toml`` is the
same file.

The ``record`` check compared the run's main figures with
``runs/signoff.csv`` as run 13 recorded them (``PASS record 18 of 18 items
passed``), with the same figures as run 13: setup +17.5 ps, hold +4.5 ps,
71.462 mW, 723,184 um of wire and 50,159 cells as sign-off counts them.

Sign-off excerpt
----------------

The check lines of the run, without their notes (the notes are as in
``runs/signoff_excerpt.txt``) and without the lock line, which the
Verdict section explains::

    signoff 1.6d: risle_ll (block, asap7); logs in build/signoff/risle_ll
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 72 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  lvs          7 of 7 items passed, 501 s
    PASS  grid         7 of 7 items passed, 618 s
    PASS  crossings    14 of 14 items passed, 676 s
    PASS  bench        15 of 15 items passed, 815 s
    OPEN  mutants      0 of 1 items passed, 1088 s
            error run: with no mutant on, run test=workload of risle_ll_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 11617.500 ns (link cycle 11617, host cycle 12203): workload: not qui...
    PASS  rtl          7 of 7 items passed, 1114 s
    PASS  parasitics   3 of 3 items passed, 1248 s
    PASS  electrical   19 of 19 items passed, 1248 s
    PASS  slack        66 of 66 items passed, 1255 s
    PASS  corners      14 of 14 items passed, 1256 s
    PASS  gatesim      20 of 20 items passed, 1432 s
    PASS  power        4 of 4 items passed, 1436 s
    PASS  routing      6 of 6 items passed, 1522 s
    PASS  macros       23 of 23 items passed, 1728 s
    PASS  ir           2 of 2 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  exceptions   3 of 3 items passed, 3080 s
    PASS  clocks       21 of 21 items passed, 3080 s
    PASS  constrained  26 of 26 items passed, 3080 s
    PASS  sdc          34 of 34 items passed, 3084 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN risle_ll (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults

Against run 13
--------------

The final DEF and netlist are identical byte for byte to those of run 13,
and so is every hand-off file (the checksums below equal those of run 13's
build). No figure differs, so there was nothing to diagnose.
The flow is deterministic at a fixed thread count, as runs 10 and 11 showed
too.

Own checks
----------

::

    PASS starting utilization setting is 52% (0.52)
    PASS outline setting is 1.2:1 (1.2)
    PASS keep-out setting is one fifth of the height (0.2)
    PASS signal and clock routing end at M7 (M2-M7, M4-M7)
    PASS pin layers M4 and M6 west and east, M5 and M7 north and south
    PASS 16 scan chains (16)
    PASS outline 219.67 x 183.06 um is 1.2:1 (1.200)
    PASS starting utilization 52.0% (cells 7396 um2, macros 12613 um2, core 38492 um2)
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
    PASS scan-shift: all 16 chains pass the pattern intact
    PASS scan-shift: build/checks/6_final.v
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    func     clk_link    2475      191.7      260.3     68.6      260.3
    func     clk_host   10107      258.6      296.4     37.8      296.4
    PASS clock-skew: func mode, skew at most 80.0 ps and insertion at most 350.0 ps in both domains
    capture  clk_link    2475      191.7      260.3     68.6      260.3
    capture  clk_host   10107      258.6      296.4     37.8      296.4
    PASS clock-skew: capture mode, skew at most 80.0 ps and insertion at most 350.0 ps in both domains
    PASS clock-skew: build/flow/6_final.def
    SLVT     3752 cells    6.0%
    PASS slvt-share: 6.0% SLVT (3752 of 62589 cells), at most 25%

Hand-off views
--------------

``make views`` writes them to ``build/flow/handoff/`` with ``SHA256SUMS``;
``cd build/flow/handoff && sha256sum -c SHA256SUMS`` checks a copy. The
abstract and the two timing models are also committed under ``views/``, and
sign-off's ``rebuilt`` check held them equal to the built ones. The slow and
fast SPEF are one extraction, so their checksums are equal.

::

    ef30b6c7dcb9cdcfedbc092e8659898102e5abb15112b8fe3c380f515b37bd6c  risle_ll.def
    cc8736069c6d5cd87e6fef1f43d02e768a7a08f71ca340fb6564676ce225f4a5  risle_ll.gds
    2b4239c26f2ff89ee54e0bf2f3aa97d1139a9508eb1d19ff590108e1d804a258  risle_ll.lef
    b194b6473602fa1836509e48327f09a60886b6ad10846850570f82534dfee7f4  risle_ll.v
    59dbc93cc5434532edd4ed354a257786be25dd13cb5d841bf9882cb10097fb31  risle_ll_capture.sdc
    64adcd2aee0007ae9e66ce8eb09deb9825665d3806a47361357fff515f08b834  risle_ll_fast.lib
    c577799066286152a663ecf9c100cf9c022f30ef43ca0ffbb9c8474a247fac89  risle_ll_fast.spef
    3bf5ee561383c49051d0a77adeb17bea77800e96b9072680b978dd8785e843bc  risle_ll_func.sdc
    add01ca8e14987bccd111d852b0b617b21979a663001c6a87a1200f60583dece  risle_ll_pg.v
    6a14554ed843dbb444a21ae786e1159c312149e965f00fc4540e3b5828da61e6  risle_ll_scan_chains.txt
    bb913514dc3c8ede0bed5546710d7964422c0443191b0077ef6c73f8bd0884e1  risle_ll_shift.sdc
    2fc9257e471beb4bf2e6533cd8282e8cad557a16259c31ff6d203a5354014166  risle_ll_slow.lib
    c577799066286152a663ecf9c100cf9c022f30ef43ca0ffbb9c8474a247fac89  risle_ll_slow.spef

CI
--

``.ci/run`` on a fresh clone of ``fd27fc3`` with an empty ``HOME`` and an
empty build folder ran the README's test command (``make ci``) in 12 min 37 s,
alongside the sign-off run's last half hour::

    PASS reference-model (13 s)
    PASS signoff-function (88 s)
    PASS place (34 s)
    PASS check-floorplan (7 s)
    PASS check-floorplan-fails (1 s)
    PASS early (567 s)
    PASS equivalence (46 s)
    7 passed, 0 failed

Not checked in the release run: the mutants (open, above), and DRC beyond
the 84 of 418 windows that the sign-off deck drew.
