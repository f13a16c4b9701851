Risle-LL integration notes
==========================

Risle-LL is a flat hard block of 24 SRAM macros and 64,640 cells in
ASAP7 as routed (taps and fill excluded, run record 10), 220.0 x 183.3 um,
with the PHY on its west edge, the adapter fabric on its
east edge, the register port on the north edge and the test
ports on the south edge. Its ports, formats and registers are defined in
Risle-LL interface, and the reasons for the figures below are in Risle-LL
architecture. These notes list what the chip has to provide and what it
gets. The final outline, insertion delays and power are recorded in the run
records (runs/) and replace the planned figures given here.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - notes
   * - ``clk_link``
     - 1.0 GHz
     - PHY transmit PLL
     - the clock of the PHY's 320-bit interface in both directions
   * - ``clk_host``
     - 1.05 GHz
     - adapter fabric PLL
     - asynchronous to ``clk_link``, with no phase or frequency relation
       assumed
   * - ``clk_scan``
     - 100 MHz
     - tester
     - used only while ``scan_mode`` is high

The host clock must run at 1.05 GHz. Its 5% lead over the link clock is
the only margin of the receive buffer's drain, and the block is not timed
for a faster clock. Each functional clock passes through a clock
controller and its tree before it reaches a register. The insertion delay
from the port is at most 350 ps with 80 ps of skew. As routed (run record
10, slow corner, late arrivals, the same in functional and capture mode),
``clk_link`` reaches its 2,475 clock pins between 238.4 and 273.3 ps after
the port and ``clk_host`` its 10,107 pins between 295.8 and 332.2 ps. Both functional clocks must run during a capture,
since the capture pulses are functional clock pulses.

Resets
------

``rst_link_n`` and ``rst_host_n`` are active low and may be asserted at any
time without regard to the clocks. Each must be held low for at least four
cycles of its own clock, with that clock running. Inside the block each
domain leaves reset on the second rising edge of its clock after its port
rises, and the logic that crosses between the domains leaves two edges
later, once both ports are high. The two ports may be released in any
order.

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
       registers and contexts are kept, complete received messages still
       reach the host
     - nothing, the link comes up again with the kept settings once the
       host has taken the messages kept from before the reset
   * - ``rst_host_n`` alone
     - all registers return to reset values, the receive buffer is
       emptied, and the link goes down
     - write the contexts and settings again, then set
       ``CONTROL.link_enable``

A far end that restarts sends INIT, and the block then goes through the
same recovery as after a pulse on ``rst_link_n``. ``STATUS.link_restarts``
counts these events. Messages cut by a reset are dropped in both
directions and micropackets not yet acknowledged are lost, so the layer
above must be able to resend them. The full outcome of each case is in
Risle-LL interface, section Clocks and resets.

The management controller must hold ``reg_req`` low while ``rst_host_n``
is low. An access in the first host cycle after a reset ends is answered
normally. With ``scan_mode`` high the reset synchronizers are bypassed and
the reset ports act directly.

Register port
-------------

The register port is asynchronous to both clocks of the block. The
controller follows a four-phase handshake:

#. Drive ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raise
   ``reg_req``.
#. Hold the three inputs unchanged for at least four host periods
   (3.81 ns) from the rise of ``reg_req`` at the pin.
#. Wait for ``reg_ack`` to rise, then sample ``reg_rdata`` no sooner than
   952 ps after that rise.
#. Lower ``reg_req``. The block lowers ``reg_ack`` once it sees the fall.
#. Start the next request only after ``reg_ack`` has fallen.

.. list-table::
   :header-rows: 1

   * - path
     - bound inside the block
   * - ``reg_write``, ``reg_addr``, ``reg_wdata`` to their sampling registers
     - 952 ps
   * - ``reg_ack``, ``reg_rdata`` from their registers to the pins
     - 1904 ps

``reg_req`` goes only to its synchronizer. The inputs must be stable at
the pins before ``reg_req`` rises there, so the wiring between the
controller and the block must not let the data arrive after the request.
The block samples the inputs one to three host cycles after the request
arrives. ``reg_rdata`` is loaded one host cycle before ``reg_ack`` rises,
but its path to the pins may take up to 1904 ps while that of ``reg_ack``
takes almost nothing. It can therefore settle up to 952 ps after
``reg_ack`` rises at the pin, which is why the controller waits that long
before it samples.

PHY and host interfaces
-----------------------

Both interfaces are synchronous to their clock, and their budgets count
from the mean arrival of that clock at the block's port registers, not
from the clock pin. That arrival lies up to 350 ps after the clock pin,
and the chip's clock distribution must balance the PHY's and the fabric's
clocks against it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``phy_*``
     - ``clk_link``
     - 0 to 350 ps
     - 0 to 350 ps
   * - ``host_*``
     - ``clk_host``
     - 0 to 475 ps
     - 0 to 475 ps

An input must be valid at the pin no later than its maximum input delay
after the edge, and it may change right at the next edge. An output is
valid at the pin no later than the period minus its output delay after the
edge (650 ps on the link side, 477 ps on the host side) and holds until
the next edge. All ports of both interfaces are registered next to their
pins, except ``host_rx_ready`` and ``host_wa_ready``. These two drive
load enables inside the block directly and must meet the same 475 ps input
delay.

The budgets assume that each input is driven like a ``BUFx4_ASAP7_75t_R``
output and that each output drives 2 fF at the pin, since the
specification gives no drivers or loads. A stronger load or a weaker
driver at the chip level eats into the same budgets.

The PHY cannot stall the block, and the block does not stall the PHY.
``phy_tx_valid`` is high in each link cycle outside a link reset, and the
block takes a micropacket in every cycle in which ``phy_rx_valid`` is high.

Scan
----

The block has sixteen scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
No chain mixes the two domains. The chain lengths and the domain of each
chain are known after stitching and are recorded in the run records.
``scan_out`` is low outside shift. All test ports are on the south edge and
are timed against ``clk_scan`` with 4 ns input and output budgets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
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
     - ``clk_link`` or ``clk_host``, chosen by ``scan_capture_host``

In functional operation the chip must hold ``scan_mode`` and ``scan_en``
low. A capture pulses one domain, the host domain with
``scan_capture_host`` high and the link domain with it low. After
``scan_en`` falls, the selected controller takes up to three cycles to see
the fall, waits eight cycles and passes two pulses, so the tester must keep
``scan_en`` low for at least 13 functional cycles (13 ns). Two scan clock
periods cover this.

PLL keep-out
------------

A square at the northwest corner of the block, with a side of one fifth of
the block height (about 36 um), is left free for the PHY reference PLL.
The floorplan keeps the block's cells, macros and pins out of it. The
block's routing and power straps may still pass over it, so a PLL that
needs the layers above it clear needs a routing blockage added to the
floorplan. The PHY pins on the west edge lie south of the square.

The abstract (``risle_ll.lef``) obstructs every used layer over the whole
block except this square, from (0, 146.664) to (36.666, 183.33) um. Inside
it each layer is obstructed only by what the final database has there,
clipped to the square, and the cut layers by the via cuts there. As built
(run 11's layout, ``reports/6_abstract_keepout.rpt``, area within the
1344.4 um2 square, overlaps counted once):

.. list-table::
   :header-rows: 1

   * - layer
     - what crosses the square
     - shapes
     - area (um2)
   * - M1, V1, V9
     - nothing
     - 0
     - 0
   * - M2
     - signal wire ends and their vias, within 5.3 um of the east edge
     - 27
     - 0.42
   * - V2 to V4
     - signal via cuts
     - 14, 23, 33
     - 0.005, 0.010, 0.019
   * - M3, M4
     - signal wires and vias
     - 73, 110
     - 3.44, 5.16
   * - M5
     - VDD and VSS straps (7 + 7), strap vias, signal wires and vias
     - 217
     - 67.0
   * - V5
     - strap via cuts (182) and signal via cuts (17)
     - 199
     - 1.27
   * - M6
     - VDD and VSS straps (6 + 7), strap vias, signal wires and vias
     - 221
     - 132.8
   * - V6
     - strap via cuts (276) and signal via cuts (21)
     - 297
     - 0.30
   * - M7
     - VDD and VSS straps (3 + 4), strap vias, signal wires and vias
     - 137
     - 141.9
   * - V7
     - M7 to M8 strap via cuts
     - 6216
     - 6.35
   * - M8
     - VDD and VSS mesh straps (7 + 6) and strap vias
     - 142
     - 634.8
   * - V8
     - M8 to M9 strap via cuts
     - 14700
     - 23.5
   * - M9
     - VDD and VSS mesh straps (6 + 7) and strap vias
     - 97
     - 641.9

No cell, pin, implant, blockage or fill lies in the square.

Power
-----

The block has one supply, VDD and VSS, used by both the logic and the
macros. Signals use M1 to M7, and M8 and M9 carry the block's power mesh.
The grid is designed for an assumed flip-chip bump array above the block,
with VDD and VSS bumps alternating at a 40 um pitch, each a 16 um pad over
the M9 straps of its net (the points are in the sign-off configuration's
power sources). A chip that feeds the block differently needs the grid
checked again.

The planned power is about 83 mW (33 mW of macros at the specification's
figures and about 50 mW of logic), which is about 2 W/mm2. The static IR
drop limit of 2.5% per rail at the slow corner (0.63 V) is the block's
share only. The drops of the package, the bumps and any chip-level grid
add to it, so the chip's budget must leave 2.5% for the block.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into
build/flow/handoff/, with ``SHA256SUMS`` over all of them (names relative to
that folder, so ``sha256sum -c SHA256SUMS`` checks them there). The
abstract and the two Liberty models are also committed under views/, each
with a first line that names it generated; sign-off's ``rebuilt`` check and
``make check-committed-views`` compare them with the built ones.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block merged with the kit's cells and macros
   * - DEF
     - the final layout
   * - LEF
     - outline, pins with their layers, and obstructions, with the PLL
       keep-out cut out as above
   * - Liberty
     - timing of the block's ports at the sign-off corners
   * - netlist
     - the routed Verilog netlist, with scan chains and macros, without
       (``risle_ll.v``) and with (``risle_ll_pg.v``) supply pins; neither
       holds the tap or filler cells
   * - scan chains
     - ``risle_ll_scan_chains.txt``: each chain's domain, clock, length,
       scan ports and inversion, then its flops in shift order
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the constraints of the three modes (``func``, ``shift``,
       ``capture``), in ps

The kit's SRAM macros come with typical-only timing models. Timing through
a macro at SS and FF is taken from those models with a 10% derate, and
macro power rests on the specification's assumed figures. Figures in the
views that rest on these models, including the block's Liberty timing and
its power, are estimates. Whether a set of views comes from a signed-off
database is stated in the run records.
