Run 16: release 1.1
===================

Version 1.1 of the block is commit ``ba5967b``. The release run was made
from a fresh clone of that commit, beside the project's working folder so
that the locked limits could be compared, with an empty build folder, by
``make signoff`` (every stage to GDS, the hand-off views, the whole
``signoff run`` without ``--record``, the floorplan check and the project's
own checks), on 8 threads. It started at 01:47, once run 15 had recorded the
figures that it compares with, and the build reached the hand-off views
in 8 min 30 s.

Verdict
-------

::

    SIGNOFF PASS risle_ll: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` took 92 min 31 s in all (build and views 8 min 30 s, the
sign-off run 78 min 37 s, the floorplan check and the own checks the rest)
and exited 0. Every check of sign-off passed, ``lock`` among them, since
the clone stood beside the locked copy of the limits. The ``record`` check
compared the run's main figures with ``runs/signoff.csv`` as run 15
recorded them (``PASS record 18 of 18 items passed``), all equal: setup
+43.9 ps, hold +6.6 ps, 74.727 mW, 710,756 um of wire and 50,058 cells as
sign-off counts them. The floorplan check and every own check passed, so
release 1.1 is signed off.

Sign-off excerpt
----------------

The check lines of the run, with the mutants check's notes (the other notes
are as in ``runs/signoff_excerpt.txt``)::

    signoff 1.6d: risle_ll (block, asap7); logs in build/signoff/risle_ll
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 7 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 84 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  bench        15 of 15 items passed, 155 s
    PASS  placement    4 of 4 items passed, 172 s
    PASS  grid         7 of 7 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  crossings    14 of 14 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 582 s
    PASS  lvs          7 of 7 items passed, 598 s
    PASS  rtl          7 of 7 items passed, 895 s
    PASS  parasitics   3 of 3 items passed, 1590 s
    PASS  electrical   19 of 19 items passed, 1590 s
    PASS  slack        66 of 66 items passed, 1599 s
    PASS  corners      14 of 14 items passed, 1599 s
    PASS  power        4 of 4 items passed, 1719 s
    PASS  macros       23 of 23 items passed, 1870 s
    PASS  routing      6 of 6 items passed, 2011 s
    PASS  gatesim      20 of 20 items passed, 2032 s
    PASS  ir           2 of 2 items passed, 2228 s
    PASS  drc          3 of 3 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 2596 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 28 (all): rtl/reg_block.v:155: u_reg_block.state_q[0] inverted in 'if (context_done) begin', in the logic of u_reg_block.state_q (Yosys's $mux, pin A, bit 0 of 2)
            note: survivor 95 (control): rtl/reg_block.v:179: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_reg_block.context_write_q
            note: survivor 98 (control): rtl/cdc_fifo.v:43: u_rx_fifo.write_ready_q stuck at 1
            note: survivor 106 (control): rtl/rx_buffer.v:129: u_rx_buffer.write_full stuck at 0
    PASS  exceptions   3 of 3 items passed, 4710 s
    PASS  clocks       21 of 21 items passed, 4711 s
    PASS  constrained  26 of 26 items passed, 4712 s
    PASS  sdc          34 of 34 items passed, 4715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS risle_ll: 30 passed; not applicable: frozen, antenna, levels, faults

Against run 15
--------------

The synthesized netlist, the final DEF and netlist and every hand-off file
are identical byte for byte to those of run 15 (the checksums below equal
those of run 15's build); only the flow's own ``6_final.gds``, which
carries the time it was written, differs. The bench is the one of
``70cce56``, with the three checks added after run 15, so the mutants
check now catches 29 of 30 and 17 of 20 and coverage is 99.29% of lines
and 98.53% of branches.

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
    PASS scan-shift: all 16 chains pass the pattern intact
    PASS scan-shift: build/checks/6_final.v
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    func     clk_link    2475      186.1      235.7     49.6      235.7
    func     clk_host   10107      265.8      304.5     38.7      304.5
    PASS clock-skew: func mode, skew at most 80.0 ps and insertion at most 350.0 ps in both domains
    capture  clk_link    2475      186.1      235.7     49.6      235.7
    capture  clk_host   10107      265.8      304.5     38.7      304.5
    PASS clock-skew: capture mode, skew at most 80.0 ps and insertion at most 350.0 ps in both domains
    PASS clock-skew: build/flow/6_final.def
    SLVT     2820 cells    4.6%
    PASS slvt-share: 4.6% SLVT (2820 of 61844 cells), at most 25%

Hand-off views
--------------

``make views`` writes them to ``build/flow/handoff/`` with ``SHA256SUMS``;
``cd build/flow/handoff && sha256sum -c SHA256SUMS`` checks a copy. The
abstract and the two timing models are also committed under ``views/``, and
sign-off's ``rebuilt`` check held them equal to the built ones. The slow and
fast SPEF are one extraction, so their checksums are equal.

::

    b990d5af5a0b70d6f2ec554212b069bc9766385e86d7e193fd005060aa0ba410  risle_ll.def
    6871d32540d3a47d7f1812031ba31bf6871c14328c08ee77f6e7893de2f47458  risle_ll.gds
    aa6ded0d00a8fb51c2086036a346b6f4d53d27e91dafeb6e42666f7858515644  risle_ll.lef
    d4b61a58d294d58ef153fdebb879b0cd6fa1eabbf6df4534ff3fecd526caf5c3  risle_ll.v
    cf1a808c3d0eefa7fb2c8b521784a734521f3803c6708f1e13568b848be2dd9a  risle_ll_capture.sdc
    14f2ae8681d0d0acf5dc8aa8a0ff9c555d436070569a45eb23e2d5fc86a942ef  risle_ll_fast.lib
    4bd5b4dec6cd15dee8305a85246e9dd4e1198a7bbd6629c1ef79de2fff0d963e  risle_ll_fast.spef
    77902afd7818f0544ae2b0b9947cf094375374615a72e4c1f1c9e1529369cf2d  risle_ll_func.sdc
    30ac7868854c5a822dd1af4544df71411dcadfaa0b14e7f2c7cbebd6c9afc841  risle_ll_pg.v
    01066670c233c13cdad8c6e8749b4e6ec03d603872fa4575f8cae355d569ce96  risle_ll_scan_chains.txt
    cecf78820703968535803dd47c92f005be0e728ff4c84909495720b95109cc4b  risle_ll_shift.sdc
    68506db41ded2e55596ef37b777fb4fe1907a2b59fd4513cc7eecea5e29f578c  risle_ll_slow.lib
    4bd5b4dec6cd15dee8305a85246e9dd4e1198a7bbd6629c1ef79de2fff0d963e  risle_ll_slow.spef

CI
--

``.ci/run`` on a fresh clone of ``ba5967b`` with an empty ``HOME`` and an
empty build folder ran the README's test command (``make ci``) in 21 min
54 s, alongside the release run's sign-off. A first attempt, started by mistake
with the machine's environment stripped (no ``FLOW_HOME``), was stopped after
its first step and is not counted::

    PASS reference-model (13 s)
    PASS signoff-function (459 s)
    PASS place (52 s)
    PASS check-floorplan (8 s)
    PASS check-floorplan-fails (1 s)
    PASS early (732 s)
    PASS equivalence (49 s)
    7 passed, 0 failed

Not checked in the release run: DRC beyond the 84 of 418 windows that the
sign-off deck drew, and the four surviving mutants, which no bench run
catches (run record 15).
