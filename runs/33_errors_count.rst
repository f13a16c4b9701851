Runs 33 and 34: the st_error count of ERRORS taken at the host, spin signed off with a new record
=================================================================================================

``ERRORS[31:16]`` counted a message with st_error when the
scheduled-transfer unit took its first such beat from the receive buffer
(``st_event_q <= accept & raise_st_error``). Since release 1.5 a crossing
reset drops the beats of a cut message that the unit still holds, so a
message could be counted although none of its st_error beats reached the
host. The plainest case is a transfer with one data micropacket left,
whose last data beat is offered on ``host_rx`` with its address gone at
the cut: that beat and its completion record are kept, and the next data
micropacket, past the end and so kind 0 with st_error, waited behind them
and was dropped after it had been counted. The same held for the st_error
HEADER and parameter micropacket of a missed transfer and for the beats
after a ``CONTEXT_COMMIT`` that replaced the message's context.

The count event now comes from the ``host_rx`` output register. A beat
taken with st_error set counts when it starts its message, or when it is
the first st_error beat since its channel's last message start (one flag a
channel, ``st_reported_q``, in place of ``channel_reported_q``). The
mend is in ``265f51a`` and ``9284ed6``, the bench's cases in ``b2f162e``.
Both runs were laid out by the flow of release 1.5 from synthesis to the
hand-off views (``make views``, 8 threads, about 5 min each) with the
committed border file.

The bench
---------

The ``resets`` run now reads ``ERRORS[31:16]`` around every cut message
and gains six cuts in which the block keeps a data beat, or its completion
record, offered at the cut (channels 1 to 3, link resets and far-end
restarts, ``host_wa_ready`` high and low). On the RTL of ``3d10b76``
(release 1.5) all six fail in both starts of seeds 1 to 3, for example::

    link reset, data micropacket kept: ERRORS counts 5 messages with st_error, expected 4
    far-end restart, completion record kept: ERRORS counts 13 messages with st_error, expected 12

On the RTL of ``9284ed6`` ``make bench-seeds`` passed its 110 runs.

Run 33: the first build
-----------------------

The first mend (``265f51a``) took the event from ``rx_take``
(``rx_out_valid_q & host_rx_ready``). Synthesis then made ``~rx_take`` a
node of its own, shared by the event and by the output register's load
enable, and put two more gates between ``host_rx_ready`` and that enable.
``signoff run --only parasitics,slack`` on that build::

    figures: period_ns=1 setup_slack_ns=0.021971 hold_slack_ns=0.004179

The worst setup paths ran from ``host_rx_ready`` to
``u_st_unit.rx_out_side_q``. In the router's timing the path to
``rx_out_side_q[10]`` had +87.7 ps on a rebuild of release 1.5
(``f437412``) and +24.8 ps here, with the required time 21.5 ps earlier
and the arrival 41.5 ps later. Hold was worst on a scan path
into the receive buffer (+4.2 ps), under the +5 ps target.

Run 34: the spin of ``9284ed6``
-------------------------------

The event and the flags now take ``rx_out_free & rx_out_valid_q``, which
equals ``rx_take`` because the output register is valid only while it is
full (asserted in the RTL as ``rx_valid_full``). The load enable is again
one AO21 from ``host_rx_ready``. ``make committed-views`` copied the new
abstract and timing models, ``make eco-start`` rebuilt release 1.2's final
DEF for ``frozen``, and ``signoff run signoff/risle_ll.toml --record -j
8`` judged the build in 26 min 16 s and wrote the ``risle_ll`` rows of
``runs/signoff.csv`` anew::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       4 of 4 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  bench        17 of 17 items passed, 570 s
    PASS  slack        66 of 66 items passed, 575 s
    PASS  gatesim      24 of 24 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS risle_ll: 30 passed; not applicable: antenna, levels, faults, record

==========================================  ======================  ======================  ================
figure                                      release 1.5 (run 32)    this spin (run 34)      target
==========================================  ======================  ======================  ================
setup / hold slack, every mode and corner   +54.0 / +5.6 ps         +42.2 / +5.8 ps         +20 / +5 ps
hold cells (``make hold-classes``)          2,224                   2,008                   at most 2,100
power, clock power (estimates)              69.60, 6.46 mW          69.74, 6.43 mW          71.5, 8.0 mW
IR drop VDD / VSS (estimates)               1.37% / 1.32%           1.38% / 1.31%           2.0%
skew / insertion, ``make clock-skew``, SS   23.3 / 243.9,           28.1 / 232.8,           80 / 350 ps
(``clk_link``, ``clk_host``)                41.3 / 318.9 ps         29.0 / 279.7 ps
mean clock arrival at the port registers    217.3 / 131.3,          202.5 / 119.9,
(sign-off, SS / FF; link, host)             284.8 / 179.9 ps        244.0 / 149.3 ps
clock pin slew at TT                        29.9 ps                 31.5 ps                 60 ps (plan 55)
SLVT share (``make slvt-share``)            4.8%                    4.9%                    at most 25%
synthesized cells (sign-off's count)        53,326                  53,528
placed cells, registers, scan flops         63,856, 12,810, 12,788  63,922, 12,810, 12,788
starting utilization                        52.9%                   52.9%                   52 +- 1%
spare cells                                 611 in 47 groups,       611 in 47 groups,       about 1%, 25 um
                                            0.96%, 21.6 um          0.96%, 21.7 um
mutants, coverage (lines / branches)        28/30, 19/20;           28/30, 18/20;           26/30, 14/20;
                                            99.36 / 98.68%          99.36 / 98.68%          90%
rtl compare points on random runs           348 of 41,690           349 of 41,690
==========================================  ======================  ======================  ================

The router's own timing went from -59.8 ps after placement (ideal clocks,
on the first-address sum as before) to +33.1 / +5.9 ps after routing. The
2,008 hold cells are 1,034 on port paths, 755 on SRAM inputs, 215 on scan
paths, 2 on crossings and 2 functional. Release 1.5 had 1,652, 243 and
320 of the first three classes, so the padding moved back from the port
registers to the SRAM inputs, with the ``clk_host`` tree's skew at 29.0 ps
against 41.3. The mean clock arrivals are earlier than release 1.5's, by
40.8 ps for ``clk_host`` and 14.8 ps for ``clk_link`` at the slow corner.

Mutants: the draw follows the RTL, so it changed. The survivors are 4 and
29 (release 1.5's 4 and 30, the same mutations) and, in the control draw,
102 as before and 99, the reset value of ``u_reg_block.context_write_q``
inverted. That register is loaded on every access that starts a context
request, in the same cycle as the request, and is read only while one is
open, so its reset value is never seen. This rests on reading the RTL; the
verification notes give each survivor's reason.

Units
-----

Against a synthesis of release 1.5's RTL (``f437412``) by the same script
and border file, ``make units-compare`` finds 17 of the 18 units whose RTL
is unchanged identical. ``u_rx_buffer`` is not (5,461 cells in release 1.5,
5,432 here): the committed border file holds no times for the four units
that release 1.5 changed, so synthesis derives their border times from the
whole design, and the transfer unit's new logic moved those of the
receive buffer, whose ``drain_*`` ports it drives. The layout is a full
run, so this costs no ECO here; a later metal-only change of the receive
buffer would have to start from this netlist.

Own checks
----------

On the same build: ``make checks`` passed (equivalence of the final
netlist with the RTL, scan shift with SE high at all 12,788 scan flops on
914 shift pulses, capture pulses, reset X-check, clock skew, SLVT 4.9%),
and so did ``make spare-cells`` and ``make hold-classes``. ``make
check-floorplan`` first failed on the placed design::

    FAIL chains in one domain, gated, none ending on a first stage: {chain 3 does not reach scan_out[3] through a gate on scan_en}

Placement repair had put an inverter, a buffer and a second inverter
between chain 3's last flop and its ``scan_out`` gate, and the check
followed buffers and adjacent inverter pairs only. It now follows buffers
and inverters in any order and keeps the nets of the start's polarity
(``c80776a``), and passes; ``make check-floorplan-fails`` gains a case
that cuts chain 3 from its gate on the placed design, which the check
reports. ``make checks-fails`` passed its 25 cases on this build in
3 min 14 s.

Not run on this build: the ECO trial, whose patch no longer applies since
release 1.5 (README, Status).
