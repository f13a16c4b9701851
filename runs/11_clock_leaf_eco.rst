Run 11: clock-leaf ECO on the routed block, and the third whole sign-off run
============================================================================

Run 10's whole sign-off failed only the clock check, on one pin of 12,560::

    fail slew/func/TT: 60.399 ps (at most 60), u_st_unit.rx_out_data_q[65]$_DFFE_PP_/CLK; 1 of 12560 pins over

The flow times the slow and the fast corner, where that leaf met its limits,
so the fix went into a scripted ECO stage on the routed database
(``flow/eco_clock.tcl``, ``make eco-clock``, between routing and
finishing; flow of commit ``ed32255``). It reads the typical libraries,
extracts the routed block, and splits every leaf that has a clock pin over
``clock_pin_slew_target`` (55 ps, sign-off's 60 less a margin): the farther
half of the leaf's sinks moves to a copy of its buffer placed at their
centre on the same parent net. Only the new buffer is legalized, every
other cell is locked, and only the nets whose pins changed are routed
again. The stage fails if a pin is still over the target.

On run 10's routed block (from ``5_route.odb``)::

    Before: worst clock pin slews at the typical corner
        60.1 ps  u_st_unit.rx_out_data_q[65]$_DFFE_PP_/CLK  (clknet_leaf_138__014271_, 32 pins)
        58.8 ps  u_st_unit.rx_out_data_q[19]$_DFFE_PP_/CLK  (clknet_leaf_138__014271_, 32 pins)
    Leaves over 55.0 ps: 1
    Split clknet_leaf_138__014271_: 16 of 31 sinks to clkbuf_eco_0 (BUFx16f_ASAP7_75t_SL)
    ECO: 3 nets routed again
    After: worst clock pin slews at the typical corner
        50.1 ps  u_st_unit.rx_out_data_q[65]$_DFFE_PP_/CLK  (clknet_eco_0, 17 pins)
        49.4 ps  u_st_unit.sum_buffer_q[53]$_DFF_P_/CLK  (clknet_leaf_92__014271_, 22 pins)

The stage's own measure read 60.1 ps where sign-off read 60.4 ps. Detailed
routing ended with no violation. After finishing:

======================  ==========================================
setup, func SS          +44.8 ps (router)
hold, func FF           +8.5 ps (router)
router DRC              0
cells                   64,641 (one clock buffer added)
clock skew / insertion  ``clk_link`` 34.9 / 273.3 ps, ``clk_host`` 36.4 / 332.2 ps (``make clock-skew``)
======================  ==========================================

The project's own checks on the final netlist pass as in run 10: clock-skew,
slvt-share (5.9%), scan chains and scan-shift (16 chains, 12,538 scan
flops), capture-pulses and reset-xcheck.

Whole sign-off run
------------------

``signoff run signoff/risle_ll.toml -j 8 --record`` on this layout, with
the configuration of ``a8253fc``, took 58 minutes and ended::

    SIGNOFF OPEN risle_ll (not signed off): 27 passed; open: mutants, crossings; not applicable: frozen, antenna, levels, faults, record

Every check passed except the two open under ``tool:`` rows of
``signoff/pending`` (mutants: the harness's rewrite of the RTL; crossings:
the shift mode). The excerpt is in ``runs/signoff_excerpt.txt`` and the
recorded figures in ``runs/signoff.csv`` (written by the ``--record`` run).
Figures from the report:

==========================  ==============================================================
clocks                      21 of 21; worst clock pin slew 50.4 ps at TT
slack                       66 of 66; setup +47.5 ps, hold +7.9 ps (worst over modes and corners)
electrical                  19 of 19
ir                          VDD 2.06% (13.0 mV), VSS 1.63% (10.3 mV), limit 2.5%
power                       74.0 mW on the workload run (macros 37.6 mW, leakage 3.7 mW)
rtl, equiv                  7 of 7 (346 of 40,940 points rest on random runs), 6 of 6
gatesim                     20 of 20
drc, lvs                    3 of 3 (84 of 418 windows), 7 of 7
coverage                    99.1% of lines, 98.4% of branches
size                        51,036 cells synthesized, 64,617 placed (sign-off's counts)
==========================  ==============================================================

Rebuild
-------

``make gds`` in a fresh clone of commit ``86241be``, with an empty build
folder, ran synthesis through the ECO stage and GDS in 8 min 35 s on 8
threads, and wrote a final DEF and netlist identical byte for byte to those
that run 11 signed.
