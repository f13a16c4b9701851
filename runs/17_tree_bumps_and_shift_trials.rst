Run 17: clock leaves, SRAM clock pins, bumps and the shift exception, judged before the rebuild
================================================================================================

Release 1.1 (run 15) met every target but spent 11.8 mW on the clock tree,
dropped 2.36% on ``VDD`` and carried 3,811 hold cells. The trials below were
run on its placement, each in a build folder of its own, at 4 threads, and
judged after the tree stage or after detailed routing. They decided the
changes that run 18 rebuilt from an empty build folder.

Clock leaves
------------

The tree builder fills a leaf up to 64 sinks unless told otherwise, and
aims at 37.5 ps of slew at the slow corner, as its log says (the line is
quoted in tools/README.rst). That is about 26 ps at the typical corner, against our 55 ps target, and it
gave ``clk_host`` leaves of about 45 sinks on ``BUFx16f``. The tree stage
halves any leaf over 32 sinks with a copy of its buffer, so 226 more
``BUFx16f`` went in. In sign-off's power report of run 15 the 383
``BUFx16f`` took 7.15 mW and the 100 ``BUFx24`` above them 2.86 mW, of the
11.80 mW of clock power, mostly internal power (11.7 and 19.4 uW each).

The plan's clock tree section derives 30 sinks within 30 um on ``BUFx6f``
from the slew target and the measured 0.68 fF of leaf capacitance per sink.

==========================  ============  ============  ============  ============
trial                       setup, tree   setup, route  hold cells    tree power
==========================  ============  ============  ============  ============
run 15 (release 1.1)        +45.7 ps      +41.4 ps      3,811         4.83 mW
30 sinks, builder's sizes   +3.2 ps       +22.3 ps      4,587         not measured
(after run 15)
30 sinks on ``BUFx6f``      +29.4 ps      +38.8 ps      4,336         2.50 mW
the same, SRAMs on the      +27.6 ps      +55.7 ps      1,819         2.62 mW
tree
==========================  ============  ============  ============  ============

Setup and hold are the router's at the slow and fast corners in
functional mode, hold cells are counted on the routed layout, and tree
power is the timer's estimate for the tree's cells at the slow corner
(``make clock-tree-report``), which is about 0.41 of sign-off's clock
power. The first trial after run 15 lost its setup on paths between
neighbouring registers whose leaves hung under different branch buffers
that the builder had sized differently. Its worst path at the router,
``u_rx_buffer.tail_q[1][1]`` into ``u_rx_buffer.old_q[1][7]``, launched
through ``BUFx12f`` and ``BUFx10`` at 258.4 ps and captured through
``BUFx16f`` and ``BUFx12`` at 222.8 ps. With one leaf buffer for every leaf
the same pair is clocked through ``BUFx6f`` on both sides and has +125 ps.
A trial that also kept the builder from ``BUFx16f`` and ``BUFx24`` above the
leaves gave the same slack after the tree (-9.3 against -10.2 ps before
repair), so the upper levels were left to the builder.

SRAM clock pins
---------------

SRAM inputs held 1,549 hold cells in run 15, tightest in capture and shift
mode at the fast corner. We looked at three causes. The doubled derate of
the typical-only SRAM views acts on the macros' own delays, so it moves
their read paths and not the hold check at their inputs. Distance from the
writing registers lengthens the data path and so helps hold. The clock
arrival was the cause. Each SRAM clock pin had been taken off the builder's
view and hung afterwards on the nearest register leaf, which it slowed with
its 25 fF, and that leaf often hung on a later branch than the registers
that write the SRAM. At the fast corner in capture mode an SRAM was clocked
on average 15.6 ps after the mean of its writers, and up to 34.8 ps after
(``u_rx_buffer.u_bank1_lo`` at 183.5 ps against 146.0 ps for
``write_word_q[101]``). Against the macros' 50 ps hold time every short
input path then needed a delay cell.

Three ways of clocking the SRAMs were tried on the 30-sink tree. A driver
of its own for each SRAM, fed from the input of the branch buffer above
the nearest leaf and placed at the pin, still arrived late, because that net reached the pin over a
long wire (75.7 ps through the driver at the fast corner). The same driver
placed beside the branch buffer drove a 38.7 ps wire instead, and the SRAM
came 42 ps after its writers. Leaving the SRAM clock pins on the tree when
it is built worked: the builder gives each SRAM a leaf of its own, balanced
with the registers, and the hold cells on SRAM inputs fell from 832 to 242
after the tree stage. On the rebuilt layout (run 18) each SRAM is clocked on
average 8.9 ps before its writers (from 19.3 ps before to 3.7 ps after).

Bumps
-----

Sign-off's static IR check on run 15's final layout with the new bump map
(a centred 40 um checkerboard, the plan's power grid section) and nothing
else changed (``--only ir``) gave ``VDD`` 1.73% (10.9 mV) and ``VSS`` 1.65%
(10.4 mV), against 2.36% and 1.74%. The old worst point, the clock buffer at
(216.4, 25.7) um, dropped 6.6 mV instead of 14.8 mV. ``--only rebuilt``
passed with the regenerated feed points.

Shift exception
---------------

The shift constraints now cut every path into the D pins of the scan flops
(the integration notes' scan protocol, proved by the scan shift
simulation). Sign-off's constraint checks on the placed design
(``--early``) passed: no blanket, every exception with a reason and
matching paths, no port with hold cut. On run 15's flow from placement the
hold cells fell from 3,811 to 2,949: port paths 1,533 to 834, crossings 180
to 1, functional 44 to 9. Router setup was +48.9 ps and hold +7.5 ps.

Not done here: no whole sign-off ran on these trials. The trials ran at 4
threads and the rebuild at 8, so their layouts differ in detail.
