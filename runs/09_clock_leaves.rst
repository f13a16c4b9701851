Run 09: clock leaves split
==========================

Run 06 failed sign-off's clock slew limit at the typical corner::

    fail slew/func/TT: 64.433 ps (at most 60), u_st_unit.rx_out_full_q$_DFFE_PP_/CLK; 100 of 14077 pins over

The tree builder had sized its leaves for about 33 ps by its own estimate
(``largest slew at a register 33.0 ps``), while timing with the final
parasitics at TT gave 64 to 75 ps on leaves like these (run 08's layout)::

    clknet_leaf_102: BUFx12f_ASAP7_75t_L, 48 SDFH clock pins, 67 to 72 fF of pins and 10 fF of wire,
                     69 ps at the buffer, 75.5 ps at the last register
    clknet_leaf_104: BUFx10_ASAP7_75t_L, 44 registers over a strip 16 x 44 um

Four ways were tried on run 08's placement, each judged by the worst clock
pin slew at TT from the router's parasitics (this measure gave 64.4 ps on run
06's layout, as sign-off did):

==================================================  ==========  =========  ==========
change                                              worst TT    pins over  setup, SS
==================================================  ==========  =========  ==========
none (run 08)                                       75.5 ps     57         +50.9 ps
leaves of at most 32 registers, 30 um wide          143.6 ps    33         +52.8 ps
the same, one SRAM buffer copy per parent net       262.5 ps    76         +42.8 ps
far registers (over 18 um) moved to a leaf copy     73.7 ps     46         +37.8 ps
far registers, and the far half of leaves over 32   63.4 ps     18         +56.0 ps
the split, with leaves of at most 24 registers       80.2 ps     252        +57.4 ps
the split, with a clock-path transition of 25 ps     83.0 ps     16         +11.8 ps
==================================================  ==========  =========  ==========

Smaller clusters made the tree builder choose weaker buffers (``BUFx2`` to
``BUFx5``) and did not keep the clusters narrow, and the transition limit
gave 900 leaves, 396 ps of insertion on ``clk_host`` and a broken shift mode
in the flow's timing. The fifth row is now the flow: after the tree, the
registers farther than 18 um from their leaf buffer, or the farther half of
a leaf with more than 32 of them, move to a copy of the buffer placed among
them on the same parent net (233 leaves split). SRAM buffer copies still go
to one parent net each.

The remaining 18 pins are on one split leaf in ``u_st_unit`` whose parent now
drives 18 buffers: 55 ps at the copy's input, 58.5 ps at its output and
63.4 ps at the registers. The next step is to split such parents too, or to
size the copies up.

Results
-------

This is the layout in ``build/flow`` that the sign-off subsets below ran on.

======================  ==========================================
stage reached           final database, GDS, views and picture
setup, func SS          +56.0 ps (router); sign-off: met
hold, func FF           +8.1 ps (router); sign-off: met
overflow                0 (1,848 gcell edges over the adjusted capacity)
router DRC              0
cells                   64,435, SLVT 3.8%
area                    9,471 um2 of cells
runtime                 7 min 58 s from the placed design
======================  ==========================================

Trees by the project's own check (``make clock-skew``, SS, late arrival):
``clk_link`` 50.7 ps of skew and 276.4 ps of insertion, ``clk_host`` 44.4 ps
and 336.5 ps, in both functional and capture mode. By the flow's report
(mean of early and late), port registers lie within 9.8 ps of their domain's
mean.

Sign-off subsets on this layout::

    --only placement,macros,grid,routing,power,ir
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       23 of 23 items passed
    PASS  power        4 of 4 items passed          71.1 mW on the run test=workload, mode func, corner SS
    FAIL  ir           2 of 3 items passed
        drop/VDD  pass  1.8884 % (at most 2.5), 11.9 mV at input199 (217.539, 149.31)
        drop/VSS  pass  1.4759 % (at most 2.5), 9.3 mV at clkbuf_macro_12 (118.692, 143.64)
        fail pending/*: nothing fails under the pending row risle_ll:ir: remove the row

    --only slack,electrical,clocks
    PASS  electrical   19 of 19 items passed
    PASS  slack        66 of 66 items passed
