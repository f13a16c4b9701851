Risle-LL verification
=====================

The testbench drives Risle-LL only at its ports and checks it only there. It
was written from Risle-LL interface and the reference model, without the
RTL, so what it expects at every port comes from the specification and not
from the design. The top module is ``risle_ll_tb`` (tb/risle_ll_tb.sv), and
one run is selected with ``+test=NAME``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - what it does
   * - far end (tb/far_end.sv)
     - A complete link end on ``phy_rx_*`` and ``phy_tx_*``: its own
       sequencing, go-back replay on a timeout (200 link cycles unless a
       test changes it) or an ERROR, one ERROR per bad micropacket until the
       expected tseq arrives, cumulative credits with 128 slots per channel,
       the INIT handshake, LCRC generation and checking, and error
       injection in both directions. On request it sends words beyond its
       credits on a channel, or rseq values of the test's choosing. It can
       also ignore INITs for a discard time of its own after it restarts,
       and open with a few IDLEs or ready INITs once it is up.
   * - host agent (tb/host_agent.sv)
     - Offers per-channel messages on ``host_tx_*`` and takes beats on
       ``host_rx_*`` and addresses on ``host_wa_*`` with programmable
       back-pressure (a percentage per cycle, or held low). While
       ``host_rx_ready`` is held low it can still take a given number of
       beats.
   * - register controller (tb/reg_master.sv)
     - A management controller asynchronous to ``clk_host``. It raises
       ``reg_req`` at a random phase with address and data already stable,
       holds them exactly four host cycles and then drives noise on them,
       and runs the four-phase handshake with random delays.
   * - scoreboard (tb/risle_ll_tb_pkg.sv)
     - Formats, both CRCs, the expected beats in each direction, the
       expected host addresses and completion records, and the bench's copy
       of the context table.
   * - reference model (model/risle_ll_model.py)
     - Plain Python. It writes the vector files in tests/cases/ with
       ``--vectors tests/cases`` and checks its own examples with
       ``--self-test``.

The bench runs the link clock from ``+period_ns`` (1.0 by default), the
host clock at 0.952 ns with an unrelated phase, and ``clk_scan`` at 10 ns in
the capture run only. It expects ``clk_link`` to be the first clock of the
design description, since that is the period the sign-off command appends.
``+seed=N`` changes every random choice. Each run ends with a summary of
what passed through it and with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends it at 60 us of simulated time.

At time zero every run checks the bench's own CRC and address functions
against the reference model's vectors: every micropacket in
lcrc_vectors.hex, every message in ecrc_vectors.hex (which includes the
all-zero IDLE with LCRC ``16'h4E5F`` and the all-ones message with ECRC
``16'h832B``) and every first address in st_vectors.hex. The ``stream`` run
sends the ECRC vector messages through the block in both directions, and
the ``scheduled`` run uses the address vectors as transfers.

Checks made in every run
------------------------

The far end checks every micropacket the block sends: the LCRC, a known
type, zero vc, tseq and ECRC fields where the format asks for zero, and
credit_vc stepping by one per micropacket. It follows the block's transmit
stream as sent, before any injected corruption. New tseqs must be
consecutive, at most 255 may be beyond the far end's acknowledgment, every
resent micropacket must equal its first transmission, and nothing may be
resent more than 16 link cycles after the far end acknowledged it. Once a
replay has started, no new micropacket may go out until the replay has
reached the newest one or everything is acknowledged. An accepted
micropacket must be the next beat taken on ``host_tx`` for its channel, with
HEADER for a first beat, tail for a last beat and the message's ECRC on the
tail, and a channel must never exceed its 128 credits. Every acknowledgment
must lie inside the far end's window and no credit_count may move back.
The block may send ERROR only after the far end has sent it a bad
micropacket, and exactly once for each, and it must send only INIT while
the far end is down.

On the host side every beat taken on ``host_rx`` must be the next beat the
far end sent on that channel, with the sideband that the interface rules
give (kind, first, last, ECRC error, transfer-ID error and context) and
zero reserved bits. A transfer-ID miss marks every beat of its message, the
HEADER included. A completion record must follow the last data beat of its
transfer. Addresses on ``host_wa`` must come in the order of their data
beats with the value of the address formula. An offered beat or address
must stay unchanged until it is taken, unless a reset or restart
intervenes.

The bench also checks the reset and handshake rules: ``phy_tx_valid`` low
while ``rst_link_n`` is low and high from the fourth link cycle after it
rises, ``host_tx_ready``, ``host_rx_valid`` and ``host_wa_valid`` low during
either reset, ``reg_ack`` low during a host reset, ``reg_ack`` rising only
while ``reg_req`` is high and falling only after it is low, ``reg_rdata``
stable while ``reg_ack`` is high and holding the last read value in between,
and ``scan_out`` low whenever ``scan_en`` is low.

Nothing may be delivered or sent that was not given since the last reset.
At a reset or restart the beats still in flight may be lost, but a beat
that arrives afterwards must have been given, and a skipped beat may only
be followed by the start of a message. A host reset forbids every beat
given before it, and so does a link reset for everything the far end sends
until it restarts. At the end of each run every beat given after the last
reset must have arrived, and the block's credit_count for each channel must
equal the number of micropackets it has accepted on that channel.

A far end that keeps the credit rule must never make the block refuse a
word. Every run therefore reads ``OVERRUNS`` at its end and requires 0 on
every channel, except in ``overrun``, where each channel must hold the count
derived in Overrun counts below. Since a link restart and either reset clear
the register, the figure is taken from the far end's records since its own
last restart. Several runs also read it where they already read status
registers or have just filled the receive queues: ``stream`` after
``host_rx_ready`` was held low, ``link_errors`` at its end, ``replay_credit``
after all four queues held 128 slots, ``scheduled`` after its ``ERRORS``
checks, ``resets`` after the messages held across a link reset, and
``registers`` at reset and after a write.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - All four channels stream in both directions (scheduled transfers on
       channel 3) for 1,500 link cycles and then a 5,000-cycle window in
       which both throughputs are measured. Also the acknowledgment
       latency of every micropacket, no ERROR and no replay.
     - R1, R2, the throughput and latency figures, activity for power
   * - ``stream``
     - One channel alone takes 1,000 beats offered back to back and sends
       one micropacket per link cycle over 800 cycles. Four channels
       stream into the block with ``host_rx_ready`` low for 256 host
       cycles, then scheduled transfers on channels 1 and 2 with
       ``host_wa_ready`` low for 256 cycles while channels 0 and 3 must
       keep draining, with no far-end replay (no receive FIFO overflow).
       The model's ECRC vectors in both directions and one bad ECRC.
     - R1, R2, S2
   * - ``link_errors``
     - Bad LCRC on payload micropackets to the block (four of them across
       the sequence wrap), bad IDLEs followed by new micropackets that the
       block accepts before the far end's replay, an unknown type with a
       good LCRC, bad LCRC on the block's micropackets (across its wrap and
       on an IDLE), and acknowledgments lost just before the far end's
       timeout. Exactly one ERROR per bad micropacket, none for duplicates,
       and both STATUS counts exactly. After a link reset, which must clear
       them, the replay timeout is 24 cycles and four rounds bring both
       counts to 85, 170, 255 and 300 (44 after the wrap). Each round sends
       a burst of bad IDLEs or unknown types, which must draw one ERROR,
       and then freezes the far end's acknowledgments while the block
       replays. An ERROR during one of these replays must send it back to
       the oldest micropacket within 16 cycles. A link restart must clear
       the counts again.
     - R6, sequence wrap, ``STATUS`` counts
   * - ``replay_credit``
     - Replay timeouts of 300 and 150 link cycles with acknowledgments
       frozen: the first resend must come between the timeout and 30 cycles
       after the last acknowledgment, and the second replay exactly one
       timeout (up to 8 cycles more) after the first. A timeout written as
       0. A channel whose far-end slots stop draining (exactly 128 sent,
       ``host_tx_ready`` low, the other channels keep flowing, ``CREDITS``
       0, recovery), and a host that stops draining. The far end must then
       have exactly 128 micropackets outstanding on every channel, all
       acknowledged, and get no credit back until the host resumes, and the
       512 held slots must drain without a far-end replay.
     - replay timer, the 255 window, credits
   * - ``scheduled``
     - The model's 32 address vectors as transfers, channels 1 and 3
       interleaved, twenty transfers in turn (every parameter micropacket
       misses), the reuse of row 5 with other transfers in between, a
       channel stopped mid-transfer while the others bring sixteen more
       transfers, a commit to a row whose transfer is active, two
       transfer-ID misses, a flagged HEADER on channel 0, data beyond the
       end of a transfer and a bad ECRC. Back-pressure on both host
       streams. Context rows are read back through ``CONTEXT``, also while
       fetches and write-backs are under way. Data beyond the end of
       transfers on channels 1 and 2, where channel 2 pauses after two such
       beats while a channel 0 message is delivered. ``ERRORS`` must then
       count every message with st_error once.
     - R3, R4, S1, S6, ``ERRORS``
   * - ``registers``
     - Reset values, reads and writes of every register, writes ignored by
       read-only and unmapped addresses, no ready INIT before
       ``CONTROL.link_enable``, 160 accesses at random phases with traffic,
       a commit read back, and settings written an even and an odd number
       of times before a link reset, after which the measured replay
       timeout must be the last value written.
     - R5, R8
   * - ``resets``
     - ``rst_link_n`` and ``rst_host_n`` each alone in mid-traffic in both
       directions, a register read during the link reset and in the first
       host cycle after each reset, a request raised during a host reset
       (never answered), complete messages held in the receive buffer
       across a link reset (no ready INIT and no link-up until they have
       drained, all delivered, no credit overrun after), an INIT from the
       far end on a running link while the host drains slowly, and a far
       end that is slow to set its ready flag. ``STATUS.link_restarts``
       must count each crossing reset. A context read is the first access
       after the request held across a host reset. Sixteen link resets are
       released at phases spread over both clocks, and after each of them
       the link must stay down for the discard time of one replay timeout.
       Then, with a replay timeout of 100, messages are cut. The host
       holds its drain while the far end sends a one-micropacket message and
       9 of the 12 micropackets of another, all acknowledged. A link reset or
       an INIT from the far end follows 40 cycles later, and the host drains
       again 60 cycles after that. The host must get the first message and
       then the next new one on that channel, with no beat or address of the
       cut one but those kept below. The cut messages are plain ones and
       scheduled transfers whose context is already held in a match entry, in
       some cases with the first message taken before the host holds, and in
       two of them the transfer ends inside the cut message. In two plain
       cases the cut message's HEADER is offered on ``host_rx`` at the cut.
       After a host reset, every channel is cut once when the other channel
       of its pair has carried some 50 micropackets more or fewer, and once
       while that channel holds a complete message in the receive buffer,
       which must still be delivered. In four cases the transfer has one data
       micropacket left and the host takes only the HEADER, so that its last
       data micropacket and completion record are held in the block, two of
       them with ``host_wa_ready`` low. In six more the host also takes the
       parameter micropacket, so that the last data micropacket is offered on
       ``host_rx`` at the cut with its address taken, or offered on
       ``host_wa`` where ``host_wa_ready`` is low, and in two of them the
       host takes that data micropacket too and the completion record is
       offered. The block must keep the offered beat and any completion
       record behind it, and deliver them ahead of the new message. Last,
       transfers on channels 1 and 3 are cut by one reset, each with a data
       micropacket held. Where a case depends on it, the beat on ``host_rx``
       and the credits returned at the cut must show that the case reached
       its state. ``CONTEXT`` words 4 and 5 must count only the cut message's
       data micropackets that the host took or the block kept, and
       ``ERRORS[31:16]`` must count a cut message only if the host took one
       of its beats with st_error, which it never does here. When the message
       is resent whole the transfer must count each data micropacket inside
       its end once, with its completion record after its own last data beat,
       and ``ERRORS`` must count the message once if its data runs past the
       end. The usual leniency after a reset does not apply to the channels
       under test.
     - R7, S3, S4, S5, discard time, messages cut by a reset
   * - ``capture``
     - After a shift, two captures with both resets low, then a register
       read and alternate captures of each domain. See below.
     - R9 (at the ports)
   * - ``random``
     - 7,200 link cycles of random traffic, message lengths, back-pressure,
       PHY gaps, far-end drain stalls, bad ECRCs and bad micropackets in
       both directions, with beats offered to channels that are not ready.
       Run with ``+seed=1`` and ``+seed=2``.
     - mixed cases
   * - ``overrun``
     - With ``host_rx_ready`` held low the far end takes all 128 slots of one
       channel, then sends one or six words beyond its credits, the first at
       a chosen place in a message. The fifteen cases put it on the HEADER,
       the DATA and the tail on channel 0, and on the HEADER, the parameter
       micropacket, a DATA and the tail of a scheduled transfer on each of
       channels 1 to 3, each transfer ending at its tail. The other channels
       carry traffic before and behind the refused word. Then channels 1
       and 3 overrun together while the host takes beats in 10% of its
       cycles, and channel 1 overruns by six words while the host takes one
       beat after each replay, so that all six are refused in turn.
       ``OVERRUNS`` is read while each queue is held and after it drains,
       must read exactly 85, 170 and 255 on each channel in turn and then
       saturate there (far-end timeout of 20 cycles), and must read 0 after
       a link restart, a link reset and a host reset. After each case
       every message has arrived whole and in order, transfers at their own
       addresses, and the far end's available credit is 128 on every
       channel. No ERROR may be sent by either end.
     - Credit overruns, ``OVERRUNS``
   * - ``rseq_window``
     - With the far end's acknowledgments frozen, twelve micropackets are
       left unacknowledged, once after an empty window, once across the
       sequence wrap. The far end sends rseq values below and above the
       window between two replays, and after an in-window acknowledgment of
       four it sends the rseq of the entries just freed and values above.
       Every replay must resend all the unacknowledged micropackets from the
       same oldest one, and start at the time that the last in-window
       acknowledgment or replay start gives. The same holds for rseq values
       sent while nothing is unacknowledged, the next tseq included. Traffic
       in both directions follows, with no replay. Four link resets then
       leave the block ready before the far end, whose discard time is twice
       the replay timeout. The far end goes up on the block's ready INIT
       and sends two one-micropacket messages at once, or after one IDLE,
       two IDLEs or one more ready INIT. Both must be accepted without a
       replay, each acknowledged within 10 link cycles of its capture.
     - the acknowledgment window, the replay timer, link-up

The known-bad rules of the protocol model check (tests/cases/
model_variants.txt) map onto these checks as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - broken rule
     - bench check and runs
   * - ERROR for a good LCRC with the wrong tseq, or for a duplicate
     - ERROR only after a bad micropacket, once (``link_errors``,
       ``random``)
   * - a running end ignores INIT
     - an INIT from the far end on a running link (``resets``)
   * - an acknowledgment leaves the replay pointer on a freed entry
     - nothing resent after its acknowledgment (``replay_credit``,
       ``link_errors``)
   * - a window of 256 micropackets
     - at most 255 beyond the acknowledgment, reached with acknowledgments
       frozen (``replay_credit``, ``registers``)
   * - undrained slots granted as free after initialization
     - messages held across a link reset (``resets``)
   * - no discard time after a reset
     - forbidden beats and the acknowledgment window (``resets``)
   * - running traffic does not end initialization
     - the slow far end, which leaves the block sending ready INITs until
       an IDLE arrives (``resets``), and the far end that goes up after the
       block and sends at once (``rseq_window``)
   * - replay pointer not moved to the oldest entry
     - each replay begins at the oldest unacknowledged tseq and resends
       the whole window (``rseq_window``), and a replay restarted by an
       ERROR begins at the same tseq (``link_errors``)
   * - replay sends the stored rseq and credit fields
     - acknowledgment window and credit_count never moving back
       (``link_errors``, ``random``)
   * - timer not restarted when a replay starts, or only by the first
       entry
     - the second replay one timeout after the first (``replay_credit``),
       and no replay in 6,500 cycles of ``workload``
   * - a timeout equal to the round trip
     - no replay and no resent micropacket in the 6,500 cycles of
       ``workload``, whose far end acknowledges after its usual round trip
   * - new words ahead of replay reads
     - no new tseq before the replay reaches the newest one
       (``link_errors``, ``replay_credit``)
   * - a word accepted on a channel with no free slot
     - every refused word counted exactly and every message whole at its
       own addresses (``overrun``)
   * - a replayed word charged against the credit again
     - the far end's available credit back at 128 after each overrun
       (``overrun``)

Overrun counts
~~~~~~~~~~~~~~

The bench derives each channel's expected ``OVERRUNS`` from the far end's
replays. The ``overrun`` run injects no bad micropacket, so the block sends no
ERROR and every far-end replay is started by the far end's timeout (100 link
cycles, 20 in the saturation case). An accepted word is acknowledged within
10 cycles, well inside that timeout, so a timeout can only follow a word
that the block dropped while it was the next expected one, in other words a
refused word. All words behind it are dropped as out of order, and the
replay resends the refused word first. If it is refused again, the next
timeout resends it again. If it is accepted and a later word of the replay is
refused, the next replay starts at that one. Every refused copy is thus
followed by exactly one timeout replay whose first word is that copy, and
the count for channel v is the number of timeout replays whose first word
is on v, up to 255.

Two checks keep this reasoning honest. Each timeout replay records whether
its first word was sent beyond the credits at its first grant, and the run
fails if any replay began with a word sent within them (a word within the
credits is never refused, and a full receive FIFO cannot occur at the stated
clocks). The run also reads ``OVERRUNS`` while a queue is held full. The copy
resent by the latest replay has then already been refused again and awaits
the next replay, so that channel must read one more than its replays. For
the reads at 85, 170 and 255 the far end holds its replay timer until the
read is done, because the count would otherwise step every 20 cycles.

The counts cross to the host domain as Gray codes, so a fault can hide in
a bit of the Gray code as well as in a bit of the count. The values 85
(``01010101``), 170 (``10101010``) and 255 set every bit of both between
them, since the Gray code of 170 is ``11111111``.

Status counts
~~~~~~~~~~~~~

The bench counts a replay start whenever the block resends a micropacket at
or before the last position it sent. Every replay that the block starts
resends its oldest unacknowledged micropacket first, so the two counts agree
unless an acknowledgment frees the whole window before that, or a second
replay starts before the first has resent anything. In ``link_errors``
every ERROR from the far end answers a bad micropacket that it has not
acknowledged, and before the counting rounds the timeout of 1,024 cycles
never runs out. In the rounds the far end's acknowledgments are frozen and
the replays start one timeout apart. The LCRC error count is the number of
micropackets that the far end corrupts, which it does only while the link
is up.

Each count is read once the far end's acknowledgments have resumed and the
link is quiet, so that it stands still, and both must equal the bench's
figures since the last clear, modulo 256. The rounds stop at the values
used for ``OVERRUNS`` above, and once more after the wrap.

Acknowledgments outside the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rseq_window`` run first measures, as a control with the replay timeout
at 200 cycles, when the block replays relative to three references seen at
the far end. The other cases must match the control's figures to the cycle.
On the present RTL they are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - reference, at the far end
     - first resent micropacket, link cycles later
   * - first transmission of the oldest micropacket, after an empty window
     - 202
   * - first resent micropacket of the previous replay
     - 200
   * - launch of the last in-window acknowledgment
     - 209

An rseq outside the window that freed entries would shorten or skip the next
replay, and one that restarted the timer would delay it. The run fails if
any measured figure lies more than 16 cycles beyond the timeout.

Capture
~~~~~~~

In capture mode each pulse of a domain's clock must be seen at the ports.
For the link domain the bench reads ``credit_vc`` on ``phy_tx_data``, which
steps once per link cycle, and requires it to advance by exactly two in
every link capture once the link domain has left reset, and not at all in a
host capture. For the host domain it first counts, in functional mode, the
host edges from a rising ``reg_req`` to ``reg_ack`` rising (N) and from its
fall to ``reg_ack`` falling (M). In capture mode it raises ``reg_req``
between patterns, and ``reg_ack`` must rise after exactly ceil(N/2) host
captures and fall after ceil(M/2), with link captures in between changing
nothing. On the present RTL N is 4 and M is 3, so one pulse per capture
would need four captures for the rise and three pulses one capture for the
fall, and both errors show. The resets are captured first, so the counts
start from a known state also when the chains are stitched.

Figures
-------

The ``workload`` run prints three figures:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - figure
     - how it is measured
   * - ``tx_mpkt_per_cycle``
     - HEADER and DATA micropackets that the far end accepts for the first
       time in the 5,000-cycle window, divided by 5,000. Resent
       micropackets do not count.
   * - ``rx_mpkt_per_cycle``
     - HEADER and DATA micropackets that the far end sends for the first
       time in the window, divided by 5,000. The far end sends one whenever
       the block's credits allow, and every one must later reach the host.
   * - ``ack_latency_cycles``
     - The largest number of link cycles from the edge that captures a
       micropacket at ``phy_rx_data`` to the edge that launches an rseq
       covering it on ``phy_tx_data``, over every micropacket sent once.
       More than 10 fails the run.

The ratios are printed with six decimals by integer arithmetic, so one
micropacket missing in the window shows as 0.999800 and nothing is rounded
up.

Results
-------

All twelve runs were last run on the RTL of rtl/files.f, in Verilator and
in the four-state simulator, which agree, and all pass. The workload
figures are 1.000000 in both directions and an acknowledgment latency of 5
link cycles. ``make bench-seeds`` runs each of the eleven tests (``random`` once,
with the seed it is given) in the four-state simulator with seeds 1 to 5, and each again
with the block in two states from a random start drawn from the same seed
(110 runs; CI runs it too, with a failing case whose identifier register
is one bit off): all 110 runs passed on the RTL of ``9284ed6``. Sign-off's gate-level check runs the bench on
the synthesized and the final netlists, from random and fixed start
states: 24 of 24 items passed (runs 34 and 35). The
capture run checks ``scan_out`` at the end of each capture window, while
``scan_en`` is low. It used to check just after ``scan_en`` rose again,
which the RTL passed with ``scan_out`` tied low but a stitched netlist
could not, since it then passes each chain's last flop.

The cases of messages cut by a reset (``resets``) and of the micropacket
that brings the link up (``rseq_window``) fail on release 1.4's RTL and
pass on the current RTL (run record 31). The ``ERRORS`` count around the
cut messages and the six cuts that keep a data beat or its completion
record fail on release 1.5's RTL and pass on the current RTL (run record
33). Over the twelve runs line and branch coverage is 99.36% and 98.68%,
and sign-off's mutant check catches 28 of the 30 mutants drawn over all
modules and 18 of the 20 in control logic (runs 34 and 35).

Four mutants survive, each for the reason below. The numbers are those
of sign-off's draw in run 34; another draw numbers them afresh.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run catches it
   * - ``u_link_control.link_up_now`` stuck at 1 where the receive checker
       reloads its accepted counts (4, ``rtl/rx_checker.v`` line 229)
     - The counts are then reloaded from the freed counts on the link
       domain's reset alone, not also while the link is down. The link goes
       down only through a crossing reset (``rst_link_n``, ``rst_host_n`` or
       an INIT from a far end that restarts), which is part of that reset
       and clears the freed counts. Until the link is up again nothing is
       accepted, and the slots of messages kept across the reset are drained
       without being counted as freed, so both counts stay 0 with or
       without the mutant. This rests on reading the RTL, not on a proof.
   * - ``u_reg_block.state_q[0]`` inverted where the context table answers
       (29, ``rtl/reg_block.v`` line 158)
     - The register block asks again for a context read or commit that the
       busy context table answered late. The repeat reads the same row, or
       writes the same staged words, before ``reg_ack`` rises.
   * - reset value of ``u_reg_block.context_write_q`` inverted (99, control
       draw, ``rtl/reg_block.v`` line 182)
     - The register is loaded on every access that starts a context
       request, in the same cycle as the request, and is read only while a
       request is open, so its reset value is never seen. This rests on
       reading the RTL, not on a proof.
   * - ``u_rx_fifo.write_ready_q`` stuck at 1 (102, control draw,
       ``rtl/cdc_fifo.v`` line 43)
     - A full receive FIFO cannot occur at the stated clocks, because the
       receive buffer takes a word from it in every cycle of the faster
       host clock (see Not tested).

Not tested
----------

* ``ERRORS`` saturation, which needs 65,535 errors.
* A commit to a row while a message of its transfer is in progress. The
  interface gives the outcome (the message's remaining micropackets go out
  as kind 0 with st_error set and are counted once in ``ERRORS``), but
  only a commit between messages is tested.
* A full receive FIFO. The receive buffer takes a word from it in every
  cycle of the faster host clock, so it cannot fill in functional operation
  at the stated clocks, and the dropped micropacket that the interface
  defines for that case is never seen. ``stream`` and ``replay_credit``
  check instead that the far end never has to replay.
* The shift itself. The bench shifts twenty times and then resets, because
  the chains are stitched only after placement and their contents are not
  known to the bench.
