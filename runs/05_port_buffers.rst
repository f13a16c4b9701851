Run 05: port buffers, slew margin and the new RTL
=================================================

The fixes of run 04 were tried first on the same placement (61,419 cells
synthesized): setup +44.4 ps, hold +8.4 ps, no slew violation in the final
report, ``host_rx_ready`` buffered again, 75,001 cells.

This is the layout that went to the whole sign-off run. The receive buffer and
the scheduled-transfer unit had changed in the RTL meanwhile, so the flow ran
again from synthesis: 57,572 cells synthesized (14,077 registers), against
61,419 before. The die shrank from 227.4 x 189.5 um to 225.2 x 187.7 um, and
the bump feed points were written again into the sign-off configuration.

The first try of this run had a fault of its own. The clock tree builder had
put the two scan clock inputs of the link switch on two different leaf nets,
and the flow told the switch's select inputs from its clock inputs by the
nets that they share. It took one scan clock input for a select and cut its
arc, so the flow's timing saw no scan clock on the link registers::

    Scan clock balance 0: link 0.0 ps, host 253.1 ps

The flow now finds the switch's clock inputs by tracing them back to
``clk_scan`` or to the gate's output, and the scan clock balance read link
245.7 ps against host 253.1 ps, inside its 8 ps tolerance, so no delay was
added. The figures below are from that second try.

Ports and slew
--------------

Two ports had lost their buffers in placement and got them back at the tree
stage::

    Port host_rx_data[212] buffered again
    Port host_rx_ready buffered again

Repair on the global routes found 11 slew violations under the 20% margin and
mended them with 10 buffers. The final report lists no slew, load or fanout
violation.

Trees
-----

From the final parasitics, by the flow's measure (mean of early and late
arrival), and by the project's own skew check (late arrival):

========  ======  =========  =========  =========  =============================
clock     corner  earliest   latest     skew       project's check (SS, latest)
========  ======  =========  =========  =========  =============================
clk_link  SS      212.2 ps   256.9 ps   44.7 ps    skew 46.4 ps, 275.3 ps
clk_link  FF      121.4 ps   156.1 ps   34.8 ps
clk_host  SS      270.1 ps   315.0 ps   45.0 ps    skew 46.2 ps, 337.7 ps
clk_host  FF      161.2 ps   190.3 ps   29.2 ps
========  ======  =========  =========  =========  =============================

Capture mode gives the same trees. Port registers lie within 7.7 ps of their
domain's mean.

Figures
-------

======================  ========================  ========================
                        placement                 final
======================  ========================  ========================
setup, func SS          -88.4 ps (ideal clocks)   +37.1 ps
TNS, func SS            -11,409 ps                0
hold, func FF                                     +6.3 ps
hold, shift FF                                    +6.3 ps
overflow                                          0 (1,843 gcell edges over the adjusted capacity)
router DRC                                        0
cells                   65,491                    71,754
area of cells           10,040 um2                10,574 um2, SLVT 1.7%
======================  ========================  ========================

Hold repair added 2,961 cells at the tree and 2,409 on the global routes.
The whole flow from synthesis to the views and the picture took 8 min 14 s
on 8 threads. The sign-off results are in the run table and in the sign-off
excerpt.
