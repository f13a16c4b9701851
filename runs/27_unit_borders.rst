Run 27: kept unit borders and the unit trial
============================================

Release 1.3's functional ECO could not be signed off because sign-off's
``equiv`` check left 179 ECRC registers of the transmit scheduler
undecided. The transmit scheduler's RTL had not changed, but the flat
synthesis of the new RTL built its XOR trees in another order than release
1.2's synthesis, which the ECO layout keeps. A flat synthesis rebuilds
every unit whenever any unit changes, so every later ECO would meet the
same wall.

What changed
------------

Synthesis now keeps the borders of the units and of the small modules at
the top (``kept_modules`` in ``flow/settings.tcl``): the seven units,
``cdc_fifo``, ``count_sync``, ``settings_sync``, ``sync_cell``,
``clock_controller`` and ``reset_sync``. Each kept module is built once
for all its places, against the times at its ports in the committed
border file ``tools/synth_borders.txt`` (written by ``make synth-borders``
from a synthesis of the current RTL without the file). Nothing is
optimized across a kept border. The netlist is still written flat, with
every cell under its instance path, so that the floorplan, the constraints,
the crossing list and the own checks find what they found before. All
12,792 registers, macros and kit cells of the flat netlist of run 26 are
found under the same names in the new one.

A first try kept ``sync_cell`` flat. Its two places at the top
(``u_link_up_sync``, ``u_queues_empty_sync``) then belong to the top's own
logic, which is built again with every change of ``risle_ll.v``, and
``u_queues_empty_sync`` came out with another flip-flop flavour in the two
netlists. ``sync_cell`` was added to the kept modules and the border file
written again.

Unit trial
----------

``make unit-trial`` synthesizes release 1.2's RTL (``80a1a17``, only
``rtl/``) and the current RTL with the same script and border file and
compares the two netlists unit by unit with ``scripts/compare_units.py``.
The script splits each netlist by the first part of the instance path and
compares each unit as a graph of cells, pins and nets, names aside: a
colour refinement runs on both graphs together until the colours of the
two sides differ or no class splits any more. Nets that leave a unit are
known only by the pins they reach inside it. Register names, which come
from the RTL, serve as starting colours, and names that synthesis makes up
are never used. ``make units-compare-fails`` shows it failing on one gate
of ``u_tx_scheduler`` changed to another cell, on two swapped inputs, on
one input moved to another net and on a line that it does not read.

::

    PASS u_tx_scheduler: identical, 16289 cells
    PASS u_tx_fifo: identical, 252 cells
    PASS u_link_sequencer: identical, 3999 cells
    PASS u_link_control: identical, 111 cells
    PASS u_rx_fifo: identical, 252 cells
    PASS u_rx_buffer: identical, 5395 cells
    PASS u_st_unit: identical, 18492 cells
    ...
    PASS u_credit_sync: identical, 451 cells
    PASS u_freed_sync: identical, 451 cells
    PASS u_status_sync: identical, 224 cells
    PASS u_settings_sync: identical, 170 cells
    PASS u_link_up_sync: identical, 6 cells
    PASS u_queues_empty_sync: identical, 6 cells
    INFO u_overrun_sync: not in the golden netlist (0 and 451 cells)
    INFO u_reg_block: 1632 and 1672 cells differ
    INFO u_rx_checker: 3715 and 4083 cells differ
    INFO glue: 23 and 23 cells differ
    PASS units-compare: 19 units identical as expected

The 19 units whose RTL is the same in both come out identical, the
transmit scheduler among them. For each of them the netlist lines that
carry its prefix are also equal as text once the top-level nets at the
unit's border, which synthesis numbers anew, are renamed one to one (a
check of these two netlists found such a renaming for all 19). The
register block, the receive
checker and the top's own logic (23 cells of reset gating) changed in
release 1.3 and differ, as expected.

Modules that serve several places:

========================  ==========================================  ================================
module                    places                                      result
========================  ==========================================  ================================
``cdc_fifo``              ``u_tx_fifo``, ``u_rx_fifo``                both identical
``count_sync`` (COUNT 4)  ``u_credit_sync``, ``u_freed_sync``,        both identical, the third place
                          ``u_overrun_sync`` (release 1.3 only)       is new
``count_sync`` (COUNT 2)  ``u_status_sync``                           identical
``clock_controller``      ``u_link_clock``, ``u_host_clock``          both identical
``reset_sync``            four places, two parameter sets             all identical
``sync_cell``             two at the top, and inside the kept         both top places identical
                          modules and the register block
========================  ==========================================  ================================

The count synchronizer with four channels gained a place in release 1.3
(``u_overrun_sync``), and its surroundings differ from place to place: one
carries a count from the link clock to the host clock and one the other
way. In the synthesis of release 1.2's RTL the border file's times for
that module do not apply, since its places differ from those of the file,
and synthesis gives it new ones. Its two older places still came out
identical. This is a result of this pair of runs, not a guarantee: a
change in the places of a module that serves several places lets
synthesis build it anew.

Cost of the kept borders
------------------------

Against the flat synthesis of run 26 (same RTL, same script otherwise):

======================================  ============  ============  ============
figure                                  flat (run 26  kept borders  kept borders
                                        build)        skew bound    skew bound
                                                      60 ps         40 ps (spin)
======================================  ============  ============  ============
synthesized cells                       50,670        52,431        52,431
synthesized area, macros included       19,618.7 um2  19,764.0 um2  19,764.0 um2
cell area by LEF (floorplan)            7,480.8 um2   7,626.1 um2   7,626.1 um2
starting utilization at the outline     52.2%         52.6%         52.6%
placement worst setup (ideal clocks)    +66.2 ps      -1.9 ps       -1.9 ps
tree skew after routing, link / host    19.5 / 28.1   39.1 / 44.3   27.0 / 24.0
final worst setup, router's extraction  +53.6 ps      +29.4 ps      +45.3 ps
final worst hold, router's extraction   +7.3 ps       +5.8 ps       +6.4 ps
hold cells (``make hold-classes``)      1,992 (1.3)   2,175         2,033
======================================  ============  ============  ============

The outline is release 1.2's (219.672 x 183.060 um), and both netlists
are within the floorplan check's 52 +- 1% band; the kept borders add
145 um2 of the about 307 um2 that the band leaves above the flat netlist. The
kept-border columns include the spare cells. Skew is that of the flow's
own clock report of the final stage (SS, functional mode). The flat
column's skew is release 1.2's and its hold cells those of release 1.3,
since run 26's build was not measured for either.

The setup cost comes from one border. The receive buffer hands its
draining channel (``drain_vc``, straight from register ``term_vc_q``) to
the scheduled-transfer unit, whose logic behind it is deep. Built flat,
synthesis shapes that cone as one path. With the border kept, each side
gets a guessed share of the period, the transfer unit's share is too
short, and synthesis relaxes the host clock's aim for both modules, so
their own register-to-register paths come out slower as well (the worst
placed paths are inside ``u_st_unit``, from ``sum_offset_q`` to
``channel_address_q``). Placement and the clock tree's repair recover
most of it. The border was kept: opening it would put the transfer unit
and the receive buffer into the top's own logic, which is built again with
every change at the top, and a register at the border would be an RTL
change, which this release does not make.

The first spin build met the setup target with 9 ps to spare but held
2,175 hold cells, over the 2,100 of the targets. Its tree skew was 39.1
and 44.3 ps after routing, against 19.5 and 28.1 ps in release 1.2: the
tree builder spends skew on setup up to its bound (60 ps), and the slower
transfer unit gave it reason to. The wider skew then had to be padded
back at the port registers and scan paths (1,610 hold cells on port
paths, 798 of them on the host transmit input register alone, against
257 in release 1.2). With the bound at 40 ps the tree came out at 27.0
and 24.0 ps, and setup after routing rose to +45.3 ps, since the route
stage's repair no longer worked against the skewed tree. Hold cells fell
to 2,033: 674 on port paths, 346 on scan paths and 1,007 on SRAM inputs
(run record 29).

Not checked
-----------

The comparison shows equal colour classes, not a proof of isomorphism. Two
outputs of one kind that trade places at a unit's border are not seen,
since nets that leave a unit have no identity. The text comparison above
covers that for this pair of netlists, with the border nets renamed one
to one.
