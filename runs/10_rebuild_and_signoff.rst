Run 10: the 8-entry block from a clean build, and the second whole sign-off run
=============================================================================

The build folder was empty at the start, so the flow ran from synthesis on
the committed RTL (8 match entries) and the flow of runs 08 and 09, with
three changes that this run's results called for. All figures are from
``build/flow`` as built by ``make gds views layout-picture`` at commit
``e9781b7`` (flow) and judged with the configuration of ``a8253fc``.

Placement: timing repair
------------------------

The placement stage ran design repair only, and ``clk_host`` missed by
62.8 ps with ideal clocks (run 00) on the paths from ``host_rx_ready``
(475 ps input budget) to the load enables of the 280-bit host receive
register and its skid copy. ``repair_timing -setup`` after ``repair_design``
buffered those enables and sized the cells on the way:

===================  ============  ============
placed, SS, ideal    before        after
===================  ============  ============
``clk_host``         -62.8 ps      +41.1 ps
``clk_link``         +131 ps       +156.3 ps
cells                58,327        58,333
===================  ============  ============

The repair also swapped the threshold voltage of 6,376 cells. Registers
stay as synthesis mapped them: 12,523 of 12,552 in RVT.

Clock tree: buffer flavour
--------------------------

The tree builder built both trees from RVT buffers (run 08's leaves had
been LVT; what made it choose differently was not established), and the project's own check (``make clock-skew``, SS, late
arrival, from the port through the controller) failed insertion delay::

    func     clk_link    2475      314.4      366.7     52.3      366.7
    func     clk_host   10107      404.6      453.1     48.5      453.1

On ``clk_host`` the controller's gate and switch take 96 ps and six
buffer levels the rest. The clock tree stage now swaps every tree buffer,
after the builder, to the flavour that ``clock_buffer_vt`` names:

==========  ==============  ===============  =============  =============
tree        ``clk_link``    ``clk_host``     setup, SS      hold, FF
==========  ==============  ===============  =============  =============
RVT         52.3 / 366.7    48.5 / 453.1     +29.4 ps       +6.6 ps
LVT         40.0 / 305.5    41.7 / 376.6     +43.2 ps       +6.6 ps
SLVT        34.9 / 273.3    36.4 / 332.2     +44.8 ps       +8.4 ps
==========  ==============  ===============  =============  =============

(skew / insertion in ps, identical in ``func`` and ``capture``). SLVT is
the flow now: 349 tree buffers, and 5.9% of all cells SLVT (limit 25%).

Routed block
------------

======================  ==========================================
stage reached           final database, GDS, views and picture
setup, func SS          +44.8 ps (router)
hold, func FF           +8.4 ps (router)
overflow                0
router DRC              0 (antenna violations 0)
cells                   64,640 (taps and fill excluded, macros included)
area                    22,401 um2 of instances, 58% of the core
die                     220.0 x 183.3 um, 51.9% at the floorplan
======================  ==========================================

Project's own checks on the final netlist (``CHECK_LAYOUT=build/flow/6_final.def``)::

    PASS scan chains: 16 chains hold all 12538 scan flops, each in one domain
    PASS scan-shift: all 16 chains pass the pattern intact
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    PASS slvt-share: 5.9% SLVT (3824 of 64616 cells), at most 25%
    PASS clock-skew: build/flow/6_final.def

Sign-off subsets before the whole run
-------------------------------------

- ``gatesim``: with the bench's capture run now checking ``scan_out`` while
  ``scan_en`` is low (commit ``061b658``), 20 of 21 items pass on the final
  netlist of the RVT-tree layout; the 21st asked for the pending row to go.
- ``ir`` (RVT-tree layout, same grid): 2 of 3, the third asking for the
  pending row to go.
- ``electrical`` (same layout): 19 of 19.
- ``equiv`` with the scan multiplexers held (``*/SE = 0``): 6 of 6.
- ``crossings``: 2 of 3 on the real configuration; the shift mode stops
  the check (pending ``tool:`` row). On a scratch copy of the configuration
  without the shift mode, on this layout: 13 of 13, with
  ``other/rst_link_n`` listed with its reason and not verified.
- ``mutants``: the run without mutants still fails as the harness writes
  the RTL (pending ``tool:`` row), as in run 07.

Whole sign-off run
------------------

``signoff run signoff/risle_ll.toml -j 8 --record`` on this layout, with
the configuration of ``a8253fc``, took 56 minutes and ended::

    SIGNOFF FAIL risle_ll (not signed off): 26 passed; failed: clocks; open: mutants, crossings; not applicable: frozen, antenna, levels, faults, record

Passed: lock, rebuilt, size, placement, structure, design, equiv (6 of 6),
lvs, bench, coverage, grid, rtl (7 of 7; 346 of 40,940 compare points rest
on random runs), power (74.0 mW), parasitics, electrical (19 of 19), slack
(66 of 66; setup +47.4 ps, hold +7.9 ps), corners, ir (2.06%, 13.0 mV),
routing, gatesim (20 of 20), macros, drc, exceptions, constrained, sdc,
goals. Open, under their ``tool:`` rows: mutants and crossings (shift mode).

The one failure::

    FAIL  clocks       18 of 21 items passed, 3346 s
            fail slew/func/TT: 60.399 ps (at most 60), u_st_unit.rx_out_data_q[65]$_DFFE_PP_/CLK; 1 of 12560 pins over

The pin is the farthest of 31 registers on one leaf (``clknet_leaf_138``,
an SLVT ``BUFx16f``), where the others stay at or under 58.8 ps. The flow
times the slow and fast corners only, so the clock tree stage's own leaf
rules (18 um, 32 registers) did not catch it. It went to an ECO on the
routed database (run 11) rather than to a new tree.
