Run 13: PHY pins clear of the keep-out, clock-leaf copies sized, and the closing sign-off run
=============================================================================================

Run 12's layout had the M6 pin of ``phy_tx_data[245]`` 16 nm inside the
PLL keep-out, which CI's floorplan check found (run record 12). The PHY pins
now stop 1 um short of the square, and the north edge's exclusion grows by
the same margin (``flow/pins.tcl``). The RTL, synthesis and floorplan
outline are those of run 12.

The new placement brought two more faults to light, each in our own
scripts and each found before sign-off.

#. The floorplan check found 15 chains and 7,219 of 12,538 flops on them.
   Timing repair at placement had put inverter pairs between a flop's QN and
   the next SI on nine chains, and the check followed buffers only. It now
   follows inverter pairs too, and finds 16 chains of all 12,538 flops
   (``make scan-shift`` had passed on the final netlist throughout). The bad
   case is still rejected.
#. The clock-leaf ECO stopped with 64.5 ps of clock pin slew at TT. One
   leaf held 15 registers and two SRAM clock pins, read 69.6 ps, and still
   64.5 ps after its farther half moved to a copy. On a leaf with SRAM clock
   pins every register now moves to the copy (49.3 ps). A copy of the
   leaf's own size then clocked its registers about 40 ps early, and an
   input path into ``u_st_unit.rx_out_data_q[19]`` missed setup by 4.6 ps
   at the router. Each copy now takes the clock buffer size whose sinks'
   mean arrival, with estimated wires, stays nearest to that before the
   split::

       Split clknet_leaf_351__014257_: 15 of 17 sinks to clkbuf_eco_0 (BUFx8_ASAP7_75t_SL)
       Split clknet_leaf_330__014257_: 26 of 28 sinks to clkbuf_eco_1 (BUFx10_ASAP7_75t_SL)
       Copy clkbuf_eco_0: BUFx2_ASAP7_75t_SL, mean arrival 12.3 ps from before the split
       Copy clkbuf_eco_1: BUFx4_ASAP7_75t_SL, mean arrival 4.4 ps from before the split
       Clock leaves split: 2; worst clock pin slew at the typical corner 49.3 ps (target 55.0)

Flow figures
------------

=============================  =======================  =======================
figure                         run 12                   run 13
=============================  =======================  =======================
placed cells                   57,390                   57,367
placed slack, ideal clocks     clk_host +50.3 ps,       clk_host +72.9 ps,
                               clk_link +88.0 ps        clk_link +137.5 ps
routed cells                   61,858                   62,613
router setup / hold, func      +33.5 / +6.0 ps          +16.0 / +4.4 ps (after ECO)
clock pin slew at TT           52.4 ps, no split        69.6 -> 49.3 ps, 2 leaves
skew / insertion, clk_link     50.9 / 250.6 ps          68.6 / 260.3 ps
skew / insertion, clk_host     38.1 / 298.6 ps          37.8 / 296.4 ps
SLVT share                     4.4%                     6.0%
=============================  =======================  =======================

Cells include macros and exclude taps and fill; skew and insertion are from
``make clock-skew`` at SS, functional and capture mode alike. ``clk_link``'s
skew grew with the new placement and stays under the 80 ps limit.

Hold cells by class
-------------------

``make hold-classes`` on the final layout (the method is in run record 12;
the mode is the one with the least hold slack at the cells' pins in the
final layout, not necessarily the one the repair was fixing):

===============  ==========  ==========  ==========  ============  ==========  =======================
class            run 11      run 12      run 13      run 13 area   tree/route  tightest mode, run 13
===============  ==========  ==========  ==========  ============  ==========  =======================
scan shift       1,700       320         346         20.9 um2      72 / 274    capture and shift (302)
SRAM inputs      1,651       1,314       1,678       111.8 um2     1,068 / 610 capture and shift
crossings        192         208         210         12.3 um2      46 / 164    shift
functional       70          15          53          3.3 um2       3 / 50      shift
scan enable      5           2           3           0.2 um2       1 / 2       shift
port paths       2,070       1,666       1,890       134.5 um2     818 / 1,072 shift
total            5,688       3,525       4,180       282.9 um2     2,008/2,172
===============  ==========  ==========  ==========  ============  ==========  =======================

Of the 4,180 cells, 4,041 are still delay cells and 139 were resized to
buffers. None was added at placement or by the clock-leaf ECO. Port paths
(the input registers of the PHY and host interfaces, whose hold budgets at
the fast corner are tight, see the integration notes) and SRAM inputs (pins
on the macros' left edges) are the two large classes, 85% of the cells
between them. Neither was fixed at its cause here: the first would take a
larger minimum input delay from the chip, the second a delay on the macro
pins' side of the path or a hold-aware macro placement.

Whole sign-off run
------------------

``signoff run signoff/risle_ll.toml -j 8 --record`` on this layout (flow of
``5df6b0e``, configuration and views of ``f802042``) took 57 minutes and
ended::

    SIGNOFF OPEN risle_ll (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The one open check is the mutant harness's fault, with the same message as
in run 12 (``signoff/pending``). Every other check passed, crossings 14 of
14 in all three modes among them.

==========================  ==============================  ==============================
check                       run 12                          run 13
==========================  ==============================  ==============================
slack                       +35.0 / +2.3 ps                 +17.5 / +4.5 ps (66 of 66)
worst setup                 ``host_rx_ready`` into the      ``host_rx_ready`` into
                            transfer unit's skid register   ``u_st_unit.rx_out_data_q[19]``
worst hold                  shift FF, ``scan_in[3]`` to an  func and shift FF, an SI pin
                            SI pin                          in the transfer unit
clocks                      21 of 21, 52.7 ps at TT         21 of 21, 49.5 ps at TT
ir                          VDD 1.84%, VSS 1.48%            VDD 1.87% (11.8 mV), VSS 1.60%
                                                            (10.1 mV)
power                       71.0 mW                         71.5 mW (macros 37.6, clock 8.0,
                                                            leakage 3.6)
rtl                         343 of 40,940 on random runs    349 of 40,940 on random runs
wire length                 704,743 um                      723,184 um
==========================  ==============================  ==============================

The worst setup path ends on a register that the ECO moved to the
``BUFx2`` copy, which still clocks it about 12 ps earlier than before the
split. Setup and power are estimates where they touch the SRAMs (typical
views only). The project's own checks on the final netlist pass
(equivalence, scan-shift with 16 chains and 12,538 flops, capture-pulses,
reset-xcheck, clock-skew, slvt-share 6.0%), and so does the floorplan check
on the placed design. The excerpt is in ``runs/signoff_excerpt.txt`` and the
recorded figures in ``runs/signoff.csv``.
