Run 02: controllers at their ports
==================================

The clock ports moved to the middle of their edges and each controller's
gate and switch were fixed beside its port before global placement. The
tree was built again and the block was routed for the first time.

The tree
--------

With the roots at the ports, the latest register or SRAM pin came in at
355 ps on ``clk_host`` and 315 ps on ``clk_link`` (SS, before repair),
against 497 and 516 ps in run 01. Setup closed at +7.2 ps and hold at
+6.1 ps on placement estimates, with the gating check gone from shift mode.

Shift-mode port budgets at routing
----------------------------------

After global routing, hold in shift mode failed by 440 ps, and repair on the
global routes added 3,812 hold buffers and still left -400 ps::

    Startpoint: rst_link_n (input port clocked by clk_scan)
    Endpoint: u_link_cross_reset.u_stage1 (removal check against rising-edge clock clk_scan)
       0.00    0.00   clock network delay (propagated)
       0.00    0.00 ^ input external delay
     ...
     410.98 ^ u_link_cross_reset.u_stage1/CLK (DFFASRHQNx1_ASAP7_75t_R)
    -351.22   slack (VIOLATED)

The tester's budgets count from the mean clock arrival (``at_mean_arrival``),
which looks for the clock's arrivals in the scenes that exist when the SDC is
read. The routing stage read the shift SDC before the shift scenes were
defined, so the budget counted from the ideal clock edge and every input was
400 ps early against its register.

The fix is in ``read_modes`` (``flow/setup.tcl``): the scenes of all three
modes are defined first, and the SDCs are read into them afterwards. The
clock tree stage had read them twice and was not hit.

Figures
-------

======================  ==================  ==================
                        clock tree          global route
======================  ==================  ==================
setup, func SS          +7.2 ps             +0.1 ps
hold, func FF           +6.1 ps             +3.2 ps
hold, shift SS          +21.1 ps            -399.5 ps
overflow                                    0 (466 gcell edges over the adjusted capacity, all with free tracks)
router DRC              not routed          0
======================  ==================  ==================

Runtime: 3 min 21 s for the tree, 3 min 6 s for routing. Cells were not
counted and sign-off was not run on this layout.
