Risle-LL integration notes
==========================

.. Release 1.6 is a full build of the RTL with the st_error count mend, and run 35 is its release run (make
   signoff on a fresh clone of 56768a1), whose sign-off report is compared with the record that run 34 wrote.
   Figures of the build's own reports and of the project's own checks are given with their source, and sign-off's
   figures are run 35's.

.. run that signs off the release 1.6 layout
.. |run| replace:: run 35
.. die area of release 1.2's outline, which releases 1.3 to 1.6 keep (sign-off figure die_area_um2 of runs 20
   and 25)
.. |die_area| replace:: 40,213 um2

Risle-LL is the micropacket link layer and scheduled-transfer engine of the
host adapter, a flat ASAP7 hard block (``risle_ll``) with 24 SRAM macros.
The PHY connects on its west edge, the adapter fabric on its east edge, the
management controller on the north edge and the tester on the south edge.
Its ports, formats and registers are defined in Risle-LL interface, and the
reasons for the sizes and budgets below are in Risle-LL architecture.

Release 1.6 mends the st_error count of ``ERRORS`` in release 1.5's RTL,
which counted a message that a crossing reset cut before any of its
st_error beats reached the host (Changes from release 1.5). Release 1.5
mended two faults of the receive path (Changes from release 1.4). The
registers and ``ID`` (``0x524C_0100``) are unchanged. The block is built
in full again by release 1.4's flow: synthesis keeps the borders of the
units, and the layout carries spare cells for later metal-only changes
(Kept unit borders and Spare cells). The outline, the pins and their
order are release 1.2's, which every later release kept, so the chip
keeps the outline and pins that it was planned with. Sign-off's figures
of the release 1.6 layout come from |run|, its release run (run record
35). The figures of releases 1.5, 1.4, 1.3, 1.2 and 1.1 are in their run
records (runs 32, 29, 25, 20 and 16).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 219.672 x 183.060 um (|die_area|), origin at the southwest corner,
       release 1.2's
   * - cells
     - 53,528 synthesized, macros included (run record 33), and 63,922
       placed standard cells, taps and fill excluded, in |run|
   * - spare cells
     - 611 in 47 groups, 0.96% of the final standard cells, in the layout
       of |run| (Spare cells)
   * - supplies
     - ``VDD`` and ``VSS``, 0.63 V at the slow corner, 0.77 V at the fast
       corner
   * - signal layers
     - M1 to M7, with M8 and M9 carrying the power mesh only
   * - PLL keep-out
     - (0, 146.448) to (36.612, 183.060) um, see PLL keep-out
   * - modes
     - ``func``, ``shift`` and ``capture``, each with its own SDC

Pin map
-------

Pins sit on the edges named below, each a rectangle at the die boundary,
0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on M5 and
0.032 x 0.069 um on M7. The positions are distances along the edge from
the south (west and east edges) or from the west (north and south edges),
taken from release 1.2's abstract. The floorplan places every pin from the
shapes of release 1.2's final DEF, so each pin is where releases 1.2 and
1.3 have it, and later builds keep it there. Sign-off's ``frozen`` check
holds the ports, pins, pin order and outline to that DEF (4 of 4 in |run|).
No bus is in bit order, because release 1.2's pin placer chose each slot
from its own placement. The abstract and the DEF give the exact position
of each bit.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers (pins)
     - position (um)
   * - ``clk_link``
     - west
     - M4
     - 71.2
   * - ``rst_link_n``
     - west
     - M6
     - 78.9
   * - ``phy_rx_data[319:0]``
     - west
     - M4 (184), M6 (136)
     - 16.1 to 85.9
   * - ``phy_rx_valid``
     - west
     - M4
     - 94.7
   * - ``phy_tx_valid``
     - west
     - M4
     - 93.6
   * - ``phy_tx_data[319:0]``
     - west
     - M4 (186), M6 (134)
     - 113.2 to 145.4
   * - ``clk_host``
     - east
     - M4
     - 89.6
   * - ``rst_host_n``
     - east
     - M4
     - 76.6
   * - ``host_rx_data[255:0]``
     - east
     - M4 (146), M6 (110)
     - 2.3 to 79.8
   * - ``host_rx_valid``, ``host_rx_side[23:0]``, ``host_rx_ready``
     - east
     - M4 (16), M6 (10)
     - 51.2 to 59.6
   * - ``host_wa_valid``, ``host_wa_addr[63:0]``, ``host_wa_ready``
     - east
     - M4 (37), M6 (29)
     - 89.8 to 99.7
   * - ``host_tx_data[255:0]``
     - east
     - M4 (153), M6 (103)
     - 131.1 to 170.2
   * - ``host_tx_valid``, ``host_tx_side[3:0]``, ``host_tx_ready[3:0]``
     - east
     - M4 (7), M6 (2)
     - 124.8 to 127.3 and 169.1
   * - ``host_tx_side[23:4]`` (reserved, not read)
     - east
     - M4 (13), M6 (7)
     - 0.8 to 1.8 and 182.1 to 182.2
   * - ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_ack``
     - north
     - M5 (8), M7 (5)
     - 111.9 to 114.3
   * - ``reg_wdata[31:0]``
     - north
     - M5 (22), M7 (10)
     - 112.7 to 133.5
   * - ``reg_rdata[31:0]``
     - north
     - M5 (18), M7 (14)
     - 112.4 to 133.6
   * - ``scan_mode``, ``scan_en``, ``scan_capture_host``
     - south
     - M5 (2), M7 (1)
     - 31.6 to 32.5
   * - ``scan_out[15:0]``
     - south
     - M5 (5), M7 (11)
     - 58.4 to 60.4
   * - ``clk_scan``
     - south
     - M5
     - 107.9
   * - ``scan_in[15:0]``
     - south
     - M5 (10), M7 (6)
     - 0.8 to 1.4 and 218.3 to 218.9

Release 1.2's floorplan placed the pins by these rules. The PHY pins
stay 1 um south of the keep-out and the register port stays on the east half of
the north edge. ``clk_host`` and ``clk_scan`` enter at the middle of their
edges and ``clk_link`` at the middle of the west edge below the keep-out,
where each clock controller stands. The edges hold 644 (west), 635 (east), 77 (north)
and 36 (south) pins.

Interface budgets
-----------------

The PHY and host interfaces are synchronous to their clocks. Their budgets
count from the mean arrival of that clock at the block's registers, not
from the clock pin, so the chip's clock distribution must balance the PHY's
and the fabric's clocks against that arrival (see Clocks). The register
port, the resets and ``scan_capture_host`` are asynchronous and are bounded
inside the block without reference to a clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - what the chip must meet
   * - ``phy_*``
     - ``clk_link``
     - 0 to 350 ps
     - 0 to 350 ps
     - inputs valid by 350 ps after the edge and held to the next edge,
       outputs valid from 650 ps after the edge to the next edge
   * - ``host_*``
     - ``clk_host``
     - 0 to 475 ps
     - 0 to 475 ps
     - inputs valid by 475 ps after the edge and held to the next edge,
       outputs valid from 477 ps after the edge to the next edge
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_req``
     - none
     - 952 ps inside the block
     -
     - the register port protocol (see Register port)
   * - ``reg_ack``, ``reg_rdata``
     - none
     -
     - 1904 ps inside the block
     - the register port protocol
   * - ``rst_link_n``, ``rst_host_n``, ``scan_capture_host``
     - none
     - 952 ps inside the block
     -
     - no hold relation, see Resets and Scan and capture
   * - ``scan_*`` and every other port, in shift
     - ``clk_scan``
     - 0 to 4 ns
     - 0 to 4 ns
     - the tester's timing

``host_rx_ready`` and ``host_wa_ready`` are the only interface inputs that
are not registered at their pins. Each drives the load enables of an output
register and its skid register (the ``host_rx`` enable also feeds the
st_error count of ``ERRORS``), so the pair must meet the same 475 ps
input delay as the rest. Every other PHY and host port is registered next
to its pin.

The budgets assume that each input is driven like a ``BUFx4_ASAP7_75t_R``
output and that each output drives 2 fF, since the specification gives no
drivers or loads. A stronger load or a weaker driver uses up the same
budget. The constraints apply 5% on-chip variation to cells and wires and
3% setup uncertainty (30 ps on ``clk_link``, 29 ps on ``clk_host``, 300 ps
on ``clk_scan``) and 10 ps hold uncertainty. Against these budgets
sign-off's worst slack in |run| is +42.2 ps of setup (slow corner) and
+5.8 ps of hold (fast corner), over every mode and corner. By the router's own
extraction, the layout that |run| signs off has +33.1 ps of setup and
+5.9 ps of hold slack at worst (run record 33).

Timing models against the budgets
---------------------------------

.. include:: model_figures.rst

The models time every port from the clock edge at the block's clock pin,
while the budgets count from the mean clock arrival at the registers. To
read a model figure against a budget, convert the budget to the clock pin
with the mean arrival ``L`` of that clock and corner. Clock uncertainty is
left out of these limits.

.. list-table::
   :header-rows: 1

   * - model figure
     - limit
   * - setup
     - the period less ``L`` and the maximum input delay
   * - hold
     - ``L``
   * - clock-to-output
     - from ``L`` to ``L`` plus the period less the maximum output delay

With the PHY's 1000 ps period and 350 ps of input and output delay, the
setup limit is 650 ps less ``L`` and the clock-to-output runs from ``L``
to ``L`` plus 650 ps. With the host's 952 ps and 475 ps, they are 477 ps
less ``L`` and ``L`` to ``L`` plus 477 ps. With the mean arrivals from
the router's clock report of the layout that |run| signs off (201.8 ps
slow and 119.3 ps fast on ``clk_link``, 242.3 ps and 147.7 ps on
``clk_host``), the setup limits at the slow corner are 448.2 ps for the
PHY inputs and 234.7 ps for the host inputs, against the models' 88.5 ps
and 234.8 ps, and the hold limits at the fast corner are 119.3 ps and
147.7 ps, against 99.0 ps and 134.6 ps. The host figure is
``host_rx_ready``'s at the model's largest input transition (320 ps), and
it meets the limit only at transitions under about 300 ps. At the 16 ps
that sign-off computes for the assumed driver it is about 157 ps, and the
chip must drive ``host_rx_ready`` with a sharp edge. The largest unloaded
clock-to-output at the slow corner is 449.3 ps on the PHY side (limit
851.8 ps) and 603.3 ps on the host side (limit 719.3 ps), and the
smallest at the fast corner is 177.2 ps and 193.9 ps, above ``L``.

The largest clock-to-output of a model is taken over its whole table, up
to the table's largest load, so it can exceed the limit for a load far
above the budgets' 2 fF. The figure at the smallest load index, which is
the port's own capacitance, is the one to read against the limit. A chip
that loads the outputs heavily must check them with the models rather
than with the budgets. The register port and reset inputs appear in the
models only as setup against ``clk_host`` (and ``clk_link`` for the
resets), with no hold, because their constraints are bounds without a
clock and with hold cut. These arcs are not budgets at the pins, and the
controller must meet the register port protocol instead.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - setup, hold uncertainty
     - used in
   * - ``clk_link``
     - 1000 ps
     - PHY transmit PLL
     - 30 ps, 10 ps
     - ``func``, ``capture``
   * - ``clk_host``
     - 952 ps (1.05 GHz)
     - adapter fabric PLL, asynchronous to ``clk_link``
     - 29 ps, 10 ps
     - ``func``, ``capture``
   * - ``clk_scan``
     - 10 ns
     - tester
     - 300 ps, 10 ps
     - ``shift``

The host clock must run at 1.05 GHz. Its 5% lead over the link clock is
the only margin of the receive buffer's drain, and the block is not timed
for a faster host clock. Each functional clock passes through its clock
controller and its own tree. The specification allows 350 ps of insertion
and 80 ps of skew per domain in functional and capture mode.

The trees are new in every spin. The tree builder is bounded at 40 ps of
skew, and the router's report of the layout that |run| signs off gives
25.5 ps on ``clk_link`` and 28.1 ps on ``clk_host`` at the slow corner in
``func``. The project's own measure of insertion and skew at the slow
corner, from the clock port through the controller to every register and
macro clock pin at the late arrival (``make clock-skew``), gives 232.8 ps
and 28.1 ps on ``clk_link`` and 279.7 ps and 29.0 ps on ``clk_host`` in
functional and capture mode. Sign-off's mean arrival at the port
registers in |run| is 202.5 ps (slow) and 119.9 ps (fast) on ``clk_link``
and 244.0 ps and 149.3 ps on ``clk_host``, and its worst clock pin slew
at the typical corner is 31.5 ps. The chip's clock distribution
must be balanced against these mean arrivals. The models carry the same
trees as clock tree paths (Timing models against the budgets).

During a capture both functional clocks must run at their full rate,
because the capture pulses are functional clock pulses that the selected
controller lets through. In shift the tester holds ``clk_link`` and
``clk_host`` low and runs ``clk_scan``. It starts both functional clocks
before ``scan_en`` falls.

Resets
------

``rst_link_n`` and ``rst_host_n`` are active low and can be asserted at any
time without regard to the clocks. Each must be held low for at least four
cycles of its own clock, with that clock running. Each domain leaves reset
on the second rising edge of its clock after its port rises, and the logic
that crosses between the domains leaves two edges later, once both ports
are high. The two ports may be released in any order. With ``scan_mode``
high the reset synchronizers are bypassed and the ports act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - what the chip sees
     - what software must do
   * - both ports (power-up)
     - all ports idle, ``phy_tx_valid`` low while ``rst_link_n`` is low
     - write the contexts and settings, then set ``CONTROL.link_enable``
   * - ``rst_link_n`` alone
     - the link goes down and unacknowledged micropackets are lost,
       registers and contexts are kept, and complete received messages
       still reach the host
     - nothing, since the link comes up again with the kept settings once
       the host has taken the messages kept from before the reset
   * - ``rst_host_n`` alone
     - all registers return to their reset values, the receive buffer is
       emptied, and the link goes down
     - write the contexts and settings again, then set
       ``CONTROL.link_enable``

A far end that restarts sends INIT, and the block then recovers as after
a pulse on ``rst_link_n`` (``STATUS.link_restarts`` counts these events).
Messages cut by a reset are dropped in both directions, so the layer above
must be able to resend them. The full outcome of each case is in Risle-LL
interface, section Clocks and resets.

Register port
-------------

The register port is asynchronous to both clocks. The management
controller drives a four-phase handshake, which Risle-LL interface, section
Register port, defines with the register map.

#. Drive ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raise
   ``reg_req``.
#. Hold the three inputs for at least four host periods (3.81 ns) from the
   rise of ``reg_req`` at the pin.
#. Wait for ``reg_ack`` to rise, then sample ``reg_rdata`` no sooner than
   952 ps later.
#. Lower ``reg_req``. The block lowers ``reg_ack`` once it sees the fall.
#. Start the next request only after ``reg_ack`` has fallen.

Release 1.3 adds one read-only register, ``OVERRUNS`` at ``0x006``, which
holds per channel the count of micropackets refused because the far end
sent past its credits (Risle-LL interface, Credit overruns). It reads like
``STATUS``, is cleared by either reset port and by every link restart, and
should stay 0 with a far end that keeps the credit rule. A driver can poll
it with the other status registers to find a far end that breaks the rule.

The inputs must be stable at the pins before ``reg_req`` rises there, so
the wiring from the controller must not let the data arrive after the
request. ``reg_rdata`` can settle up to 952 ps after ``reg_ack`` rises at
the pin, because its path to the pins may take 1904 ps while that of
``reg_ack`` takes almost nothing. The controller must hold ``reg_req`` low
while ``rst_host_n`` is low.

Scan and capture
----------------

The block has full scan with 16 chains, none of which mixes the two
domains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and all
chains shift on ``clk_scan`` with ``scan_mode`` and ``scan_en`` high. The
hand-off scan chain description lists each chain's domain, capture clock,
length and inversion, then its flops in shift order. The chains are
stitched on each spin's own placement, so the tester must take them from
the description of the layout that |run| signs off: 16 chains with 12,788
scan flops, three link chains of 850 flops and thirteen host chains of 787
or 788. The spare
flops (Spare cells) are plain flops and lie on no chain.
``scan_out`` is gated by ``scan_en`` and stays low outside shift.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks running
   * - functional
     - 0
     - 0
     - ``clk_link``, ``clk_host``
   * - shift
     - 1
     - 1
     - ``clk_scan``
   * - capture
     - 1
     - 0
     - ``clk_link`` and ``clk_host``

While it shifts, the tester must keep to these rules:

#. Hold ``scan_mode`` high through the whole pattern, shift and capture.
#. Raise ``scan_en`` before the first ``clk_scan`` pulse of a shift and
   hold it high through the last one. Change it only while ``clk_scan``
   is low, so that the clock controllers switch between two low clocks,
   and within the shift budget of 4 ns after a rising edge of
   ``clk_scan``. The tester's ``clk_scan`` pulse must therefore end before
   ``scan_en`` changes (a return-to-zero pulse of 2 ns, for example). The
   shift constraints draw ``clk_scan`` with a 5 ns high phase. No path in
   shift depends on it, since every flop of the block takes the rising
   edge.
#. Hold ``clk_link`` and ``clk_host`` low through the shift. They may
   start after the last shift pulse, before ``scan_en`` falls.

Shift timing holds the ``scan_en`` buffer tree to the shift budget of
``clk_scan``, so the rise of ``scan_en`` has reached every scan-enable (SE)
pin before the first shift pulse. Every ``clk_scan`` pulse at a scan flop
therefore finds SE high, and the flop loads its scan input. Nothing that
reaches the functional D input of a scan flop is captured on ``clk_scan``.
The shift constraints state this as a false path to the D pins of every
scan flop, from every start point, since the start point makes no
difference to the scan multiplexer. Those paths are timed at full rate in
functional and capture modes, where every port budget above applies.

.. list-table::
   :header-rows: 1

   * - endpoints
     - timing in shift
   * - scan input (SI) of every scan flop
     - against ``clk_scan``
   * - SE of every scan flop, from ``scan_en``
     - against ``clk_scan``, with the 0 to 4 ns input budget
   * - D of every scan flop
     - none (false path)
   * - SRAM inputs (the SRAMs are clocked by ``clk_scan`` in shift)
     - against ``clk_scan``
   * - reset synchronizers (D, set and reset pins)
     - against ``clk_scan``
   * - sequencing flops of the clock controllers
     - none, since their functional clocks are held low
   * - ``scan_out``
     - against ``clk_scan``

The shift check of the final netlist asserts that SE is 1 at every scan
flop on every shift pulse, and it fails on a netlist in which one flop has
SE tied low.

The tester runs each capture in this order:

#. Set ``scan_capture_host`` before the pattern (1 captures the host
   domain, 0 the link domain) and hold it to the end of the pattern.
#. Shift the pattern in with ``scan_mode`` and ``scan_en`` high.
#. Start ``clk_link`` and ``clk_host``, then lower ``scan_en`` with
   ``scan_mode`` still high.
#. The selected controller takes up to three cycles of its clock to see the
   fall, waits eight cycles for the fall to reach every scan-enable pin,
   then passes exactly two functional clock pulses. The other controller
   passes none.
#. Keep ``scan_en`` low for at least 13 functional cycles (13 ns), which
   two ``clk_scan`` periods cover, then raise it and shift the result out.

In functional operation the chip must hold ``scan_mode`` and ``scan_en``
low. The capture sequence is defined in Risle-LL interface, section Scan
and test ports.

Power
-----

The block has one supply for logic and macros. Sign-off measures its power
and the static IR drop of each rail on the workload run at the slow corner
(0.63 V). In |run| the power is 69.7 mW, of it 6.4 mW in the clock
trees and 37.7 mW in the macros, and the drop is 1.38% on ``VDD`` and
1.31% on ``VSS`` (*estimates*, Estimates). The
specification's IR drop limit is 2.5% per rail, and it is the block's share
only. The package, the bumps
and any chip-level grid add to it, so the chip's budget must leave 2.5% per
rail to the block.

The die and the power grid are release 1.2's, so the bump map and the feed
points below have not changed since release 1.2.

The grid assumes a flip-chip bump array above the block on a 40 um pitch,
centred on the block, with ``VDD`` and ``VSS`` alternating along every row
and every column. Bump centres lie at (9.836 + 40i, 11.530 + 40j) um from
the block's lower-left corner, for columns i = 0 to 5 and rows j = 0 to 4.
A site is ``VSS`` where i + j is even and ``VDD`` where it is odd. The site
at (9.836, 171.530) is left out, because its pad would overlap the PLL
keep-out. Every pad lies inside the block's outline, and the block's centre
(109.836, 91.530) falls midway between the third and fourth columns, on the
third row. The chip's bump map must place its bumps exactly there.

Each bump is a 16 um pad that feeds every M9 strap of its net within 8 um
of its centre, at its centre row and 6 um above and below. The IR figures
rest on exactly these feed points. A chip that feeds the block differently
must have the grid checked again.

.. list-table::
   :header-rows: 1

   * - bump row, y (um)
     - ``VDD`` bump centres, x (um)
     - ``VSS`` bump centres, x (um)
   * - 171.530
     - 49.836, 129.836, 209.836
     - 89.836, 169.836
   * - 131.530
     - 9.836, 89.836, 169.836
     - 49.836, 129.836, 209.836
   * - 91.530
     - 49.836, 129.836, 209.836
     - 9.836, 89.836, 169.836
   * - 51.530
     - 9.836, 89.836, 169.836
     - 49.836, 129.836, 209.836
   * - 11.530
     - 49.836, 129.836, 209.836
     - 9.836, 89.836, 169.836

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - feed points on M9
   * - ``VDD``
     - 15
     - 135
   * - ``VSS``
     - 14
     - 117

PLL keep-out
------------

A square at the northwest corner of the block, with a side of one fifth of
the block height, is left free for the PHY reference PLL. The floorplan
keeps the block's cells, macros and pins out of it. The block's routing and
power straps may still pass over it, so a PLL that needs the layers above
it clear needs a routing blockage added to the floorplan. The PHY pins on
the west edge lie south of the square.

The abstract (``risle_ll.lef``) obstructs every used layer over the whole
block except this square, from (0, 146.448) to (36.612, 183.060) um. Inside
it each layer is obstructed only by what the final database has there,
clipped to the square, and the cut layers by the via cuts there. Every
spin is routed anew, so these obstructions follow its own wires and vias
over the square. The views step lists them by layer
(``reports/6_abstract_keepout.rpt`` in the build folder).

Hand-off views
--------------

``make views`` builds the hand-off views of release 1.6 from the final
database into build/flow/handoff/, with ``SHA256SUMS`` over all of them
(names relative to that folder, so ``sha256sum -c SHA256SUMS`` checks them
there). The abstract and the two Liberty models are also committed under
views/ (``make committed-views``), each with a first line that names it
generated. Sign-off's ``rebuilt`` check compares them with the built ones,
and ``make check-committed-views`` compares them byte for byte. The views
of releases 1.4, 1.3 and 1.2 are rebuilt by checking out ``57e3be5``,
``2d99dab`` or ``80a1a17`` and running ``make signoff`` there.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block merged with the kit's cells, and the SRAMs drawn from
       their LEF abstracts (below)
   * - DEF
     - the final layout
   * - LEF
     - outline, pins with their layers, and obstructions, with the PLL
       keep-out cut out as above
   * - Liberty
     - timing of the block's ports at the slow and fast corners, extracted
       in functional mode
   * - netlist
     - the routed Verilog netlist, flat under the instance paths, with scan
       chains, macros and spare cells, without (``risle_ll.v``) and with
       (``risle_ll_pg.v``) supply pins. Neither holds the tap or filler
       cells.
   * - scan chains
     - ``risle_ll_scan_chains.txt``, with each chain's domain, clock, length,
       scan ports and inversion, then its flops in shift order
   * - SPEF
     - parasitics extracted from the routed block, one file per corner
   * - SDC
     - the constraints of the three modes (``func``, ``shift``,
       ``capture``), in ps

The slow and fast SPEF come from one extraction, because the flow's RC
rules are the same at both corners, so the two files are identical. The
committed views are those of the layout that |run| signs off.

The kit has no layout for the SRAMs, so the hand-off GDS builds each SRAM
cell from the kit's LEF abstract, while sign-off reads the GDS with empty
SRAM cells. Each pin rectangle is on the pin layer of the platform's layer
map (M4 pins on 40/251), with its name as a text on 40/2, and the outline
is a box on 100/0, the boundary layer of the standard cells. The
obstructions go on the drawing layers M1 to M4 (19/0, 20/0, 30/0, 40/0),
because the layer map has no obstruction purpose. In these LEFs each
obstruction covers the whole macro, so every SRAM shows as solid metal on
M1 to M4 with its M4 pins inside. The cells serve for viewing, for the
outline and as blockage at the chip level. A DRC or LVS run on the hand-off
GDS would see all pins of a macro shorted on M4, so such a run must treat
the SRAMs as black boxes or use the macros' real layouts.

Kept unit borders
-----------------

Synthesis keeps the borders of the units and of the small modules at the
top. Each kept module is built once for all its places, against the times
at its ports that the committed border file gives, and nothing is
optimized across a kept border. The netlist is still written flat under
the same instance paths as before, so all registers, macros and kit
cells keep their names, and the hand-off netlists hold no hierarchy. A
unit whose RTL does not change then comes out with the same cells, and
sign-off's equivalence check can prove a later functional ECO register by
register. Release 1.3's ECO, whose start and patch both came from a flat
synthesis, left 179 registers of the transmit scheduler undecided, because
the new synthesis had built their XOR trees in another order (run records
25 and 27).

.. list-table::
   :header-rows: 1

   * - kept modules
     - reason
   * - ``tx_scheduler``, ``link_sequencer``, ``link_control``,
       ``rx_checker``, ``rx_buffer``, ``st_unit``, ``reg_block``
     - the units, among them the transmit scheduler, whose ECRC trees a
       flat synthesis rebuilt whenever another unit changed
   * - ``cdc_fifo``
     - one module for both crossing FIFOs (``u_tx_fifo``, ``u_rx_fifo``)
   * - ``count_sync``, ``settings_sync``, ``sync_cell``
     - the synchronizers, kept apart from the top's own logic, which
       changes with every new port or place
   * - ``clock_controller``, ``reset_sync``
     - their kit cells and stages are named by the constraints and the
       crossing list

The unit trial (run record 27, ``make unit-trial``) synthesized release
1.2's RTL and the current RTL this way and compared them unit by unit. The
19 units whose RTL is the same in both came out identical. The register
block, the receive checker and the top's own logic (23 cells) differ,
because their RTL changed in release 1.3. A module that serves several
places is built anew when its places change, as ``count_sync`` was when
release 1.3 gave it a third place, although its two older places still
came out identical.

Release 1.5 changes four units (``link_control``, ``rx_checker``,
``rx_buffer``, ``st_unit``). With the committed border file, its
synthesis gives those four new cells and keeps the other kept modules'
border times, and the 17 unchanged units came out identical to release
1.4's (``make units-compare`` against a synthesis of ``57e3be5``, run
record 31). A border file written anew (``make synth-borders``) rebuilt
four of the unchanged units, so it was not taken.

Release 1.6 changes ``st_unit`` alone. The committed border file holds no
times for the four units that release 1.5 changed, so synthesis derives
their border times from the whole design, and the transfer unit's new
logic moved those of ``rx_buffer``, whose ``drain_*`` ports it drives.
Against a synthesis of release 1.5's RTL (``f437412``), 17 of the 18
unchanged units come out identical and ``rx_buffer`` does not (5,461
cells in release 1.5, 5,432 in release 1.6, run record 33).

The ECO trial (run record 28) built release 1.2's RTL through the current
flow and replayed release 1.3's change on it with the project's ECO
scripts. Sign-off's ``equiv`` passed 6 of 6 with all 12,754 registers
proved and none undecided, and ``frozen`` passed 7 of 7.

The kept borders cost area and some setup slack, against a flat synthesis
of the same RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - flat (run 26)
     - kept borders (run record 27)
   * - synthesized cells
     - 50,670
     - 52,431
   * - synthesized area, macros included
     - 19,618.7 um2
     - 19,764.0 um2
   * - cell area by LEF
     - 7,480.8 um2
     - 7,626.1 um2
   * - starting utilization at the fixed outline (band 52 +- 1%)
     - 52.2%
     - 52.6%

Most of the setup cost lies at one border. The receive buffer hands its
draining channel (``drain_vc``) to the scheduled-transfer unit, whose logic
behind it is deep, and the border splits that cone in two, each side with
a guessed share of the period. Release 1.6's synthesis gives 53,528
cells and 19,893.0 um2 with the macros, and placement starts at
52.9% utilization and -59.8 ps of setup with ideal clocks, on the
transfer unit's sum of a transfer's first address (run record 33). With
the tree builder's skew bound at 40 ps, the router's figures of the
layout that |run| signs off are +33.1 ps of setup and +5.9 ps of hold
slack, with 2,008 hold cells (``make hold-classes``).

Spare cells
-----------

The layout carries spare cells for metal-only changes, in groups of 13
cells four rows high (about 1.5 x 1.08 um). Every group holds each kind
below, all RVT (``_ASAP7_75t_R``).

.. list-table::
   :header-rows: 1

   * - cells
     - per group
     - meant for
   * - ``DFFHQNx1``
     - 1
     - a new status or counter bit, off the scan chains
   * - ``INVx2``
     - 2
     - Q from the flop's QN, and the polarity of a condition
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - a further enable or qualifier on a condition, high or low
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - set and clear of a status bit, or a hold term in a register's next
       state
   * - ``AOI22x1``
     - 1
     - one more source on the register port's read data, or a choice of
       two values
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - increment and compare bits of a counter
   * - ``BUFx2``
     - 1
     - a new net longer than a gate can drive
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants for a changed input, and the tie of the group's spare
       inputs (``TIELOx1``)

Release 1.6 has 47 groups, all on a 30 um grid over the core, since no
register was over 22 um from a group. That is 611 cells, 0.96% of the
final standard cells without taps and fill, and the farthest register
lies 21.7 um from a whole group against a bar of 25 um (``make
spare-cells`` on the layout that |run| signs off). The check fails when a
register lies beyond the bar, and ``make spare-cells-fails`` shows it
failing. The layout picture (``make layout-picture``) marks the groups in
yellow.

The spare cells are placed after global placement and scan stitching, and
they are FIRM, so legalization moves the other cells around them. Every
input, the flop's D and clock pins included, is on the group's tie-low net
``spare_gNN_tie``, driven by ``spare_gNN_tielo_0``, and every output is
open. The gates, the tie cells and the tie nets are ``dont_touch``. The
flops are not, because the tree builder stops on a ``dont_touch`` flop,
and they are on neither the clock tree nor the scan chains. Every stage
checks the spare cells against a record kept in the database. The
project's own checks that count flops count scan flops only (scan chains,
scan shift, capture pulses) or reach registers through hold cells (hold
classes), so the plain spare flops needed no exclusion in them.

A metal-only change leaves the spare cells where they are, so the base
layers and the placement do not change. It takes a spare input off its
group's tie net and connects it, and connects the spare's output, with new
wires on the signal layers M1 to M7 only, since M8 and M9 carry the power
mesh. An input that needs a constant takes it from the group's
``TIEHIx1`` or ``TIELOx1``. The used spare keeps its name and master, so
the change must also update the spare record, or the spare check reports
the used spare as a fault.

Estimates
---------

The kit's SRAM macros come with typical timing views only. The flow and
sign-off use them at every corner, with twice the on-chip variation of the
cells (10% instead of 5%), so every figure that rests on a path through a
macro is an estimate. This covers the block's Liberty timing of those
paths and the sign-off slack.

Macro power is the specification's assumed figure for each instance,
because the kit's placeholder views overstate it, and the flow's copies of
those views drop their internal power. Sign-off's power and IR figures are
therefore estimates too.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - power each
     - total
   * - ``fakeram_256x128``
     - 4
     - 3 mW
     - 12 mW
   * - ``fakeram_256x64``
     - 5
     - 2 mW
     - 10 mW
   * - ``fakeram7_64x256``
     - 1
     - 2 mW
     - 2 mW
   * - ``fakeram7_256x32``
     - 2
     - 1 mW
     - 2 mW
   * - ``fakeregfile_32x46``
     - 12
     - 0.6 mW
     - 7.2 mW
   * - all macros
     - 24
     -
     - 33.2 mW

Sign-off's power of the macros in |run| (37.7 mW) is these 33.2 mW plus what
the macro views still state, such as leakage.

Changes from release 1.5
------------------------

Release 1.6 keeps the ports, registers, clocks, modes, budgets, outline,
keep-out, pins, pin order, bump map, power grid and shift rules of release
1.5. Its RTL changes when the st_error count of ``ERRORS`` (bits 31:16)
counts a message: when the host takes the message's first beat with
st_error set, no longer when the scheduled-transfer unit takes that beat
from the receive buffer. A message that a crossing reset cuts before any
of its st_error beats reached the host is therefore not counted, as the
register map states (Risle-LL interface, Register map). Every delivered
message is counted as before, but only once the host has taken that beat,
so a read of ``ERRORS`` follows the host's pace rather than the receive
side's.

It is a new build by the same flow and committed border file, so every
view is new. The abstract is release 1.5's up to the obstructions inside
the PLL keep-out, which follow the new routing there.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5 (run 32)
     - release 1.6 (|run|)
   * - ``ERRORS[31:16]``
     - counts a cut message whose st_error beats were dropped at the reset
     - counts a message when the host takes its first st_error beat
   * - synthesis, kept unit borders
     - 53,326 cells with the macros
     - 53,528 cells with the macros, 17 of the 18 unchanged units
       identical to release 1.5's (run record 33)
   * - hold cells (``make hold-classes``)
     - 2,224
     - 2,008
   * - clock mean arrival, slow and fast (router's clock report)
     - ``clk_link`` 217.5 / 131.1 ps, ``clk_host`` 282.2 / 177.0 ps
     - ``clk_link`` 201.8 / 119.3 ps, ``clk_host`` 242.3 / 147.7 ps
   * - skew and insertion, slow (``make clock-skew``)
     - ``clk_link`` 23.3 / 243.9 ps, ``clk_host`` 41.3 / 318.9 ps
     - ``clk_link`` 28.1 / 232.8 ps, ``clk_host`` 29.0 / 279.7 ps
   * - largest setup in the slow model, host inputs
     - 126.7 ps (``host_wa_ready``)
     - 234.8 ps (``host_rx_ready``, at a 320 ps transition)
   * - sign-off slack, setup and hold
     - +54.0 and +5.6 ps
     - +42.2 and +5.8 ps
   * - power, of it clock
     - 69.6 mW, 6.5 mW
     - 69.7 mW, 6.4 mW
   * - IR drop on ``VDD`` and ``VSS``
     - 1.37% and 1.32%
     - 1.38% and 1.31%
   * - sign-off verdict
     - SIGNOFF PASS, nothing pending (the release run)
     - SIGNOFF PASS, nothing pending (the release run)

The integrator must take every view again, the abstract included. The
chip's clock distribution must be balanced against release 1.6's mean
arrivals, which are earlier than release 1.5's (``clk_host`` by about
40 ps at the slow corner), ``host_rx_ready`` must be driven with a sharp
edge (Timing models against the budgets), and the tester must take the
chains from release 1.6's scan chain description.

Changes from release 1.4
------------------------

Release 1.5 keeps the ports, registers, clocks, modes, budgets, outline,
keep-out, pins, pin order, bump map, power grid and shift rules of release
1.4. Its RTL mends two faults of the receive path (Risle-LL interface,
Clocks and resets, Link initialization and Scheduled transfers):

- A message cut by a crossing reset, on ``rst_link_n`` or on an INIT from
  a far end that restarts, is handled as the interface states (Risle-LL
  interface, Clocks and resets). Its beats that the host has not taken are
  dropped with their addresses and taken off context words 4 and 5, but for
  a data beat already offered whose address has left and the completion
  record after it. Release 1.4 offered every beat held in the block after
  the reset and kept them counted.
- The micropacket that brings the link up, and the one after it, are
  handled as on a running link, so tseq 0 is acknowledged within the
  10-cycle limit. Release 1.4 dropped both, and tseq 0 waited for the far
  end's replay timer.
- A ``host_wa`` address is now offered no earlier than its data beat on
  ``host_rx``, since it waits in its FIFO until that beat has reached the
  output register. While ``host_rx`` is stalled, an address can therefore
  come later than in release 1.4; the run record of the spin (run 31)
  found no change of an address's timing in streaming.

It is a new build of the mended RTL by release 1.4's flow and committed
border file, so every view is new. The abstract is release 1.4's up to the
obstructions inside the PLL keep-out, which follow the new routing there.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4 (run 29)
     - release 1.5 (run 32)
   * - receive path
     - a cut message's beats already taken from the buffer reach the host
       after a crossing reset; the micropacket that brings the link up and
       the next one are dropped
     - a cut message's beats that the host has not taken are dropped, but
       for a data beat offered with its address gone and its completion
       record (Risle-LL interface, Clocks and resets); the link-up
       micropacket is accepted at once
   * - synthesis, kept unit borders
     - 52,431 cells with the macros (run record 27)
     - 53,326 cells with the macros, the 17 unchanged units identical to
       release 1.4's (run record 31)
   * - spare cells
     - 624 in 48 groups
     - 611 in 47 groups
   * - hold cells (``make hold-classes``)
     - 2,033
     - 2,224
   * - scan flops
     - 12,730
     - 12,788
   * - clock mean arrival, slow and fast (router's clock report)
     - ``clk_link`` 197.2 / 117.4 ps, ``clk_host`` 245.5 / 149.0 ps
     - ``clk_link`` 217.5 / 131.1 ps, ``clk_host`` 282.2 / 177.0 ps
   * - skew and insertion, slow (``make clock-skew``)
     - ``clk_link`` 28.7 / 230.8 ps, ``clk_host`` 25.0 / 278.7 ps
     - ``clk_link`` 23.3 / 243.9 ps, ``clk_host`` 41.3 / 318.9 ps
   * - sign-off slack, setup and hold
     - +50.9 and +5.5 ps
     - +54.0 and +5.6 ps
   * - power, of it clock
     - 69.8 mW, 6.3 mW
     - 69.6 mW, 6.5 mW
   * - IR drop on ``VDD`` and ``VSS``
     - 1.39% and 1.33%
     - 1.37% and 1.32%
   * - sign-off verdict
     - SIGNOFF PASS, nothing pending (the spin's whole sign-off)
     - SIGNOFF PASS, nothing pending (the release run)

The integrator must take every view again, the abstract included. The
chip's clock distribution must be balanced against release 1.5's mean
arrivals (Clocks), and the tester must take the chains from release 1.5's
scan chain description.

Changes from release 1.3
------------------------

Release 1.4 keeps the RTL, ports, function, registers, clocks, modes,
budgets, outline, keep-out, pins, pin order, bump map and shift rules of
release 1.3. It is a new build with kept unit borders and spare cells
(built again from an empty build folder with equal hand-off files in run
30), so every view is new. The abstract is release
1.3's up to its obstructions, and only the obstructions inside the PLL
keep-out differ, since they follow the new routing there.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (run 25)
     - release 1.4 (run 29)
   * - layout
     - release 1.2's routed block with a functional ECO
     - a new build of the same RTL
   * - synthesis
     - flat, 50,670 cells with the macros
     - kept unit borders, 52,431 cells with the macros (run record 27)
   * - spare cells
     - none
     - 624 in 48 groups
   * - skew bound of the tree builder
     - 60 ps
     - 40 ps
   * - hold cells (``make hold-classes``)
     - 1,992
     - 2,033
   * - scan flops
     - 12,730
     - 12,730
   * - clock mean arrival, slow and fast (router's clock report)
     - ``clk_link`` 209.5 / 128.7 ps, ``clk_host`` 275.9 / 174.4 ps
     - ``clk_link`` 197.2 / 117.4 ps, ``clk_host`` 245.5 / 149.0 ps
   * - skew and insertion, slow (``make clock-skew``)
     - ``clk_link`` 30.8 / 243.5 ps, ``clk_host`` 33.7 / 309.4 ps
     - ``clk_link`` 28.7 / 230.8 ps, ``clk_host`` 25.0 / 278.7 ps
   * - sign-off slack, setup and hold
     - +46.6 and +6.0 ps
     - +50.9 and +5.5 ps
   * - power, of it clock
     - 69.3 mW, 6.5 mW
     - 69.8 mW, 6.3 mW
   * - IR drop on ``VDD`` and ``VSS``
     - 1.38% and 1.40%
     - 1.39% and 1.33%
   * - sign-off verdict
     - SIGNOFF OPEN, ``equiv`` pending (179 registers undecided)
     - SIGNOFF PASS, nothing pending (run 29, the spin's whole sign-off;
       release 1.4 had no release run)

The integrator must take every view again, the abstract included. The
chip's clock distribution must be balanced against release 1.4's mean
arrivals, and the tester must take the chains from release 1.4's scan
chain description.

Changes from release 1.2
------------------------

Release 1.3 is release 1.2's routed block with a functional ECO that adds
the refusal and count of credit overruns (Risle-LL interface, Credit
overruns, and the new register ``OVERRUNS`` under Register port). Every
start cell stayed in place, 380 cells that the new logic replaced were
removed, and 1,164 cells were added, 192 of them registers. The outline,
the pins and the abstract are those of release 1.2: the LEF is identical
byte for byte, and so are the PLL keep-out's contents and the power grid
with its feed points. The ports, clocks, modes, budgets, bump map and
shift rules are unchanged, and ``ID`` still reads ``0x524C_0100``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (run 20)
     - release 1.3 (run 25)
   * - function
     - a word past the credits is accepted and dropped by the buffer
     - refused and counted in ``OVERRUNS`` (``0x006``)
   * - scan chains (Scan and capture)
     - 12,538 flops, chains 11 to 15 of 775, 818, 776, 776 and 775 flops,
       chains 11 and 15 inverting
     - 12,730 flops, chains 11 to 15 of 781, 914, 829, 811 and 777
       flops, chains 11, 13, 14 and 15 inverting
   * - clock mean arrival, slow and fast
     - ``clk_link`` 207.9 / 127.7 ps, ``clk_host`` 275.2 / 173.9 ps
     - ``clk_link`` 209.5 / 128.7 ps, ``clk_host`` 275.9 / 174.4 ps
   * - skew and insertion, slow (``make clock-skew``)
     - ``clk_link`` 22.5 / 234.7 ps, ``clk_host`` 32.7 / 308.5 ps
     - ``clk_link`` 30.8 / 243.5 ps, ``clk_host`` 33.7 / 309.4 ps
   * - PHY input hold, slow (model, ``phy_rx_valid``)
     - 155.6 ps
     - 159.4 ps
   * - sign-off slack, setup and hold
     - +47.3 and +6.0 ps
     - +46.6 and +6.0 ps
   * - power, of it clock
     - 68.9 mW, 6.4 mW
     - 69.3 mW, 6.5 mW
   * - IR drop on ``VDD`` and ``VSS``
     - 1.38% and 1.40%
     - 1.38% and 1.40%

The integrator must take every view again except the abstract, since the
timing models, netlists, SPEF, DEF and GDS are the ECO layout's. The tester
must take the new chain lengths and inversions from the scan chain
description, because the new registers joined chains 11 to 15. A driver can read
``OVERRUNS`` to find a far end that breaks the credit rule.

Changes from release 1.1
------------------------

Release 1.2 keeps the ports, function, registers, clocks, modes,
outline, keep-out, pin positions and RTL of release 1.1. Every pin of the
abstract is where release 1.1 has it. The clock trees, the bump map that
the power grid assumes and the shift constraints are new, and the block was
built again from an empty build folder, so the integrator must take every
view again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (run 16)
     - release 1.2 (run 20)
   * - bumps the grid assumes
     - columns of one net at 20 + 40 k um, 10 VDD and 13 VSS
     - 40 um checkerboard centred on the die, 15 VDD and 14 VSS (Power)
   * - clock mean arrival, slow and fast
     - ``clk_link`` 179.7 / 105.4 ps, ``clk_host`` 253.8 / 163.0 ps
     - ``clk_link`` 207.9 / 127.7 ps, ``clk_host`` 275.2 / 173.9 ps
   * - skew, slow
     - ``clk_link`` 49.6 ps, ``clk_host`` 38.7 ps
     - ``clk_link`` 22.5 ps, ``clk_host`` 32.7 ps
   * - host input setup, slow (model)
     - 216.1 ps against a limit of 223.2 ps
     - 193.7 ps against a limit of 201.8 ps
   * - PHY input hold, fast (model)
     - 70.7 ps against a limit of 105.4 ps
     - 106.5 ps against a limit of 127.7 ps
   * - sign-off slack, setup and hold
     - +43.9 and +6.6 ps
     - +47.3 and +6.0 ps
   * - power, of it clock
     - 74.7 mW, 11.8 mW
     - 68.9 mW, 6.4 mW
   * - IR drop on ``VDD`` and ``VSS``
     - 2.36% and 1.74%
     - 1.38% and 1.40%
   * - shift mode
     - every D pin timed against ``clk_scan``
     - no timing into the D pins of the scan flops (Scan and capture)
   * - PLL keep-out contents
     - as the release 1.1 abstract
     - signal wires and vias on M2 to M7 moved (PLL keep-out)

The chip's bump map must match the new one, since the IR figures rest on
its feed points. The chip's clock distribution must be balanced again
against the new mean arrivals, which are 28 ps later on ``clk_link`` and
21 ps later on ``clk_host`` at the slow corner: the leaves now use smaller
buffers (``BUFx6f`` for up to 30 registers), which cut the clock power by
nearly half, and every SRAM has a leaf of its own. The tester must keep to
the shift rules of Scan and capture, on which the new shift constraints
rest.

Changes from release 1.0
------------------------

Release 1.1 has the same ports, function, registers, clocks, modes,
outline, keep-out and power feed points as release 1.0. One register
write in the receive checker was rewritten as a decode over the four
channels, which synthesizes to a netlist proved equal register by register
to that of release 1.0. The block was then built again from an empty build
folder, so every view is new, and the integrator must take all of them
together.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run 14)
     - release 1.1 (run 16)
   * - pin positions
     - as in its abstract
     - 1,329 of the 1,394 pins moved along their edges (half of them by
       under 1 um, the farthest by 58 um), 648 of them to the other layer
       of their edge (Pin map)
   * - PHY input hold, fast (model)
     - 48.8 ps
     - 70.7 ps, against a limit of 105.4 ps
   * - host input setup, slow (model)
     - 255.7 ps, over its limit at the table's slowest transition
     - 216.1 ps, within its limit of 223.2 ps
   * - reset input setup, slow (model, ``rst_host_n``)
     - 192.0 ps (``clk_host``), 338.6 ps (``clk_link``)
     - 495.9 ps (``clk_host``), 522.1 ps (``clk_link``), within the 952 ps
       bound inside the block
   * - clock mean arrival, slow and fast
     - ``clk_link`` 182.8 / 108.5 ps, ``clk_host`` 243.6 / 153.4 ps
     - ``clk_link`` 179.7 / 105.4 ps, ``clk_host`` 253.8 / 163.0 ps
   * - sign-off slack, setup and hold
     - +17.5 and +4.5 ps
     - +43.9 and +6.6 ps
   * - power and IR drop on ``VDD``
     - 71.5 mW, 1.87%
     - 74.7 mW, 2.36%

The chip's clock distribution must be balanced again against the new mean
arrivals, and its routing to the block's pins taken again from the new
abstract. Power and IR drop rose because the new clock tree has larger leaf
buffers (clock power 11.8 mW against 8.0 mW). The drop stays within the
block's 2.5% share.
