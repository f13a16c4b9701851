Run 12: test multiplexers as kit cells, crossings in all three modes, and the closing sign-off run
==================================================================================================

Synthesis had merged the link reset's test-mode bypass and the OR with the
crossing reset into one ``OA222``, so case analysis of ``scan_mode`` did not
block ``rst_link_n`` there and the crossing entry for it could only be taken
on its reason. The crossing search also stopped in shift mode, because it
holds ``scan_en`` at 0 and the controllers' switch then turned away from
``clk_scan``. Both came from multiplexers that synthesis was free to build.
They are now instantiated kit cells with fixed names (RTL of ``eba9cbd``):

=====================================  =========================================================
``u_link_clock``, ``u_host_clock``     ``u_shift_select`` (AND2x2), ``u_shift_invert`` (INVx1),
                                       ``u_switch`` (AO22x2: clk_scan on A2, gated clock on B2)
``u_*_reset``, ``u_*_cross_reset``     ``u_mode_invert`` (INVx1), ``u_bypass`` (AO22x2)
=====================================  =========================================================

The floorplan stage counts the 14 cells and sets them ``dont_touch``. The
shift SDC holds each switch at its select pins (A1 at 1, B1 at 0), so
``scan_en`` stays free and its tree to the 12,538 SE pins is still timed
against ``clk_scan``. The ``other`` entry for ``rst_link_n`` is gone, and
the reset entries now judge it structurally.

What went wrong on the way
--------------------------

Three builds were needed. Each fault was found by a stage or a check, not
by sign-off.

#. With the bypass as bare kit cells, synthesis missed the host clock by
   215 ps on ``rst_host_n`` through the bypass (``FLOW-042``), because it
   carries case analysis through RTL logic but not through a kit cell, and
   ``set_disable_timing`` or ``set_false_path -through`` on the cell's pin
   changed nothing. The port is now masked by ``scan_mode`` in the RTL ahead
   of the bypass (a NOR2 in the netlist), and the clock was met again.
#. The clock-leaf ECO stage stopped on a leaf of two sinks with 126 ps of
   clock pin slew at TT. The tree stage's search for a leaf's root followed
   each driver's first input, which for a clock gate can be its enable, and
   with the new netlist some enables led back to the switch. Four SRAM clock
   pins had been hung on the gated clock of unrelated registers, a real
   functional fault. The search now follows only tree buffers and the
   clocks of gates, and SRAM clock pins join ungated leaves only
   (``8508bee``).
#. ``make scan-shift`` failed 14 of 16 chains on the final netlist. With the
   switch a kit cell, synthesis could see the clock below it and inferred
   148 clock gates from register enables, each with SE tied low, so their
   registers did not shift. Clock-gate inference is now off (``bb8ed8d``),
   as the plan has clock gates only as ``clock_gate`` instances. The first
   sign-off run on that layout was stopped.

Flow figures
------------

=============================  =======================  =======================
figure                         run 11                   run 12
=============================  =======================  =======================
synthesized cells              51,060                   50,183
synthesis estimate, clk_host   met by 1 ps              met by 3 ps
die                            220.0 x 183.3 um         219.672 x 183.060 um
die area                       40,332 um2               40,213 um2
placed cells                   58,333                   57,390
placed slack, ideal clocks     clk_host +41.1 ps,       clk_host +50.3 ps,
                               clk_link +156.3 ps       clk_link +88.0 ps
routed cells                   64,641                   61,858
router setup / hold, func      +44.8 / +8.5 ps          +33.5 / +6.0 ps
clock pin slew at TT (ECO)     60.1 -> 50.1 ps          52.4 ps, no leaf split
skew / insertion, clk_link     34.9 / 273.3 ps          50.9 / 250.6 ps
skew / insertion, clk_host     36.4 / 332.2 ps          38.1 / 298.6 ps
SLVT share                     5.9%                     4.4%
=============================  =======================  =======================

Cells include macros and exclude taps and fill. Skew and insertion are from
``make clock-skew`` at SS, functional and capture mode alike. The faster
``AO22x2`` switch took 34 ps off ``clk_host``'s insertion.

Hold cells by class
-------------------

``make hold-classes`` (``scripts/hold_classes.tcl``) finds the cells that
hold repair added (named ``hold<N>``, 3,366 of them still delay cells and
159 resized to buffers), follows each forward to the pins it delays, and
classes it by those pins and by where the paths through it start. The mode
is the one with the least hold slack at its pins in the final layout,
not necessarily the one the repair was fixing. Run 11's column comes from
the same script on run 11's layout.

===============  ==========  ==========  ============  ==========  =====================
class            run 11      run 12      run 12 area   tree/route  tightest mode, run 12
===============  ==========  ==========  ============  ==========  =====================
scan shift       1,700       320         19.2 um2      40 / 280    capture and shift
SRAM inputs      1,651       1,314       82.6 um2      985 / 329   capture and shift
crossings        192         208         12.3 um2      52 / 156    shift
functional       70          15          1.0 um2       10 / 5      shift
scan enable      5           2           0.1 um2       1 / 1       shift
port paths       2,070       1,666       120.6 um2     871 / 795   shift (1,022)
total            5,688       3,525       235.8 um2     1,959/1,566
===============  ==========  ==========  ============  ==========  =====================

No hold cell was added at placement or by the clock-leaf ECO. Capture and
shift tie because both run the registers on the controller's output with
``scan_mode`` at 1. The SI paths took most of the drop: with the switch a
single ``AO22x2``, ``clk_scan`` reaches both trees with less spread. Port
paths (input registers of the PHY and host interfaces, whose hold budgets
are tight at the fast corner, and 100 cells on ``phy_tx_*``) and SRAM
inputs (pins on the macros' left edges, 50 ps of hold at every corner) are
now the two large classes. Neither was fixed at its cause in this run.

Whole sign-off run
------------------

``signoff run signoff/risle_ll.toml -j 8 --record`` on this layout (the
configuration and pending list of commit ``cc9b36f``) took 68 minutes, of which
the exceptions audit in shift mode took 40, and ended::

    SIGNOFF OPEN risle_ll (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Crossings now run in all three modes and pass 14 of 14, so their ``tool:``
row is removed. The one open check is the mutant harness's fault, unchanged
(see ``signoff/pending``)::

    OPEN  mutants      0 of 1 items passed, 1085 s
            error run: with no mutant on, run test=workload of risle_ll_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 11617.500 ns (link cycle 11617, host cycle 12203): workload: not quiet after 4000 link cycles: 89 host beats and 0 far-end beats outstanding, ...

==========================  ==========================  ==============================
check                       run 11                      run 12
==========================  ==========================  ==============================
crossings                   open (shift mode)           14 of 14
slack                       +47.5 / +7.9 ps             +35.0 / +2.3 ps (66 of 66)
worst hold                  not recorded                shift FF, ``scan_in[3]`` to a
                                                        ``u_rx_buffer.data_q`` SI pin
clocks                      21 of 21, 50.4 ps at TT     21 of 21, 52.7 ps at TT
ir                          VDD 2.06%, VSS 1.63%        VDD 1.84% (11.6 mV), VSS 1.48%
power                       74.0 mW                     71.0 mW (macros 37.5, leakage
                                                        3.5, clock 8.2)
rtl                         346 points on random runs   343 of 40,940 on random runs
equiv, gatesim              6 of 6, 20 of 20            6 of 6, 20 of 20
drc, lvs                    3 of 3, 7 of 7              3 of 3, 7 of 7
coverage                    99.1% / 98.4%               99.1% / 98.3%
goals                       no outline goal yet         4 of 4, die 40,213 um2
==========================  ==========================  ==============================

Setup and power are estimates where paths and power touch the SRAMs, whose
views are typical only. The worst hold is a tester port path in shift mode
at the fast corner, against a minimum input delay of 0. In functional
mode hold is +5.6 ps at FF. The excerpt is in ``runs/signoff_excerpt.txt``
and the recorded figures in ``runs/signoff.csv``.

The project's own checks on the final netlist (``make checks``) pass:
equivalence, scan-shift (16 chains, 12,538 scan flops), capture-pulses
(two full pulses in the selected domain only), reset-xcheck, clock-skew and
slvt-share.

Not checked here: the hand-off GDS with the SRAM abstracts was built by
``make views`` but is not what sign-off reads, and the scan chain
description was checked only for structure (16 chains, every flop once).

Found after the run
-------------------

CI on a fresh clone of ``97ba9d2`` failed the floorplan check on this
layout::

    FAIL keep-out 36.6 um square is empty: {phy_tx_data[245]}

The pin placer may put a pin's slot right at the end of its region, and the
region of the PHY pins ended exactly at the keep-out's south edge, so the
M6 shape of ``phy_tx_data[245]`` (146.432 to 146.464 um) reached 16 nm into
the square (146.448 um). Sign-off's placement check does not look at the
keep-out. The PHY pins now stop 1 um short of the square, and the north
edge's exclusion grows by the same margin (run record 13). Run 12 is
therefore not the layout that is handed off.
