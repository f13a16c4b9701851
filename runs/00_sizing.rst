Run 00: cell counts and MATCH_ENTRIES
=====================================

The plan sizes the block at about 50,000 cells as placed, and lets
``MATCH_ENTRIES`` (8 to 32 match entries in ``st_unit``) move the count.
The counts below exclude taps and fill and include the 24 macros and the tie
cells. Synthesis is the flow's (``make synth``, slow corner), placement is
the flow's global and detailed placement with scan flops swapped in and
design repair, before any timing repair.

================================  =======  ===========  ==========  ==========
netlist                           entries  synthesized  placed      routed
================================  =======  ===========  ==========  ==========
first full RTL                    16       61,419       69,408      not routed
revised units (runs 05 and 06)    16       57,572       65,491      71,754
revised units, MATCH_ENTRIES 8    8        51,060       58,327      not routed
================================  =======  ===========  ==========  ==========

Each match entry costs about 570 cells in ``st_unit`` alone, close to the
plan's 600. The rest of ``st_unit`` is about 8,900 cells, against the plan's
9,500 for the whole unit: it holds three 256-bit headers and three 280-bit
host receive registers (output, skid and a spare stage), and every ASAP7 scan
flop has only an inverted output, so each register comes with an inverter
(14,463 inverters in a routed block of run 04).

Even at 8 entries the placed count is 58,327, 17% over the plan, so
``MATCH_ENTRIES`` is set to 8, the end of the accepted range nearest
50,000. The block then serves eight concurrent transfers without a context
refetch. The tree and timing repair added about 6,300 cells on the routed
16-entry block (run 05), so the 8-entry block is expected near 65,000 cells
when routed; that figure has not been measured yet. The size stays an open item
of the plan's estimate, not of a limit: the specification's ceiling is
100,000 cells.

Placed timing at 8 entries (the placement run with ``MATCH_ENTRIES`` set to
8, slow corner, ideal clocks, no timing repair in the placement stage): ``clk_link`` +131 ps,
``clk_host`` -62.8 ps. The host path runs from ``host_rx_ready`` (475 ps
input delay) through an unrepaired buffer chain to the load enables of the
280-bit host receive register; the clock-tree stage's repair closes it on
the routed 16-entry block (runs 03 to 06).
