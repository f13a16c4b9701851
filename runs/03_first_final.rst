Run 03: first final block
=========================

With the scenes defined ahead of the constraints, the flow ran from the
floorplan to the hand-off views in one ``make`` call: 7 min 23 s on 8
threads, of which the tree took about 3.5 min and routing 3 min.

Results
-------

Setup closed at +30.7 ps (func, SS) and hold at +3.9 ps (FF) on the router's
own extraction. Detailed routing ended with no violations after six
iterations, and ASAP7's LEF has no antenna rules, so the antenna check found
nothing. Global routing left 379 gcell edges over the capacity that the 0.25
layer adjustment leaves, all with free tracks.

The trees, by the flow's own measure from the final parasitics (register and
SRAM clock pins behind each controller, controllers' own flops left out):

========  ========  ==========  ==========  =======
clock     corner    mean        latest      skew
========  ========  ==========  ==========  =======
clk_link  SS        207.8 ps    285.7 ps    83.4 ps
clk_host  SS        280.7 ps    317.1 ps    43.4 ps
========  ========  ==========  ==========  =======

The link skew was over 80 ps because of its SRAMs::

    u_link_sequencer.body_data[138]$_DFF_P_/CLK   242.7 ps
    u_tx_fifo.u_ram4.u_macro/rclk                 282.9 ps
    u_link_sequencer.u_retx_ram2.u_macro/clk      284.1 ps
    u_tx_fifo.u_ram5.u_macro/rclk                 285.7 ps

The copied leaf buffers of run 02 were shared by all the far pins that had
chosen the same leaf, and one of them drove the write clock of
``u_rx_fifo.u_ram5`` and the read clocks of ``u_tx_fifo.u_ram0`` and
``u_ram1``, about 100 um apart.

Hold repair added 3,058 cells at the tree and 2,945 more on the global
routes, over 1,000 of them on SRAM inputs. The block came to 76,335 cells.

Fix
---

Each far SRAM pin gets its own copy of the leaf buffer, placed at the pin,
and the reach came down from 25 to 15 um.

Figures
-------

=====================  =====================================================
stage reached          final database, GDS and hand-off views
setup, func SS         +30.7 ps
hold, func FF          +3.9 ps
overflow               0 (379 gcell edges over the adjusted capacity)
router DRC             0
cells                  76,335 (taps, fill and macros not counted)
area                   11,189 um2 of cells, SLVT 2.6% of cells
=====================  =====================================================

Sign-off was not run on this layout.
