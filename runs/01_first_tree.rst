Run 01: first clock tree
========================

The first clock tree was built on the placement that the flow gave at the
time (3_place, worst setup slack -72.5 ps on ``clk_host`` with ideal clocks).
Both modes and corners were loaded, the SRAM clock pins were taken off the
tree builder's view and hung on the nearest leaf afterwards, and repair ran
after the constraints were read again.

What we saw
-----------

The placer had put both clock controllers in the south-west corner, next to
``clk_scan``. ``clk_host`` enters on the east edge, so the host clock crossed
the die to its controller and its tree came back east::

    u_host_clock.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
    clk_host                  pin at x = 227.4 um, y = 3.6 um

    tree builder, clk_host: latency 120.2 to 431.2 ps, skew 311.0 ps
    497.21 network latency u_rx_fifo.u_ram1.u_macro/rclk
    516.05 network latency u_link_sequencer.u_retx_ram1.u_macro/clk

The SRAM pins that had no leaf near them were wired to one up to 92 um away,
with slews near 400 ps, and came out 100 to 200 ps after the registers.

In shift mode the router's timer inferred a clock-gating check on each
controller's clock switch against the tester's ``scan_en`` budget. Hold
repair tried to pad it and gave up at 4.7 ns. It reported four endpoints
(``_083125_/A1`` among them) that 200 buffers could not mend, after it had
inserted 3,707 hold buffers.

Fixes for the next run
----------------------

- Each clock port in the middle of its domain's edge, and the controller's
  gate and switch fixed beside it before global placement, as the plan
  places the controllers. ``clk_scan`` in the middle of the south edge.
- SRAM pins farther than the reach from any leaf get a copy of the nearest
  leaf buffer beside them, on the same parent net.
- The inferred gating check on the two switches is left out of the flow.
  Sign-off's timer does not infer it, and the tester moves ``scan_en`` only
  while both clocks are low.

Figures
-------

=====================  ==========================================
stage reached          clock tree, repaired (placement estimates)
setup, func SS         +3.2 ps
hold, func FF          +5.5 ps
hold, shift            -4716 ps (the inferred gating check)
cells                  73,542 (taps, fill and macros not counted)
area                   11,006 um2 of cells
runtime                29 s to placement, 3 min 24 s for the tree
=====================  ==========================================

Not routed, and not checked by sign-off.
