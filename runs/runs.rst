Runs
====

One row per run that decided something. Timing is the worst slack at the
slow corner (setup) and fast corner (hold) in functional mode, from the
router's own extraction unless sign-off is named. Cells exclude taps, fill
and macros unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - stage reached
     - setup WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
   * - 00
     - cell counts, MATCH_ENTRIES 16 and 8
     - placement
     - -62.8 ps (8 entries)
     - -3,559 ps
     - -
     - -
     - -
     - 58,327 placed (8 entries)
   * - 01
     - first clock tree
     - clock tree
     - +3.2 ps
     - -
     - +5.5 ps
     - -
     - -
     - 73,542
   * - 02
     - controllers at their ports
     - global route
     - +0.1 ps
     - -
     - +3.2 ps
     - 0
     - 0
     - -
   * - 03
     - first final block
     - final, GDS, views
     - +30.7 ps
     - 0
     - +3.9 ps
     - 0
     - 0
     - 76,335
   * - 04
     - far SRAM pins buffered
     - final
     - +51.9 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 74,931
   * - 05
     - port buffers, revised RTL
     - final
     - +37.1 ps
     - 0
     - +6.3 ps
     - 0
     - 0
     - 71,754
   * - 06
     - whole sign-off on run 05
     - sign-off
     - met (66 of 66)
     - 0
     - met
     - 0
     - 0
     - 71,754
   * - 07
     - equivalence with scan held, on run 05
     - sign-off (equiv)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 08
     - denser M8 and M9 mesh, 8-entry RTL
     - final, GDS
     - +50.9 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 63,696
   * - 09
     - clock leaves split
     - sign-off subsets
     - +56.0 ps, met at sign-off
     - 0
     - +8.1 ps, met at sign-off
     - 0
     - 0
     - 64,435
   * - 10
     - clean rebuild: repair at placement, SLVT tree buffers; whole sign-off (fails clock slew at TT on one pin)
     - final, GDS, views; sign-off
     - +41.1 ps placed (clk_host), +44.8 ps routed
     - 0
     - +8.4 ps
     - 0
     - 0
     - 64,640 (macros included)
   * - 11
     - clock-leaf ECO at the typical corner; whole sign-off: OPEN, tool rows only
     - final, GDS, views; sign-off
     - +44.8 ps routed; sign-off +47.5 ps
     - 0
     - +8.5 ps; sign-off +7.9 ps
     - 0
     - 0
     - 64,641 (macros included)
   * - 12
     - test multiplexers as kit cells, SRAM clocks on ungated leaves, no inferred clock gates; whole sign-off: OPEN, mutants only
     - final, GDS, views; sign-off
     - +50.3 ps placed (clk_host), +33.5 ps routed; sign-off +35.0 ps
     - 0
     - +6.0 ps; sign-off +2.3 ps (shift, FF)
     - 0
     - 0
     - 61,858 (macros included)
   * - 13
     - PHY pins clear of the keep-out, clock-leaf copies sized; whole sign-off: OPEN, mutants only
     - final, GDS, views; sign-off
     - +72.9 ps placed (clk_host), +16.0 ps routed; sign-off +17.5 ps
     - 0
     - +4.4 ps; sign-off +4.5 ps
     - 0
     - 0
     - 62,613 (macros included)
   * - 14
     - release 1.0: ``make signoff`` on a fresh clone of ``fd27fc3``, OPEN on mutants only, figures equal to run 13
     - final, GDS, views; sign-off; own checks
     - sign-off +17.5 ps
     - 0
     - sign-off +4.5 ps
     - 0
     - 0
     - 62,613 (macros included)
   * - 15
     - credit-target write as a decode, rebuilt from an empty build folder; whole sign-off: PASS
     - final, GDS, views; sign-off; own checks
     - +25.3 ps placed (clk_host), +41.4 ps routed; sign-off +43.9 ps
     - 0
     - +6.7 ps; sign-off +6.6 ps
     - 0
     - 0
     - 61,868 (macros included)
   * - 16
     - release 1.1: ``make signoff`` on a fresh clone of ``ba5967b``, PASS, figures equal to run 15
     - final, GDS, views; sign-off; own checks
     - sign-off +43.9 ps
     - 0
     - sign-off +6.6 ps
     - 0
     - 0
     - 61,868 (macros included)
   * - 17
     - trials on run 15's placement: 30-sink ``BUFx6f`` leaves, SRAM clock pins on the tree, checkerboard bumps (IR 1.73% / 1.65%), shift false path into scan D pins
     - clock tree and detailed route (4 threads)
     - +55.7 ps routed (leaves and SRAMs on the tree)
     - 0
     - +6.1 ps, 1,819 hold cells
     - 0
     - 0
     - -
   * - 18
     - the changes of run 17, rebuilt from an empty build folder; whole sign-off: PASS
     - final, GDS, views; sign-off; own checks
     - +43.9 ps routed; sign-off +47.3 ps
     - 0
     - +6.5 ps routed, 1,991 hold cells; sign-off +6.0 ps
     - 0
     - 0
     - 59,915 (macros included)
   * - 19
     - rehearsal of the release run: ``make signoff`` on a fresh clone of ``8ae70a2``, PASS with ``record`` 18 of 18, views equal to run 18
     - final, GDS, views; sign-off; own checks
     - sign-off +47.3 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 59,915 (macros included)
   * - 20
     - release 1.2: ``make signoff`` on a fresh clone of ``80a1a17``, PASS with ``record`` 18 of 18, report and views equal to run 18
     - final, GDS, views; sign-off; own checks
     - sign-off +47.3 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 59,915 (macros included)
   * - 21
     - functional ECO on release 1.2's final DEF, trials a to g: the patch (944 cells, 192 registers, 380 swept), global routes for new nets, start cells locked, constraints read again, supply rules, leaf reach, hold aim
     - final (incremental route), GDS, views
     - +44.9 ps (trial g)
     - 0
     - +6.5 ps (trial g)
     - 0
     - 0
     - 60,699 (macros included)
   * - 22
     - whole sign-off of trial e: FAIL on ``equiv`` alone (178 XOR registers undecided), with three probes; clock pin slew 48.5 ps
     - sign-off
     - sign-off +47.0 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 60,696 (macros included)
   * - 23
     - whole sign-off of trial g, the release 1.3 layout: OPEN, 29 passed, ``frozen`` 7 of 7, ``equiv`` pending as a tool fault, ``make eco-equivalence`` and every own check passed
     - sign-off; own checks
     - sign-off +46.6 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 60,699 (macros included)
   * - 24
     - rehearsal of the release 1.3 run: ``make signoff`` on a fresh clone of ``7d8a024``, OPEN with ``record`` 18 of 18 and ``equiv`` pending, every own check passed, layout and views equal to run 23
     - start, synthesis, ECO, GDS, views; sign-off; own checks
     - sign-off +46.6 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 60,699 (macros included)
   * - 25
     - release 1.3: ``make signoff`` on a fresh clone of ``2d99dab``, OPEN with 30 passed, ``frozen`` 7 of 7, ``record`` 18 of 18 and ``equiv`` pending as a tool fault (179 undecided), every own check and ``make eco-equivalence`` passed, layout and views equal to run 24
     - start, synthesis, ECO, GDS, views; sign-off; own checks
     - sign-off +46.6 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 60,699 (macros included)
   * - 26
     - whole sign-off of the full build of the release 1.3 RTL (not the release layout): FAIL only on ``rebuilt`` and ``record``, which compare it with the committed release files; ``equiv`` 6 of 6
     - sign-off
     - sign-off +52.1 ps
     - 0
     - sign-off +6.9 ps
     - 0
     - 0
     - 60,775 placed (sign-off)
   * - 27
     - kept unit borders: release 1.2's and the current RTL synthesized with the same border file, 19 unchanged units identical (``make unit-trial``); kept-border cost against run 26's flat synthesis
     - synthesis, placement, routing
     - -1.9 ps placed (ideal clocks)
     - -4.0 ps
     - -
     - -
     - -
     - 52,431 synthesized (flat 50,670)
   * - 28
     - ECO trial: release 1.3's change replayed on release 1.2's RTL built by the current flow; sign-off's ``equiv`` 6 of 6 with no undecided register (release 1.3: 179), ``frozen`` 7 of 7
     - ECO; ``equiv`` and ``frozen`` only
     - +31.1 ps
     - 0
     - +6.6 ps
     - -
     - 0
     - 1,714 added, 474 swept
   * - 29
     - release 1.4 spin (kept borders, release 1.2's outline and pins, 624 spare cells, skew bound 40 ps): whole ``signoff run --record``, SIGNOFF PASS with 30 passed, ``frozen`` 4 of 4
     - sign-off
     - sign-off +50.9 ps
     - 0
     - sign-off +5.5 ps
     - 0
     - 0
     - 63,183 placed (sign-off)
   * - 30
     - release 1.4 rehearsal: ``make signoff`` on a fresh clone of ``5b106af`` with an empty build folder, 35 min 38 s, SIGNOFF PASS with 31 passed (``record`` 18 of 18 against run 29), hand-off files equal to run 29's, own checks passed
     - synthesis to views; sign-off; own checks
     - sign-off +50.9 ps
     - 0
     - sign-off +5.5 ps
     - 0
     - 0
     - 63,183 placed (sign-off)
   * - 31
     - release 1.5 spin (cut messages and the link-up micropacket mended, committed border file, 611 spare cells): whole ``signoff run --record``, SIGNOFF FAIL on ``rebuilt`` alone (views not yet committed), then ``--only rebuilt`` 4 of 4
     - sign-off
     - sign-off +54.0 ps
     - 0
     - sign-off +5.6 ps
     - 0
     - 0
     - 63,856 placed (sign-off)
   * - 32
     - release 1.5 release run: ``make signoff`` on a fresh clone of ``f437412`` with an empty build folder, 36 min 44 s, SIGNOFF PASS with 31 passed (``record`` 18 of 18 against run 31), hand-off files equal to run 31's, own checks passed
     - synthesis to views; sign-off; own checks
     - sign-off +54.0 ps
     - 0
     - sign-off +5.6 ps
     - 0
     - 0
     - 63,856 placed (sign-off)
   * - 33
     - st_error count taken at the host, first form (``265f51a``): ``signoff run --only parasitics,slack`` on its build, the port path from ``host_rx_ready`` 63 ps worse than release 1.5's
     - sign-off's slack only
     - sign-off +22.0 ps
     - 0
     - sign-off +4.2 ps
     - 0
     - 0
     - -
   * - 34
     - release 1.6 spin (``9284ed6``, the take read from the output register's load enable): whole ``signoff run --record``, SIGNOFF PASS with 30 passed, views committed first
     - sign-off
     - sign-off +42.2 ps
     - 0
     - sign-off +5.8 ps
     - 0
     - 0
     - 63,922 placed (sign-off)
   * - 35
     - release 1.6 release run: ``make signoff`` on a fresh clone of ``56768a1`` with an empty build folder, 36 min 28 s, SIGNOFF PASS with 31 passed (``record`` 18 of 18 against run 34), hand-off files equal to run 34's, own checks passed
     - synthesis to views; sign-off; own checks
     - sign-off +42.2 ps
     - 0
     - sign-off +5.8 ps
     - 0
     - 0
     - 63,922 placed (sign-off)

Run 00's placement figures are for clk_host with ideal clocks and no timing
repair; runs 01 to 05 are after the tree and repair. Run 06 is sign-off's
own timing with extracted parasitics at every corner and mode. Area of
cells: 11,189 um2 (run 03), 11,068 um2 (run 04), 10,574 um2 (run 05),
9,368 um2 (run 08), 9,471 um2 (run 09); run 10 has 22,401 um2 of instances,
macros included. Overflow is 0 in every routed run:
global routing reports between 379 and 1,859 gcell edges over the capacity
that its layer adjustment leaves, all with free tracks.
