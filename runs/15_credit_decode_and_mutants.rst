Run 15: the credit-target write as a decode, the mutant check, and a rebuilt block
==================================================================================

Runs 13 and 14 ended SIGNOFF OPEN on mutants alone. The mutant harness
could not pass its own run with no mutant on, and sign-off printed::

    error run: with no mutant on, run test=workload of risle_ll_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL at 11617.500 ns (link cycle 11617, host cycle 12203): workload: not quiet after 4000 link cycles:
    89 host beats and 0 far-end beats outstanding, 0 addresses awaited, 0 seen, 0 unacknowledged at the far end

The harness writes the RTL back from its own reading, and it wrote the
receive checker's ``credit_target[8*check_credit_vc +: 8] <= ...`` as a
part-select at a negative offset, which its simulator reads at offset 0.
Channels 1 to 3 then never received credits and stalled after 128
micropackets.

RTL change
----------

In ``rx_checker`` the write is now a loop over the four channels with a
compare on ``check_credit_vc`` (commit ``e91d12a``). That is the only RTL
change, and its only reason is the line above.

We looked through ``rtl/`` for other part-selects and array elements at a
variable index. The harness's own copy of the RTL from the new run
(``mutated.v``) holds two part-selects at a variable offset, both reads in
``link_sequencer`` (``freed_count`` and ``credit_base`` at
``8*credit_vc_following``), written as ``[$signed({1'h0, vc, 3'h0}) +: 8]``.
That offset has a zero sign bit, so it is never negative and is read as
meant. The other variable indexes of the RTL appear in that copy as
elements of unpacked arrays read or written at a variable index
(``reg_block`` ``stage_q``; ``rx_buffer`` ``crc_speculative_q``,
``head_q``, ``tail_q`` and ``issue_q``; ``st_unit`` ``channel_address_q``,
``channel_entry_q``, ``channel_row_q``, ``channel_state_q``,
``entry_bytes_q``, ``entry_delivered_q``, ``entry_tid_q`` and
``wa_fifo_q``), as two left shifts by an unsigned amount in ``st_unit``'s
header words, or as plain logic (for example ``tx_scheduler``'s ``grant``
and ``rx_buffer``'s ``kill``). None of these forms can take a negative
offset, and the harness's run with no mutant on now passes, so none was
changed.

The change is neutral. Synthesis of the old RTL (``fd27fc3``) and of the
new one by the same script gave netlists that the equivalence checker
proved equal register by register (``make rtl-change-equivalence``)::

    EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants:
    scan_en=0, scan_mode=0, clk_scan=0; ... boxes, compared at their pins alone: 24
    PASS netlist equivalence: build/flow/1_synth.v equals build/checks/rtl_change/base.v

That is 12,562 registers paired, 720 outputs and 2,554 macro pins, 28,416
compare points and no difference. The old netlist is byte for byte the one
of runs 13 and 14, and ``make rtl-change-equivalence-fails`` sees the check
reject a netlist whose acknowledgment register takes ``scan_mode``. The
unchanged bench passed on the new RTL before any test was added
(``--only design,bench,coverage``): bench 15 of 15, coverage 99.117% of
lines and 98.346% of branches, as before.

Mutants
-------

``signoff run --only mutants`` on the new RTL, before any test was added::

    PASS  mutants      2 of 2 items passed, 483 s
    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Seven mutants survived:

=========  ========  ==========================================================================
mutant     draw      change
=========  ========  ==========================================================================
4          all       ``settings_sync``: ``request_q``'s reset value inverted
23         all       ``st_unit``: ``raise_st_error`` inverted where ``channel_reported_q`` is set
28         all       ``reg_block``: ``state_q[0]`` inverted where a context access ends
95         control   ``reg_block``: ``context_write_q``'s reset value inverted
98         control   ``cdc_fifo`` (receive FIFO): ``write_ready_q`` stuck at 1
99         control   ``st_unit``: the channel compare for ``channel_reported_q`` stuck at 1
106        control   ``rx_buffer``: ``write_full`` stuck at 0
=========  ========  ==========================================================================

Each survivor was given a check written from the interface description,
and each check was first seen to fail on a scratch copy of the RTL with
that one mutation made by hand (and on the harness's own mutated copy):

* 4: the ``resets`` run now releases sixteen link resets at phases spread
  over both clocks, with ``REPLAY_TIMEOUT`` at 100, and the link must stay
  down for the discard time after each (Risle-LL interface, Link
  initialization). On the mutant the link side can take the reset settings
  and come up after 14 link cycles (5 of the 16 resets fail).
* 23 and 99: the ``scheduled`` run sends data past the end of transfers on
  channels 1 and 2, channel 2 pausing while a channel 0 message is
  delivered, and ``ERRORS[31:16]`` must count each such message once
  (Risle-LL interface, Register map). The mutants read ``00040001`` and
  ``00060001`` against ``00050000``.
* 28, 95, 98 and 106 still survive. 95 is equivalent: the flag and the
  context request are reset together and loaded by the same access start,
  so its reset value never reaches a port. 98 (a full receive FIFO) and
  106 (a receive queue beyond 128 slots) need a state that the ports cannot
  bring about in functional operation: the receive buffer reads the FIFO in
  every cycle of the faster host clock, and a queue takes a 129th slot only
  if the far end breaks the credit rule, for which the interface defines no
  outcome. 28 makes the register block repeat a context read or commit that
  the busy table answered late, which reads the same row or writes the same
  staged words again before ``reg_ack`` rises. The closest checks were
  added (all four queues filled to exactly 128 with no credit returned and
  no far-end replay, context rows read while the table is busy, a context
  read as the first access after a host reset), and all four mutants still
  pass them. They are listed in the verification notes.

With these checks, ``signoff run --only design,bench,coverage,mutants`` on
commit ``70cce56``::

    PASS  bench        15 of 15 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  mutants      2 of 2 items passed, 531 s
        note: survivor 28 (all): rtl/reg_block.v:155: u_reg_block.state_q[0] inverted in 'if (context_done) begin', ...
        note: survivor 95 (control): rtl/reg_block.v:179: bit 0 of a constant inverted in 'if (rst) begin', ...
        note: survivor 98 (control): rtl/cdc_fifo.v:43: u_rx_fifo.write_ready_q stuck at 1
        note: survivor 106 (control): rtl/rx_buffer.v:129: u_rx_buffer.write_full stuck at 0

That is 29 of 30 and 17 of 20 caught. Coverage rose to 99.29% of lines
(1,124 of 1,132) and 98.53% of branches (536 of 544). The ten bench runs
took 6.9 s of wall time in all, against the bench's 40 s.

Rebuild
-------

``make views`` from an empty build folder at ``e91d12a`` took 10 minutes on
8 threads. Synthesis gives 50,082 cells, 101 fewer than before. The new
placement needs no clock-leaf split: every clock pin stays under the slew
target at TT without one, so no register sits on an ECO copy::

    Clock leaves split: 0; worst clock pin slew at the typical corner 48.9 ps (target 55.0)

The path that set run 13's worst setup slack (``host_rx_ready`` into
``u_st_unit.rx_out_data_q[19]``, on a register that the ``BUFx2`` copy
clocked about 12 ps early) is therefore not there to mend. The ECO still
sizes a copy by its sinks' mean arrival, which this layout does not
exercise.

Flow figures
------------

=============================  =========================  =========================
figure                         run 13                     run 15
=============================  =========================  =========================
synthesized cells              50,183                     50,082
placed cells                   57,367                     57,484
placed slack, ideal clocks     host +72.9, link +137.5    host +25.3, link +154.0
routed cells                   62,613                     61,868
router setup / hold, func      +16.0 / +4.4 ps            +41.4 / +6.7 ps
clock leaves, ``clk_host``     about 26 sinks, 11 split   about 45 sinks, 226 split
clock pin slew at TT           69.6 -> 49.3 ps, 2 leaves  48.9 ps, no leaf split
skew / insertion, clk_link     68.6 / 260.3 ps            49.6 / 235.7 ps
skew / insertion, clk_host     37.8 / 296.4 ps            38.7 / 304.5 ps
SLVT share                     6.0%                       4.6%
hold cells                     4,180                      3,811
=============================  =========================  =========================

Cells include macros and exclude taps and fill; skew and insertion are from
``make clock-skew`` at SS, functional and capture mode alike. The tree
builder formed larger leaves on this placement (the fanout of most
``clk_host`` leaves is 43 to 47, against 25 to 28 in run 13), and the tree
stage's split of crowded leaves halved 226 of them with copies of their
``BUFx16f`` buffers. That tree meets the slew target without the ECO, but
it costs clock power (below).

Hold cells by class (``make hold-classes``):

===============  ==========  ==========  ==============
class            run 13      run 15      run 15 area
===============  ==========  ==========  ==============
scan shift       346         503         30.0 um2
SRAM inputs      1,678       1,549       102.6 um2
crossings        210         180         11.0 um2
functional       53          44          2.8 um2
scan enable      3           2           0.1 um2
port paths       1,890       1,533       110.9 um2
total            4,180       3,811       257.4 um2
===============  ==========  ==========  ==============


Whole sign-off run
------------------

``signoff run signoff/risle_ll.toml -j 8 --record --out build/signoff/whole15``
on this layout, from a checkout of ``528d54f`` (configuration, committed
views and the bench before the three new checks), took 73 minutes and
ended::

    SIGNOFF PASS risle_ll: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant check passed with the bench of that commit (27 of 30 and 16 of
20 caught, the seven survivors above), and its only other note asked for
the pending row to go::

    note: nothing fails under the pending row risle_ll:mutants in signoff 1.6d: remove the row if its fault is mended

``signoff/pending`` held no other row, so it was removed.

==========================  ==================================  ==================================
check                       run 13                              run 15
==========================  ==================================  ==================================
verdict                     OPEN, 28 passed, mutants open       PASS, 29 passed
mutants                     harness fails its clean run         27 of 30, 16 of 20
slack                       +17.5 / +4.5 ps (66 of 66)          +43.9 / +6.6 ps (66 of 66)
worst setup                 ``host_rx_ready`` into              ``host_rx_ready`` into
                            ``u_st_unit.rx_out_data_q[19]``     ``u_st_unit.rx_out_data_q[148]``
worst hold                  func and shift FF, an SI pin        FF in all modes, an SI pin in
                            in the transfer unit                the link sequencer
clocks                      21 of 21, 49.5 ps at TT             21 of 21, 48.6 ps at TT
ir                          VDD 1.87% (11.8 mV), VSS 1.60%      VDD 2.36% (14.8 mV), VSS 1.74%
                            (10.1 mV)                           (11.0 mV)
power                       71.5 mW (macros 37.6, clock         74.7 mW (macros 37.6, clock
                            8.0, leakage 3.6)                   11.8, leakage 3.6)
rtl                         349 of 40,940 on random runs        348 of 40,940 on random runs
wire length                 723,184 um                          710,756 um
crossings                   14 of 14                            14 of 14
==========================  ==================================  ==================================

Every target holds. Setup, hold, ``clk_link`` skew and insertion, SLVT
share and the hold cell count are better than in run 13. ``clk_host``
insertion (+8.1 ps) and skew (+0.9 ps), power (+3.3 mW) and the VDD drop
(+0.49 points, now 0.14 points under the 2.5% share) are worse. The drop's
worst point is ``clkbuf_split_108`` at (216.4, 25.7) um, a split leaf
buffer at the east edge, 76 um east of the last VDD bump column (x = 140
um). The larger clock leaves above raised clock power from 8.0 to
11.8 mW. Bounding the tree builder's leaf size was not tried for this
release.

After the release run we tried the cause on run 15's placement, in a
build folder of its own and outside the release: the tree builder's
clusters bounded at 30 sinks (``CTS_ARGS="-max_skew 60
-sink_clustering_size 30"``, from the tree stage on). The leaves came out
as in run 13 (mostly 30 sinks on ``BUFx10``, 11 split instead of 226, 525
tree buffers instead of 644), but the router's setup slack fell from
+41.4 to +22.3 ps at the final stage (+3.2 ps after the tree, against
+45.7), hold went from +6.7 to +7.0 ps, and timing repair added 946 more
buffers. Clock power and IR drop were not measured on that layout. Leaf
size therefore trades clock power and drop against setup margin, and the
release keeps the tree builder's own choice.

The project's own checks pass on the final netlist (``make checks
CHECK_LAYOUT=build/flow/6_final.def``: equivalence, scan shift of 16 chains
and 12,538 flops, capture pulses, four-state reset, clock skew, SLVT 4.6%),
and so does the floorplan check on the placed design. The excerpt is in
``runs/signoff_excerpt.txt``, the recorded figures in ``runs/signoff.csv``
and the picture in ``runs/layout.png``.

Not checked here: the three new bench checks ran in the ``--only`` run
above, not in this whole run; the release run (run 16) runs them with the
rest.

