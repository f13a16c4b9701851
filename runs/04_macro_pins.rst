Run 04: a buffer for each far SRAM pin, and the first sign-off timing
=====================================================================

Each SRAM clock pin more than 15 um from its leaf got its own copy of the leaf
buffer (17 of the 36 pins). The arcs from each clock switch's select inputs
were also left out of the flow's timing in every mode: with the gating check
gone, the router's timer had carried ``scan_en`` into the tree as a clock
arrival of up to 4.7 ns, which moved the reference pin of every shift-mode
port budget.

Trees
-----

========  ========  ==========  ==========  =======  ===========
clock     corner    mean        latest      skew     port regs.
========  ========  ==========  ==========  =======  ===========
clk_link  SS        207.9 ps    269.0 ps    67.0 ps  5.1 ps
clk_link  FF        123.9 ps    160.9 ps    44.5 ps  7.3 ps
clk_host  SS        280.3 ps    317.3 ps    43.9 ps  11.8 ps
clk_host  FF        169.2 ps    193.4 ps    31.7 ps  5.9 ps
========  ========  ==========  ==========  =======  ===========

The last column is the farthest that a port register lies from the mean.

Sign-off timing
---------------

``--only slack,electrical,clocks`` on this layout::

    FAIL  electrical   15 of 19 items passed, 1296 s
        fail slew/func/SS: 2 pins over; worst hold14267/Y 0.3689 ns (at most 0.32), hold12745/Y 0.357 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: host_rx_ready
    PASS  slack        66 of 66 items passed, 1299 s

Setup and hold were met in every mode at every corner. The clocks check was
still running after an hour and was stopped, so it is unchecked here.

``hold14267`` is an ``HB1xp67`` that hold repair put in front of an input of
``u_rx_buffer.u_bank0_side``, driving 16.7 fF. The flow's own final report
missed it: ``report_check_types`` printed nothing when it came after the
worst-slack queries, although the router's timer sees 0.382 ns there.
``host_rx_ready`` lost its input buffer in timing-driven global placement,
where it was merged into the logic behind it.

Fixes
-----

- Routing repairs slew and load with margins of 20% and 10% after hold repair
  on the global routes.
- The clock tree stage puts a buffer back on every bare port and keeps all
  port buffers ``dont_touch``.
- The final reports list slew, load and fanout one check at a time, ahead of
  the slack queries.

Figures
-------

=====================  ==================================================
stage reached          final database
setup, func SS         +51.9 ps (router), met at sign-off
hold, func FF          +7.0 ps (router), met at sign-off
overflow               0 (583 gcell edges over the adjusted capacity)
router DRC             0
cells                  74,931, SLVT 3.2%
area                   11,068 um2 of cells
runtime                7 min 5 s from the placed design to the final one
=====================  ==================================================
