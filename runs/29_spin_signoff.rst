Run 29: the release 1.4 spin, built and signed off with a new record
====================================================================

Release 1.4 is a full spin of release 1.3's RTL: synthesis with kept unit
borders (run record 27), release 1.2's outline and pin shapes as fixed
inputs, and spare cells. The flow of commit ``9f3252b`` built it in the
working folder from synthesis to the hand-off views (``make views``, 8
threads), and ``signoff run signoff/risle_ll.toml --record -j 8`` judged
it in 23 min 23 s and wrote the ``risle_ll`` rows of ``runs/signoff.csv``
anew. This is not the release run, which must start from a fresh clone
with an empty build folder.

What differs from release 1.2's flow
------------------------------------

- Synthesis keeps the units' borders against committed border times, and
  writes the netlist flat under the same names (run record 27).
- The floorplan takes release 1.2's die (219.672 x 183.060 um) from the
  settings instead of sizing it from the synthesized area, and places the
  1,392 pins from shapes taken from release 1.2's final DEF
  (``flow/pin_shapes.txt``). The spin's floorplan writes the same PINS
  section as release 1.2's final DEF, line for line.
- Placement inserts the spare cells after global placement and scan
  stitching, and every stage checks them before it saves its database.
- The tree builder's skew bound is 40 ps instead of 60 ps (run record 27
  gives the cause).

The bump map, the power grid, the macro places, the constraints and every
limit are unchanged. The feed points that the floorplan writes equal the
committed ones.

Placement and spare cells
-------------------------

::

    Floorplan: cells 7626.1 um2, macros 12613.2 um2, die 219.672 x 183.060 um, core utilization 52.6%
    Spare cells: 624 in 48 groups (47 on the grid, 1 added), farthest register 21.9 um from a group
    worst slack max -1.86        (placement, ideal clocks)

On the final DEF ``make spare-cells`` gives::

    total                              624      48
    PASS spare cells present: 624, 0.99% of 63183 standard cells (taps and fill not counted)
    PASS every one of 48 groups holds all 12 kinds
    PASS every spare input tied within its group
    PASS every spare output open
    PASS every one of 12752 registers within 25.0 um of a whole group: farthest 21.3 um,
         u_tx_scheduler.g_channel[2].entry_q[0][6]$_DFFE_PP_ from group g39

Each group holds a plain ``DFFHQNx1``, two ``INVx2``, one each of
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``XOR2x1``, ``XNOR2x1``, ``BUFx2`` and ``TIEHIx1``, and the ``TIELOx1``
that ties every spare input of the group. The layout picture
(``runs/layout.png``) marks the groups in yellow: 47 on a 30 um grid over
the core, in the standard-cell area and in the channels between the
retransmit and FIFO macros, and one more where a register of the transmit
scheduler was over 22 um from every group. Placement without the spare
cells, from the same synthesis and floorplan, gave -1.37 ps at placement
and +29.9 / +5.2 ps after routing with the 60 ps skew bound, against
-1.86 ps and +29.4 / +5.8 ps with them.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  crossings    14 of 14 items passed, 312 s
    PASS  slack        66 of 66 items passed, 520 s
    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 993 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS risle_ll: 30 passed; not applicable: antenna, levels, faults, record

The whole report is in ``runs/signoff_excerpt.txt``. ``frozen`` kept
ports, pins, pin order and outline against release 1.2's final DEF, which
``make eco-start`` built from ``80a1a17`` and checked by its SHA-256.
``rebuilt`` found the committed abstract, timing models and feed points
equal to the built ones. ``signoff/pending`` is empty.

Figures
-------

==========================================  ======================  ======================  ================
figure                                      release 1.2 (run 20)    release 1.4 (run 29)    target
==========================================  ======================  ======================  ================
setup / hold slack, every mode and corner   +47.3 / +6.0 ps         +50.9 / +5.5 ps         +20 / +5 ps
hold cells (``make hold-classes``)          1,991                   2,033                   at most 2,100
power, clock power (estimates)              68.9, 6.4 mW            69.82, 6.31 mW          71.5, 8.0 mW
IR drop VDD / VSS (estimates)               1.38% / 1.40%           1.39% / 1.33%           2.0%
skew / insertion, ``make clock-skew``, SS   22.5 / 234.7,           28.7 / 230.8,           80 / 350 ps
(``clk_link``, ``clk_host``)                32.7 / 308.5 ps         25.0 / 278.7 ps
clock pin slew at TT                        29.6 ps                 30.5 ps                 60 ps (plan 55)
port register skew, worst                   11.4 ps                 11.6 ps (shift),        in ``clocks``
                                                                    11.4 ps (functional)
SLVT share (``make slvt-share``)            4.3%                    5.5%                    at most 25%
synthesized cells (sign-off's count)        50,058                  52,407
final standard cells (sign-off's count)     59,891                  63,183 (624 spares)
mutants, coverage (lines / branches)        29/30, 17/20;           29/30, 17/20;           bars held
                                            99.3 / 98.5%            99.30 / 98.55%
==========================================  ======================  ======================  ================

Setup is worst from ``host_rx_ready`` to the transfer unit's output
register (``u_st_unit.rx_out_data_q[87]``), hold at FF into a data input
of the receive buffer's side SRAM (``u_rx_buffer.u_bank0_side``, from
``write_word_q[275]``). The 2,033 hold cells are 674 on port paths, 346
on scan paths, 1,007 on SRAM inputs, 2 on crossings and 4 functional
(``make hold-classes``), where release 1.2 had 1,262, 317 and 382 of
these three classes: with the tighter tree the padding moved from the
port registers to the SRAM inputs. The SRAM clock pins join the tree
after it is built, and their arrival against the registers that feed
them was not measured here.

Own checks
----------

On the same build, beside the sign-off run: ``make check-floorplan``
(starting utilization 52.6%, 1,392 pins on their edges and layers, 24
macros, 12,730 scan flops on 16 chains), ``make checks`` (equivalence of
the final netlist with the RTL, scan shift with SE high at all 12,730
scan flops on each of 914 shift pulses, capture pulses, reset X-check,
clock skew in func and capture, SLVT 5.5%), ``make spare-cells``, ``make
hold-classes``, ``make clock-tree-report`` (``clk_link`` 135 tree cells,
116 leaves; ``clk_host`` 417 cells, 387 leaves) and ``make
check-committed-views`` all passed.

``make checks-fails`` stopped at first at one case:
``overrun-off-equivalence-fails`` ended its bad input (every word on
channel 3 refused) with no answer instead of "is not equivalent". The
cause was a stale file, not the check: the synthesized netlist of the
commit before the change (``e91d12a``), against which the held-off RTL is
proved, had been written by the flat synthesis of an earlier session, and
its rule named no input, so make did not write it again when synthesis
changed. The candidate, synthesized with kept borders, then kept the
overrun count's synchronizer registers, which had no partner, and the
checker found no trace to the difference. The rules of both netlists now
depend on the synthesis script, its border file, the settings and the
constraints. With both netlists from the current synthesis the bad input
ends with "is not equivalent" again, and ``make checks-fails`` passed all
26 of its cases on the same build (2 min 27 s, at ``a9141d3`` with that
dependency added). The good case, ``make overrun-off-equivalence`` in CI,
passed on either base.

Hand-off views
--------------

``make views`` wrote ``build/flow/handoff/`` with these checksums, which
the release run's views must equal::

    e79181d4c883c2be256b32924539c2c842adc5c6f412fb1ee72d7a5d32a57725  risle_ll.def
    a2dca5a1ab276f0b26ed8f9f3d78218abcce17e0861c6b137f5dab7a391570ca  risle_ll.gds
    723937cc19c41367eaf334c2bfbbb0e9288e7cd9d84bbfb379abff52c44a820a  risle_ll.lef
    0cad26bb593aaedae83da69baba30364e6146eb656e2c972f744339e0e36efd4  risle_ll.v
    94ffbcd81436f246b6c22145bda8aedc44f03fa697881d12a5c766ff83e880c9  risle_ll_capture.sdc
    672727a55b6e5c0abe7d4bc4bc1c8a2b1f41a5b6c746d75ba5ef2c31f7640931  risle_ll_fast.lib
    bd89783bbed527c1ed167de0a3bb2632419c973121e5dae793689873f2d6a845  risle_ll_fast.spef
    e324fb298bc75ae4b8726f3358cfdb87205d92a9a3ba436b93797aba1300ff67  risle_ll_func.sdc
    b5092bef3a7b691eda8cc1059cd31cff46f8ccd29e0b26d08cd58b047ee713f2  risle_ll_pg.v
    75b2c132b063c79d21974ee14dfa0b892a3eb013071bf84b6df8f174ddbfecaf  risle_ll_scan_chains.txt
    e154880ddcc58cd62c1304b313386f1f7949c8d1b4b36c40d5e8b4e34c751368  risle_ll_shift.sdc
    f72645228b88794236c18b29059c0aa0aeba5555c6efbb9b87bde54ee88c0504  risle_ll_slow.lib
    bd89783bbed527c1ed167de0a3bb2632419c973121e5dae793689873f2d6a845  risle_ll_slow.spef

The abstract keeps release 1.2's outline, pins and PLL keep-out; only its
obstructions differ.

Not run
-------

This is the working folder's build, not a fresh clone with an empty build
folder, so it does not stand for the release run. The build time from an
empty folder was not measured in this run.
