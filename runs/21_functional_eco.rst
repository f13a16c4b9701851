Run 21: the functional ECO stage on release 1.2's routed layout
==============================================================

Release 1.3 adds the refusal and count of credit overruns (commit
``5a6cbbd``) to release 1.2's signed-off layout as a functional ECO, so
that nothing else of that layout moves. The start is release 1.2's final
DEF, built from the whole tree of ``80a1a17`` in ``build/release_1_2``
(``make eco-start``, 9 min 40 s on 8 threads) and checked against the
release run's SHA-256 of it (``9b1cca96...``, run record 20), which it
matched. The patch comes from the new RTL's synthesized netlist
(``build/flow/1_synth.v``, 50,670 cells against 50,082).

The patch
---------

``scripts/eco_patch.py`` pairs the registers of the new netlist with those
of the start by name and finds 192 new ones: the per-channel slot counts
(``u_rx_checker.accepted_count``, 32), the overrun counts
(``u_rx_checker.overrun_count``, 32) and the overrun count's Gray
synchronizer (``u_overrun_sync``, 128). Every register, macro or port
input that they reach through logic has changed: 68 start registers
(``reg_rdata_q``, ``expected_tseq``, ``rseq_to_send``, ``error_sent`` and
the receive FIFO's write pointers and ready flag) and the write enables of
the six receive FIFO macros. No output port changes. The fan-in cones of
those endpoints and of the new registers are copied from the new netlist,
944 cells, ending at registers, macros, ports and the cells that the RTL
instantiates by name (the reset bypasses), with synthesis's fanout buffers
left out. The start's logic that drove the changed endpoints and that
nothing else reads is swept, 380 cells (most of them the register port's
old read multiplexer).

Trials
------

Each trial ran the whole ECO stage (about 10 minutes on 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - trial
     - what was seen
     - cause and fix
   * - a
     - 931 new nets without a global route (GRT-1271) and setup -955 ps
       with placement estimates, on a path through an inverter driving
       65 fF. Stopped before detailed routing.
     - The start DEF has no global routes, so the incremental router saw
       no base: the stage now routes every unrouted net once before it
       starts. The copy included the host cross reset's bypass cell, and
       its new reset net spanned the die: cones now end at cells that the
       RTL instantiates by name, and fanout buffers are not copied.
   * - b
     - 81 start cells moved or resized and fill overlapping them, so the
       final placement check failed (DPL-0033).
     - The repair's own legalizer moved unlocked start cells. Start cells
       now stay locked from the patch to the end of repair.
   * - c
     - Repair chased 119 setup misses on the new synchronizer's first
       stages, from -374 to -127 ps, and resized 504 cells for them.
       Stopped.
     - The crossing constraints find their registers by name when they
       are read, before the patch, so the new Gray synchronizer was timed
       as a same-period path. The constraints are read again after the
       patch.
   * - d
     - Complete: 1,161 cells added, 380 swept, no start cell moved or
       resized, 1,949 nets routed again, no router violation, setup
       +45.2 ps and hold +6.5 ps in the flow's extraction (the start's
       +43.9 and +6.5). Sign-off's ``frozen`` check passed 7 of 7, and its
       ``grid`` check failed: 739,330 supply pins of added cells and of the
       replaced fill on no net.
     - A DEF carries no global connection rules, so the stage's
       ``global_connect`` did nothing. It now sets the two rules first.
   * - e
     - As d, with every supply pin connected. Whole sign-off (run record
       22): every check but ``equiv`` passed. The clock pin slew rose from
       29.6 to 48.5 ps at TT.
     - The new registers hung on the nearest leaf with room, up to 49.9 um
       from its buffer (median 17.4 um), since most leaves near the patch
       were full. See trial f.
   * - f
     - Each register more than 18 um from its leaf's buffer moved towards
       it to 18 um (the tree stage's own reach) before legalization. In
       sign-off's ``slack`` check the hold slack came out at +4.8 ps, on
       a new scan path (``u_rx_checker.error_received`` to the scan input
       of ``accepted_count[5]``) that the repair had left at its 5 ps aim
       on placement estimates.
     - The patch's hold repair aims at 10 ps (flow setting
       ``functional_eco_hold_margin``), which added one delay cell.
   * - g
     - The layout of release 1.3 (run record 23). 1,164 cells added (944
       copied, 192 registers, 27 repair buffers and one delay cell), 380
       swept, no start cell moved or resized, 5,674 fill cells under new
       cells dropped and the rest of the start's fill kept in place,
       1,960 nets routed again, no router violation. The flow's
       extraction reads setup +44.9 ps and hold +6.5 ps.
     -

The final stage
---------------

``flow/eco_functional.tcl`` reads the start DEF, extracts it once to time
the start, and then:

#. puts in the copied cells and the new registers (as scan flops of their
   size and threshold), moves the changed endpoints onto the copied cones
   and deletes the swept cells;
#. places each new cell at the centre of its placed neighbours' pins, in
   rounds, and moves a new load on a buffered net (a reset, a select) to
   the tree's nearest net;
#. hangs each new register on the nearest leaf of its domain with fewer
   than 32 sinks (the tree stage's split bound; the leaves were filled to
   30 for clock power, at half the slew limit) and moves it to within
   18 um of the leaf's buffer, then legalizes with every start cell
   locked;
#. inserts each new register into a chain of its domain after the
   nearest scan flop that is not a synchronizer's first stage;
#. routes the new nets globally, reads the constraints again, and repairs
   slew, setup and hold (10 ps aim) on the nets whose pins changed, with
   every other net and every start cell held;
#. removes the wires of every changed net, routes them incrementally and
   in detail, puts back each start fill cell where no new cell stands and
   fills the gaps.

Results of trial g:

===========================================  ===============  ===============
figure                                       start (1.2)      ECO
===========================================  ===============  ===============
setup, flow's extraction, func SS            +43.9 ps         +44.9 ps
hold, flow's extraction, func FF             +6.5 ps          +6.5 ps
hold cells (``make hold-classes``)           1,991            1,992
clock nets (``make clock-tree-report``)      10.06 pF         10.33 pF
leaves by largest fanout                     30               32
scan flops                                   12,538           12,730
===========================================  ===============  ===============

The picture ``runs/layout_eco_patch.png`` (``make eco-picture``) shows
the start's cells in grey, the macros in green, the patch's cells in red
and its registers in yellow. The patch lies between the receive checker,
the receive FIFO's write side and the register block, west of the
centre.

Repeatability: trial g's stage was run twice more on the same inputs, in
the rehearsal of run record 24 on a fresh clone and after the final-files
procedure of ``8e6fd52``, and both gave the same final DEF (SHA-256
``cfa916ca...``), netlist and parasitics byte for byte, and in the
rehearsal the same hand-off files.

