Risle-LL architecture
=====================

Risle-LL is the link layer of a single-port supercomputer host adapter. It
takes host messages as 256-bit beats, turns each beat into a 320-bit
micropacket with a sequence number and a link CRC, and keeps each sent
micropacket until the far end acknowledges it. After a timeout or a reported
error it replays from the oldest unacknowledged micropacket. In the other
direction it checks the link CRC and the sequence, stores good micropackets
in a 512-slot receive buffer, checks the end-to-end CRC and gives the host its
data. For scheduled transfers it also gives the host address of each data
micropacket. The block carries one micropacket per link cycle in each
direction, which is 256 Gb/s of payload at the 1.0 GHz link clock.

The PHY sits outside the block and moves one micropacket (32 data bytes and
64 control bits) per link cycle in each direction over eight 40 Gb/s lanes.
The protocol follows HIPPI-6400 technology dissemination, sections 2.1 and
2.2, with two changes. One replay timer runs on the oldest unacknowledged
micropacket instead of one timer per sequence number, and each channel has
128 receive slots instead of 256. What the block shows at its ports and
registers, down to the bit, is defined in Risle-LL interface. This document
explains how the block does it and why its sizes are what they are.

The block is built flat as one level, ``risle_ll``, in ASAP7. At about
57,000 placed cells and 24 SRAM macros a hierarchy would only add views, budgets and
a flat-timing step, and the two clock domains already split the die into a
west half on the link clock and an east half on the host clock.

Units
-----

The block has six units. The register block, the clocking and reset logic
and the repair cells of the layout make up the rest of the cells.

.. list-table::
   :header-rows: 1

   * - unit
     - module (instance)
     - clock
     - memories
     - estimated cells
   * - Transmit scheduler
     - ``tx_scheduler`` (``u_tx_scheduler``)
     - host
     - none
     - 10,000
   * - Sequencer and replay
     - ``link_sequencer`` (``u_link_sequencer``)
     - link
     - retransmit buffer, 256 x 320, five ``sram_256x64``
       (``u_retx_ram0`` to ``u_retx_ram4``)
     - 8,000
   * - Receive checker
     - ``rx_checker`` (``u_rx_checker``)
     - link
     - none
     - 5,500
   * - Crossing FIFOs
     - ``cdc_fifo`` (``u_tx_fifo``, ``u_rx_fifo``)
     - both
     - 32 x 276 each, six ``sram_2clk_32x46`` each (``u_ram0`` to
       ``u_ram5``)
     - 1,500
   * - Receive buffer
     - ``rx_buffer`` (``u_rx_buffer``)
     - host
     - two banks of 256 x 288, each two ``sram_256x128`` and one
       ``sram_256x32`` (``u_bank0_lo``, ``u_bank0_hi``, ``u_bank0_side``
       and the same for bank 1)
     - 7,000
   * - Scheduled-transfer unit
     - ``st_unit`` (``u_st_unit``)
     - host
     - context table, 64 x 256, one ``sram_64x256`` (``u_context_ram``)
     - 9,500
   * - Register block
     - ``reg_block`` (``u_reg_block``)
     - host
     - none
     - 3,000
   * - Clocking and resets
     - ``clock_controller`` (``u_link_clock``, ``u_host_clock``),
       ``reset_sync`` (``u_link_reset``, ``u_host_reset``,
       ``u_link_cross_reset``, ``u_host_cross_reset``)
     - both
     - none
     - 500
   * - Clock trees, hold and timing repair
     -
     - both
     - none
     - 5,000

The estimates add up to 50,000 cells as placed, which was the size first
planned. The block as built is about 57,000 placed cells at the smallest
accepted ``MATCH_ENTRIES`` (see Sizing parameter), so that figure is the
planned size from here on. The difference comes from two things the
estimates left out: every ASAP7 scan flop has only an inverted output and
brings an inverter, and the fixed part of ``st_unit`` is about 8,900 cells
before any match entry. The count synchronizers
(``u_credit_sync``, ``u_freed_sync``, ``u_status_sync`` and
``u_overrun_sync``, module ``count_sync``) and the settings handshake (``u_settings_sync``) are counted
with the crossing FIFOs. SRAMs, clock gates and synchronizers are used only
through wrappers. Each ``sram_*`` wrapper holds its kit macro as
``u_macro``, ``clock_gate`` holds the kit's ICG cell, and two-flop
synchronizers are ``sync_cell`` instances (``stage1_q``, ``stage2_q``).

.. list-table::
   :header-rows: 1

   * - wrapper
     - kit macro
     - size (um)
     - count
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42
     - 5
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4
   * - ``sram_256x32``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 2
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
   * - ``sram_2clk_32x46``
     - ``fakeregfile_32x46`` (write side ``wclk``, read side ``rclk``)
     - 6.08 x 16.8
     - 12

All macros have their signal pins on the left edge, on M4.

Transmit path
-------------

A beat goes through these stages:

#. ``host_tx_valid``, ``host_tx_data`` and ``host_tx_side`` are registered
   at the pins.
#. The beat is written into the queue of its channel (``host_tx_side[1:0]``).
   Each of the four queues holds three entries of 280 bits (data and
   sideband).
#. Each host cycle the scheduler picks, round-robin, a channel that has a
   queued beat and at least one credit, takes one credit from it and moves
   the beat on. The credit check and the grant fit in one host cycle, so a
   channel can stream back to back.
#. The ECRC of the message is updated on the way out. Its data term is
   computed a stage earlier, so only the 16-bit state update sits in the
   grant loop.
#. The granted word (276 bits of data, header flag, vc, tail and ECRC) is
   written into the transmit FIFO ``u_tx_fifo``.
#. On the link side ``link_sequencer`` reads the FIFO, gives the micropacket
   the next tseq and writes it into the retransmit buffer at index tseq.
#. The current rseq and the credit field of the channel whose turn it is are
   merged into the control field.
#. The LCRC is computed over two stages and ``phy_tx_data`` is registered at
   the pins.

When the transmit FIFO is empty the sequencer sends IDLE, which still
carries rseq and a credit field. ``host_tx_ready`` has one bit per channel,
so a channel without credits does not hold up the others. The credit rule
itself is in Risle-LL interface, section Credits.

Replay
------

One timer runs while any micropacket is unacknowledged. It restarts when a
received rseq frees at least one entry and when a replay starts. When it
reaches ``REPLAY_TIMEOUT`` (1024 link cycles at reset), or when a good
ERROR arrives, the sequencer stops taking new words and reads the
retransmit buffer from the oldest unacknowledged entry onwards. Each
replayed micropacket gets the current rseq, the current credit field and a
fresh LCRC. New words resume after the last unacknowledged entry has been
resent.

The retransmit buffer is single-ported. It is written only for new
micropackets and read only during a replay, so the two never meet. An
acknowledgment that arrives during a replay frees entries at once, and the
replay skips the entries it has freed. The exact rules are in Risle-LL
interface, section Sequencing, acknowledgment and replay.

Receive path
------------

#. ``phy_rx_valid`` and ``phy_rx_data`` are registered at the pins.
#. ``rx_checker`` sums the LCRC terms in one stage and compares the result
   in the next, together with the check of type and tseq.
#. A HEADER or DATA micropacket with a good LCRC and the expected tseq is
   written into the receive FIFO ``u_rx_fifo``, and the expected tseq and
   the rseq to send advance. If the FIFO cannot take it, or its channel has
   no free slot by the words accepted and the freed counts sent, the
   micropacket is dropped and nothing advances, so the far end's replay
   resends it. Each refusal for a full channel is counted per channel, and
   the counts cross to the host domain as Gray codes (``OVERRUNS``).
#. The rseq of any good micropacket frees retransmit entries, and its
   credit field updates that channel's credit count from the far end. That
   count crosses to the host domain as a Gray code.
#. A micropacket with a bad LCRC is dropped and asks the sequencer for one
   ERROR. A good micropacket with the wrong tseq is dropped silently.
#. On the host side the receive buffer reads the FIFO, stores the word in a
   slot, and drains slots to the scheduled-transfer unit, which drives
   ``host_rx_*`` and ``host_wa_*``.

Acknowledgment latency
----------------------

The latency runs from the edge that captures a micropacket at
``phy_rx_data`` to the edge that launches its rseq on ``phy_tx_data``. The
specification's limit is 10 link cycles, and we budget 7, one for each
register stage on the path.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - unit
   * - 1
     - input register (the capture)
     - ``rx_checker``
   * - 2
     - LCRC sum
     - ``rx_checker``
   * - 3
     - LCRC compare and sequence check, rseq to send updated
     - ``rx_checker``
   * - 4
     - control field merged with the new rseq
     - ``link_sequencer``
   * - 5
     - LCRC, first stage
     - ``link_sequencer``
   * - 6
     - LCRC, second stage
     - ``link_sequencer``
   * - 7
     - output register (the launch)
     - ``link_sequencer``

Counted from edge to edge, seven registers are six periods apart, so the
budget keeps a cycle in hand and the limit three more, for example for a
third LCRC stage. The RTL arranges the stages differently and finishes the
outgoing LCRC in the output stage, and Risle-LL interface, section
Sequencing, acknowledgment and replay, gives 5 cycles for this
implementation. The bench measures the figure (``ack_latency_cycles``) and
the run records (runs/) keep it.

Receive buffer
--------------

The buffer has 512 slots of 288 bits (256 data and 32 sideband bits) in two
banks of 256 rows. Each channel owns 128 slots as a circular queue. Slot n
of channel v lives in bank n mod 2 at row {v, n[6:1]}, so a streaming
channel alternates banks. The sideband word of a slot holds its header
flag, tail and ECRC.

The banks are single-ported and micropackets arrive at a fixed rate, so
the write always wins its bank. The drain picks, round-robin, a channel
whose head slot is ready and lies in the bank that is not being written in
that cycle. For example, while channel 2 writes its slot 11 into bank 1,
the drain can read the channel's slot 10 from bank 0.

A channel that waits for a context fetch or for ``host_wa_ready`` is
skipped, so it does not block the others. The running ECRC is checked per
channel as slots drain. Each drained slot adds one to its channel's freed
count, which crosses to the link domain as a Gray code and goes out in
credit_count.

The drain's only margin is the host clock being 5% faster than the link
clock. At full link rate a backlog therefore shrinks by one slot in about
20 host cycles, so 100 slots left by a stalled host take about 2,000 host
cycles to clear. Every drain cycle that frees no slot comes out of the
same margin. Such cycles are completion records (extra beats on
``host_rx``), slots read again because they could not be delivered when
first offered, and context fetches. A completion alone needs a transfer of
at least 20 data micropackets (640 bytes) to fit at full link rate. A
transfer-ID miss costs about two host cycles without output, even while
another channel has a backlog, so transfers that each need a fetch fit
less well. Measured at the ports, six misses beside a 100-beat backlog on
channel 0 cost 12 idle cycles more than twenty hits, and transfers of 20
data micropackets that each need a fetch are received at 0.83 to 0.84
micropackets per link cycle (0.81 to 0.83 when a parameter-only message
loads each entry ahead). Nine transfers in rotation, one more than
the match entries, carry 0.75, and eight carry 1.0. Shorter transfers and
misses fill the buffer until the credits slow the far end down, which
costs throughput but loses nothing.

Scheduled transfers
-------------------

The context table holds 64 contexts of eight 32-bit words in one
``sram_64x256``, indexed by the low six bits of the transfer ID (T-id).
Data operations may use channels 1, 2 and 3 (HIPPI-6400 technology
dissemination, section 3.1). The parameter micropacket of each transfer
is matched in one cycle against ``MATCH_ENTRIES`` match entries. An entry
holds a T-id, its context index and the working state (next host address,
bytes left, delivered count, shifts and base). The layout of the parameter
micropacket and of a context, the address formula and the completion
record are in Risle-LL interface, section Scheduled transfers.

Each of channels 1 to 3 keeps a current-entry register that names the
entry its message in progress uses, since the drain interleaves channels
micropacket by micropacket. On a miss the unit reads row T-id[5:0], checks
the valid bit and the full T-id, and loads the context into the least
recently used entry, after writing that entry back to its row. An entry
that a current-entry register names while its channel's message is
unfinished is held and is not replaced. At most three entries are held, so
at least five can be replaced even with 8 entries.

For example, with all 16 entries busy, channel 1 pauses in the middle of
transfer X on entry 5. Channel 2 then brings a 17th transfer Y. Entry 5 is
the least recently used, but it is held, so Y takes the next oldest entry
and channel 1 resumes with the addresses of X.

The entries and the table are kept coherent. An entry is written back and
freed when its transfer completes. A register read of context k is served
from the entry holding k, if there is one. Software writes a context by
filling eight staging words (``CONTEXT_STAGE``) and committing them to row
k (``CONTEXT_COMMIT``). The commit writes the whole row and invalidates any
entry holding k, without a write-back, as one operation. No fetch or
write-back can run between those two steps, so a fetch sees either the old
context or the new one and never a mix.

The first data micropacket after a parameter micropacket gets the address
that the formula gives, and each following one of the message lies 32
bytes further on. The 64-bit add is pipelined. Addresses leave on
``host_wa_*`` in the same order as their data on ``host_rx_*``. An
address waits in its FIFO until its data beat has reached the ``host_rx``
output register, so that a crossing reset which drops the beat drops its
address too.

Link protocol
-------------

The link protocol is that of HIPPI-6400 technology dissemination, sections
2.1 and 2.2, with our layout of the 64-bit control field. The
bit-level rules are in Risle-LL interface, sections Micropacket control
field, Sequencing, acknowledgment and replay, Credits and Link
initialization. The link messages and the sequencer pipeline are also
model-checked, and the protocol rules are those of Risle-LL interface and
of the protocol model section together. In short:

* Only HEADER and DATA micropackets carry a tseq and are kept for replay.
  All micropackets carry rseq, the last tseq received in order with a
  good LCRC.
* Replay is go-back. One timer runs on the oldest unacknowledged
  micropacket, and a replay resends everything unacknowledged in order.
* ERROR is sent only for a micropacket with a bad LCRC, and not again until
  a micropacket with the expected tseq has been accepted. Duplicates and
  gaps with a good LCRC are dropped without an ERROR, and a gap is left to
  the far end's timer.
* Credits are cumulative. Each micropacket carries the count of slots freed
  on one channel since the link came up, modulo 256, for the four channels
  in turn. A lost micropacket therefore loses no credit. Each channel has
  128 receive slots. A word that a far end sends past its credits is
  refused like one that the receive FIFO cannot take, and counted
  (Risle-LL interface, Credit overruns).
* While the link is down each end sends INIT. The ready flag in INIT says
  that the sender has seen the other end's INIT, so each end confirms the
  other's initialization before traffic starts.
* An INIT with the ready flag clear, received on a running link, means
  that the far end has lost its state. It restarts the link, which takes
  the same path as a link reset (see Resets). INITs with the ready flag
  set are ignored once the link is up, because the far end keeps sending
  them for a round trip after it has gone up itself.

Register block
--------------

The management controller drives a four-phase request and acknowledge
port asynchronously. ``reg_req`` passes through a ``sync_cell``, and
address, write flag and data are sampled at the edge where its second
stage rises. Link settings (link enable and replay timeout) cross to the
link domain through a toggle handshake, and status counts come back as
Gray counts. The handshake, the register map and the outcome of requests
that meet on one resource are in Risle-LL interface, section Register
port. The timing of the port is derived under Port timing budgets.

Sizes and margins
-----------------

Transmit queues
~~~~~~~~~~~~~~~

``host_tx_ready`` and the beat are both registered, so a beat reaches its
queue two cycles after the ready that let it in. When the scheduler
decides ready, up to two beats are on their way that it cannot yet see in
the queue, and the queue must have room for both besides what remains
after the current grant. With ready computed from the occupancy after the
current grant, three entries are the fewest that keep ready high while one
channel streams a beat per host cycle. With two entries ready has to drop
one cycle in three, and the channel gets 2 beats in 3 host cycles, which is
0.70 micropackets per link cycle.

Crossing FIFOs
~~~~~~~~~~~~~~

A word becomes visible on the far side of a FIFO about three cycles after
it is written (Gray pointer register and two synchronizer flops), and the
freed entry is seen back after about three more. Streaming at full rate
therefore needs 6 to 8 entries, and the 32 of the macro are ample.

The transmit FIFO is written at up to one word per 952 ps and read at one
word per 1000 ps, so it fills. Its full flag holds the scheduler back, and
this is the only place where the host side waits for the link.

The receive FIFO is written at most once per 1000 ps and read once per
952 ps whenever it holds a word. The receive buffer always takes the word,
because the write wins its bank and the receive checker accepts a word
only for a channel with a free slot. The
FIFO therefore holds only the few words in flight through its
synchronizers and never fills. In case it ever does, the receive checker
drops the micropacket without advancing rseq, so the replay repairs it.

Sequence window
~~~~~~~~~~~~~~~

tseq and rseq are 8 bits wide. With n micropackets unacknowledged, rseq has
to tell "none acknowledged" (the oldest tseq minus one) from "all
acknowledged" (the newest tseq). For n = 256 these two values are equal
modulo 256, so at most 255 micropackets may be unacknowledged, and the
256-entry retransmit buffer holds them with one entry to spare.

An entry stays in the buffer for about 4 cycles before its launch, the far
end's acknowledgment latency (7 planned, 10 at most), about 4 cycles of our
receive path, and the PHYs and the medium in both directions. At full rate
this must stay under 255 link cycles, which leaves about 240 ns for the
PHYs and the medium in both directions together. The replay timeout must
be longer than this round trip, and its reset value of 1024 link cycles is.

Credits
~~~~~~~

A credit returns to the sender after a round trip that takes about 11
cycles through our transmit path, about 12 at the far end from the pins to
the drained slot, about 10 there from the freed count to the pins (three
for its synchronizer, up to three waiting for the channel's turn in
credit_count, one merge, two LCRC stages and the output register), and about
8 through our receive path back into the scheduler. That is about 40
link cycles in the two blocks, plus the PHYs and the medium both ways, if
the far host takes its beats at once.

One channel alone streams at full rate only while this round trip is
under its 128 slots, which leaves about 88 ns for the PHYs and the medium
in both directions. Traffic spread over the four channels needs only a
quarter of the rate from each, so together they cover a credit round trip
of about 512 cycles, and the 255-entry sequence window (about 120 ns each
way outside the blocks) then limits the link first. For example, with 100 ns each way outside the blocks the
round trip is about 240 link cycles. One channel alone then reaches
128 / 240 = 0.53 of the link rate, and any two channels together fill the
link. Wherever one channel is expected to stream alone at full rate, the
far-end model of the testbench must keep the credit round trip under 128
link cycles.

Gray counts
~~~~~~~~~~~

A Gray count can be sampled in the other domain at any time only if it
moves by at most one step per cycle of its own clock. The freed counts
meet this because the drain frees at most one slot per host cycle. The
credit counts from the far end jump by several steps between two updates
of the same channel, so ``rx_checker`` follows each received count with
a binary count that moves at most one step per link cycle, and only that
count crosses. It lags only while the far end drains a backlog faster than
the link rate, and it still returns one credit per link cycle, which is as
fast as a channel can use them.

Each crossing path (Gray count bits, FIFO pointers and the handshake's
data) is bounded by a ``set_max_delay`` without clock latency that is no
longer than the period of its source clock, and its hold check is cut. The
bits of a count then arrive within one step of each other.

Sizing parameter
----------------

``MATCH_ENTRIES`` is the number of match entries in ``st_unit``. We plan
16 and the requirements accept 8 to 32. An entry costs about 600 cells, so
the accepted range moves the total by about -4,800 to +9,600 cells around
the plan. It also sets how many transfers can be active at once without a
context refetch. The unit estimate of 9,500 cells and the figure per entry
do not agree (16 entries alone come to 9,600), so both are rough and the
first synthesis settles them.

After the first synthesis the parameter is set, within the accepted range,
so that the expected placed count (synthesis plus scan, tree and repair,
from a trial placement) comes nearest 50,000. It is checked again after
the first clock tree and before the RTL is frozen. The value is the default
of the parameter in ``st_unit``, and the top passes no override, so
synthesis and the bench see the same value. The counts at each step are
kept in the run records (runs/).

The first synthesis gave 61,419 cells at 16 entries and the trial placement
69,408, well over the plan, because every ASAP7 scan flop has only an
inverted output and brings an inverter, and the fixed part of ``st_unit``
is about 8,900 cells. ``MATCH_ENTRIES`` is therefore 8, the end of the range
nearest 50,000: 51,060 cells synthesized and 58,327 placed (run record 00).
With the test multiplexers of the clock and reset paths as kit cells the
block is 50,183 cells synthesized and 57,390 placed (macros included, taps
excluded, run record 12). With the credit-target write as a decode it is
50,082 synthesized, 57,484 placed and 61,868 routed (run record 15).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
     - setup and hold uncertainty
     - drives
   * - ``clk_link``
     - ``clk_link``, west
     - 1000 ps
     - PHY transmit PLL
     - 30 ps, 10 ps
     - sequencer, receive checker, link side of both FIFOs
   * - ``clk_host``
     - ``clk_host``, east
     - 952 ps
     - adapter fabric PLL, asynchronous to ``clk_link``
     - 29 ps, 10 ps
     - transmit scheduler, receive buffer, scheduled-transfer unit,
       register block, host side of both FIFOs
   * - ``clk_scan``
     - ``clk_scan``, south
     - 10 ns
     - tester
     - 300 ps, 10 ps
     - all scan flops, in shift only

The host clock runs at 1.05 GHz, whose period of 952.4 ps we round down to
952 ps, which is slightly tighter. The constraints create exactly these
three clocks, each on its own port, and no generated clocks. Setup
uncertainty is 3% of the period, rounded up. All targets hold at SS, 0.63 V
and 100 C with 5% OCV, and hold is also met at FF.

Modes and clock controllers
---------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - what is timed
   * - ``func``
     - 0
     - 0
     - ``clk_link``, ``clk_host``
     - everything, with crossings bounded by ``set_max_delay``
   * - ``shift``
     - 1
     - free
     - ``clk_scan``
     - scan chains, ``scan_en`` and all ports against ``clk_scan``
   * - ``capture``
     - 1
     - 0
     - ``clk_link``, ``clk_host``
     - each domain at full rate, inter-domain paths bounded with hold cut

Each fast domain has a ``clock_controller`` between its clock port and its
tree, placed near the port. In functional mode it passes the functional
clock. With ``scan_mode`` and ``scan_en`` high it passes ``clk_scan``. The
switch between the scan clock and the gated functional clock happens only
while both are low, so no pulse is clipped.

A capture works as follows:

#. The tester lowers ``scan_en`` with ``scan_mode`` high.
#. The controller selected by ``scan_capture_host`` (1 for the host
   domain, 0 for the link domain) synchronizes the fall into its
   domain.
#. It waits eight functional cycles, so that the fall has reached all
   scan-enable pins.
#. It opens its clock gate for two functional cycles and then stays closed
   until ``scan_en`` rises again.
#. The other controller passes no pulse.

In shift mode ``scan_en`` is timed against ``clk_scan`` with the 4 ns
input budget, which leaves 5.7 ns for its buffer tree. The eight cycles of
the wait last at least 7.6 ns, so the tree has settled before the first
capture pulse.

The written reason for the capture-mode exception is that the controllers
pulse one domain at a time, so inter-domain paths are not captured. Those
paths keep the same ``set_max_delay -ignore_clock_latency`` bound as in
functional mode, and only their hold checks are cut. Clock groups are not
used, because sign-off requires each crossing to keep a bound.

Resets
------

Each domain has an active-low reset port (``rst_link_n``, ``rst_host_n``).
It is asserted asynchronously into a two-flop reset synchronizer
(``u_link_reset``, ``u_host_reset``) and released synchronously, so a
domain leaves reset on the second rising edge of its clock after its port
rises. No ASAP7 scan flop has an asynchronous reset, so only the
synchronizers use the asynchronous-reset flop (``DFFASRHQNx1``). They stay
off the scan chains, and all other flops take the synchronized reset as a
synchronous input. With ``scan_mode`` high the synchronizers are bypassed
and the tester drives reset directly.

Everything that crosses between the domains (both sides of both FIFOs, the
credit and freed counts, the settings handshake and the status
synchronizers) is reset by a crossing reset. The two reset ports and the
link restart request are combined and asserted asynchronously into a
crossing reset synchronizer in each domain (``u_link_cross_reset``,
``u_host_cross_reset``), which is released only when both ports are high.
Each of these is followed by two ordinary flops, and only their output
drives synchronous resets. The crossing reset therefore reaches the running
domain at a clock edge, and all flops of that domain see it at the same
edge. Crossing logic leaves reset two edges later than the rest of its
domain, once both ports are high.

A reset of the link domain alone clears the link side and takes the link
down. Unacknowledged micropackets are lost. The host domain keeps its
registers, the context table, the match entries and the complete messages
in the receive buffer. Partial messages are dropped in both directions,
and the host data ports accept nothing while the crossing reset lasts. On
the receive side the buffer drops the queued slots of each message whose
tail has not arrived, and in the second cycle of the crossing reset tells
the scheduled-transfer unit which channels were cut. The unit then drops
the beats of those messages that it still holds in its output registers,
with their addresses, and gives the dropped data micropackets back to
their transfer's bytes left and delivered count through its counting
stage. A data beat in the output register whose address has already left
stays, and so does the completion record after it (Risle-LL interface,
Clocks and resets).
After it ends, the kept complete messages drain to the host, but their
slots are not counted as freed, because the far end starts again from 128
credits per channel. The host side sends all link settings across again.
The link initializes only when the settings have arrived,
``CONTROL.link_enable`` is set and no receive queue holds a slot from
before the reset. Sequence
numbers and credits then start from zero.

A reset of the host domain alone returns all registers to their reset
values and empties the receive buffer and the match entries. The crossing
reset takes the link domain down with it, since all of that domain's
settings come from the host side. The link comes up again once software sets
``CONTROL.link_enable``.

An INIT with a good LCRC and the ready flag clear, received while the link
is up, means that the far end has restarted. The link domain then holds the
crossing reset for four link cycles, and both domains follow the recovery
of a link reset. The
ready flag in INIT makes each end wait for the other before traffic
resumes. The outcome at the ports of each case, and the rule for an access
in the first cycle after a reset, are in Risle-LL interface, sections
Clocks and resets and Link initialization.

Floorplan
---------

The core area A is the synthesized cell area plus the macro area, divided
by the starting utilization of 0.52. The outline is a 1.2:1 rectangle,
wider than tall, so its height is H = sqrt(A / 1.2) and its width is
W = 1.2 H.

The macro area is 12,613 um2:

.. list-table::
   :header-rows: 1

   * - macros
     - area (um2)
   * - 5 x 16.72 x 42 (retransmit buffer)
     - 3,511.2
   * - 4 x 16.72 x 84 (receive buffer data)
     - 5,617.9
   * - 2 x 8.36 x 42 (receive buffer sideband)
     - 702.2
   * - 1 x 33.25 x 46.8 (context table)
     - 1,556.1
   * - 12 x 6.08 x 16.8 (crossing FIFOs)
     - 1,225.7
   * - total
     - 12,613.2

The cell area is known only after synthesis. With our estimate of
7,300 um2, A = (12,613 + 7,300) / 0.52 = 38,300 um2, H = 179 um and
W = 214 um, which we round to about 216 x 180 um. The flow computes
the outline from the measured cell area, and the run records (runs/) hold
the figure that replaces this estimate.

The keep-out for the PHY reference PLL is a square at the northwest corner
with a side of one fifth of the height, about 36 um. It holds no cells,
macros or pins.

The transmit path runs east to west across the north half and the receive
path west to east across the south half::

                north:                    reg_* (east half)
                +----------+--------------------+----------------------------+
                | PLL      | retransmit buffer  | transmit scheduler         |
                | keep-out | (rows of 3 and 2)  | reg_block                  |
                +----------+ sequencer,         | transmit FIFO (6) at the   |  host_tx_*
                |            LCRC generate      | boundary                   |
     phy_tx_*   |                               |                            |
     phy_rx_*   |          link clock           | context table   host clock |  host_wa_*
     clk_link   | receive checker, LCRC check   | scheduled-transfer unit    |
                | receive FIFO (6) at the       |                            |  host_rx_*
                | boundary                      | receive buffer (6 macros)  |
                +-------------------------------+----------------------------+
                south:        scan_*, clk_scan

The retransmit macros sit in the north of the west half, east of the
keep-out. The west half is about 108 um wide and the keep-out takes 36 um
of it, which leaves about 72 um against 84 um for five macros side by
side. They stand in two rows of three and two (50 um wide and 84 um tall),
or reach a little past the middle. The twelve FIFO macros are spread along
the boundary between the halves, the transmit FIFO in the north and the
receive FIFO in the south. Both trees reach them with short branches, and
their power is not drawn from one spot. The six receive-buffer macros line
the south edge of the east half and take 84 um of its 108 um. The context
table sits in the middle of the east half beside the scheduled-transfer
logic. Each macro is placed R0 or MY so that its pin edge faces the logic
it serves.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length available
     - layers
   * - west, south of the keep-out
     - ``phy_*``, ``clk_link``, ``rst_link_n``
     - 644
     - 144 um
     - M4, M6
   * - east
     - ``host_*``, ``clk_host``, ``rst_host_n``
     - 635
     - 180 um
     - M4, M6
   * - north, east half
     - ``reg_*``
     - 77
     - 108 um
     - M5, M7
   * - south
     - ``scan_*``, ``clk_scan``
     - 36
     - 216 um
     - M5, M7

On the west edge this is one pin about every 0.45 um on each of the two
layers, that is 9 tracks of M4 or 7 of M6, so pin density is not a
constraint. Signals are routed on M1 to M7.

Power grid
----------

Rails run on M1 and M2. Straps run on M5 and M6 over the core and the
macros, then on M7, and M8 and M9 carry only power. The first static IR
run, with M8 and M9 straps every 20 and 40 um, dropped 12.2% on VSS, most
of it along the M8 straps (run record 08). M8 and M9 are therefore covered
with straps of 1.6 um at a pitch of 5.6 um, VDD and VSS alternating.

We assume a flip-chip bump array above the block on a 40 um pitch, with
VDD and VSS alternating along every row and every column like a
checkerboard. Each bump is a 16 um pad that feeds every M9 strap of its net
within 8 um of its centre, at its centre row and 6 um above and below, and
these points are given to sign-off as the power sources. The die of
219.7 x 183.1 um holds six columns and five rows of sites with every pad
inside the outline. The site at the northwest corner would overlap the PLL
keep-out and is left out. We give that site to VSS, so VDD, the rail that
dropped more in release 1.1, keeps 15 bumps and VSS has 14.

The array is centred on the die, which puts the first centre at
(9.836, 11.530) um and leaves equal margins on opposite edges. Six columns
fit only while the first one lies between 8.0 and 11.7 um from the west
edge, and the centre of that window leaves the chip the most room when it
aligns its bump grid to the block. Every pad then lies inside the block's
outline, so no bump is shared with a neighbouring block. Release 1.1 had
its centres at (k + 0.5) x 40 um from the lower-left corner, with columns
of one net each. That left 40 um at the east edge with no bump and 80 um to
the nearest VDD column, and the top row of pads reached 5 um past the north
edge.

We judge an arrangement by the greatest distance from any point of a
standard-cell row to the nearest feed point of each rail. The floorplan
works it out from the rows and the feed points and prints it in its log.
Inside the array the farthest point from a rail is a site of the other
rail, 40 um from four bumps, and the feed points under each pad bring that
in by a few microns. The greatest distance is therefore reached at the edges
of the core. The release's figures below come from the same calculation on
its feed points, and the positions are in um.

.. list-table::
   :header-rows: 1

   * - bump map
     - VDD, greatest distance
     - VSS, greatest distance
   * - release 1.1, columns of one net
     - 72.9 um, east edge at (217.5, 40.0)
     - 57.3 um, beside the keep-out at (36.6, 162.3)
   * - checkerboard, centred
     - 43.1 um, southwest corner of the core at (2.2, 2.2)
     - 43.7 um, beside the keep-out at (36.6, 180.9)

The specification gives the power of each macro:

.. list-table::
   :header-rows: 1

   * - macro
     - count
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

With about 50 mW of logic, an estimate until the workload's activity is
measured, the block draws about 83 mW, or about 2 W/mm2. At 0.63 V that is
about 130 mA, or about 9 mA for each of 15 VDD bumps. The static IR limit of
2.5% per rail is about 16 mV at the slow corner. The M8 and M9 pitch and
the bump pitch are set from a first static IR run on the first placed
layout, and that run goes into the run records.

Sign-off adds the specification's power of each macro to whatever the
macro's Liberty states. The kit's placeholder views state about 2.7 mW of
clock-pin energy per clock at our rates (5.4 mW for the two-clock FIFO
macro), so the macros would count about 130 mW instead of 33 mW, and a grid
built for 33 mW would be judged at about 4.7 W/mm2. The specification's
figure is each macro's whole power, so the macro views that the flow and
sign-off read are run-time copies made under build/ by a committed script.
The copies keep timing, capacitance and leakage and drop the
internal-power groups. The kit's files are not changed or copied into
the repository.

Sign-off's IR check on release 1.1's layout with the centred
checkerboard (run record 17) measured a static drop of 1.73% (10.9 mV) on VDD and 1.65% (10.4 mV) on
VSS, against 2.36% and 1.74% with the release's columns, at the same
74.7 mW. The old worst point, a clock leaf buffer at (216.4, 25.7) um on the
east edge, now drops 6.6 mV on VDD instead of 14.8 mV. The worst points
have moved to the read clock buffers of two transmit FIFO macros, in the
8 um channel between the FIFO's macro columns, at (118.5, 143.4) um for VDD
and (118.5, 173.3) um for VSS. Both lie about 30 um from the nearest bump of
their rail, well inside the greatest distance, so what is left there comes
from the current drawn in the channel rather than from the bump map. On
the rebuilt block with its smaller clock leaves (run 18 and the release run of 1.2, run 20, 68.9 mW) the drop
is 1.38% (8.7 mV) on VDD and 1.40% (8.8 mV) on VSS.

Clock trees
-----------

Each fast domain has its own tree, rooted at its controller near its port.
The SRAM clock pins are sinks of the register tree rather than of a separate
macro tree, and the tree builder gives each SRAM a leaf of its own. A FIFO
macro takes ``wclk`` from the writing domain and ``rclk`` from the reading
domain. In functional and capture modes the skew
within each domain is held to 80 ps, and the insertion delay to 350 ps,
from the clock port through the controller to every register and macro
clock pin. Sign-off's skew and latency figures cover all registers of
the design together and leave out the macro clock pins, so a script of ours
measures both per domain and per mode. The tree buffers are SLVT: with
the RVT buffers that the tree builder chose, ``clk_host`` had 453 ps of
insertion at the slow corner, and with SLVT 332 ps (run record 10). Clock gates are ``clock_gate``
instances around the kit's ICG cell. Synthesis infers no others, because
inferred gates would have their test enable tied low and stop the scan
chains of their registers.

The leaves are sized from the clock pin slew. Sign-off allows 60 ps at every
clock pin at the typical corner, and the flow aims at 55 ps. The kit's
buffers switch about 1.46 times slower at the slow corner than at the
typical one (``BUFx6f`` into 23 fF: 43.4 against 29.7 ps), so 55 ps at TT is
about 80 ps at SS. On the routed release 1.1 a ``clk_host`` leaf carried
0.68 fF for each sink at the slow corner, 0.45 fF of clock pin and 0.23 fF
of wire, because the registers of a leaf sit close together. A leaf of 30
sinks is therefore about 20 fF.

.. list-table::
   :header-rows: 1

   * - leaf buffer (SLVT)
     - slew into 20 fF, TT
     - slew into 20 fF, SS
     - internal power at 1 GHz
   * - ``BUFx4f``
     - 37 ps
     - 54 ps
     - not used
   * - ``BUFx6f``
     - 26 ps
     - 38 ps
     - 2.8 uW
   * - ``BUFx8``
     - 24 ps
     - 34 ps
     - 5.3 uW
   * - ``BUFx16f``
     - 16 ps
     - 21 ps
     - 11.7 uW

The slews are the kit's tables at 20 ps of input slew, and the powers are
the mean of each buffer's internal power in sign-off's power report of
release 1.1, which used no ``BUFx4f``. ``BUFx6f`` leaves about
29 ps at TT for the wire, the input slew and stretched leaves. ``BUFx4f``
leaves 18 ps, which one stretched leaf can take, and each larger buffer
only adds internal power. The
leaves are therefore bounded at 30 sinks within 30 um and driven by
``BUFx6f``, and the flow gives these three figures to the tree builder.
With its own defaults the builder fills a leaf up to 64 sinks and aims at
37.5 ps at the slow corner, about 26 ps at TT. That is how release 1.1 got
``clk_host`` leaves of about 45 sinks on ``BUFx16f``, which the tree stage
then halved because they were over 32 sinks, each half on another
``BUFx16f``. Clock power rose from 8.0 to 11.8 mW (run record 15), most of
it the internal power of 383 ``BUFx16f`` and 100 ``BUFx24``.

Release 1.1 also took the SRAM clock pins off the builder's view and hung
each on the nearest register leaf afterwards. An SRAM there came about
35 ps after the registers that write it, since its 25 fF pin slowed the
leaf and its nearest leaf often hung on a later branch than its writers.
With the macros' 50 ps hold time, each input then needed hold cells. Given
the pins, the builder balances each SRAM's own leaf with the registers,
which removed most of those cells (run record 17).

Scan
----

The design has full scan. Flops are swapped for the kit's scan flops after
the floorplan, and sixteen chains are stitched by location after
placement. The chains are split between the domains in proportion to their
flops and no chain mixes domains. With the unit estimates the link domain
holds about a third of the logic, which would give about 5 link chains and
11 host chains. The split follows the real flop counts after synthesis.
The reset synchronizers and the sequencing flops of the clock controllers
stay off the chains.

``scan_out`` is gated by ``scan_en``, so it is constant outside shift.
``scan_en`` gets a buffer tree. The scan ports are in the RTL from the
start, with ``scan_out`` tied low until the chains are stitched.

In shift the tester holds ``scan_en`` high through every ``clk_scan``
pulse and the functional clocks low, and the ``scan_en`` tree is timed
against ``clk_scan``. Every scan flop then selects its scan input at every
shift pulse, so the paths into the functional D inputs of the scan flops
are false in shift mode and are timed only in functional and capture
modes. Without this exception the tester's zero minimum input delay would
cost hold buffers on every port path into an input register. The protocol
is given in Risle-LL integration notes, section Scan and capture.

Port timing budgets
-------------------

All PHY and host ports are registered next to their pins, except
``host_rx_ready`` and ``host_wa_ready``. The port budgets count from the
mean arrival of the clock at the port registers. The table gives what is
left of each period for the path inside the block, after the external delay
and the setup uncertainty and before OCV and the skew of the port
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside
     - path inside
   * - ``phy_rx_valid``, ``phy_rx_data``
     - ``clk_link``, 1000 ps
     - 350 ps
     - 620 ps
     - pin to input register
   * - ``phy_tx_valid``, ``phy_tx_data``
     - ``clk_link``, 1000 ps
     - 350 ps
     - 620 ps
     - output register to pin
   * - ``host_tx_valid``, ``host_tx_data``, ``host_tx_side``
     - ``clk_host``, 952 ps
     - 475 ps
     - 448 ps
     - pin to input register
   * - ``host_rx_ready``, ``host_wa_ready``
     - ``clk_host``, 952 ps
     - 475 ps
     - 448 ps
     - pin through a buffer tree to the load enables of the output and
       skid registers
   * - ``host_tx_ready``, ``host_rx_*``, ``host_wa_valid``,
       ``host_wa_addr``
     - ``clk_host``, 952 ps
     - 475 ps
     - 448 ps
     - output register to pin
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - none
     -
     - 952 ps
     - pin to sampling register
   * - ``reg_ack``, ``reg_rdata``
     - none
     -
     - 1904 ps
     - register to pin
   * - ``scan_in``, ``scan_out``, ``scan_en`` and all other ports in
       shift
     - ``clk_scan``, 10 ns
     - 4 ns
     - 5.7 ns
     - pin to the chains, or chain end to pin

We register these ports next to their pins so that the port paths hold
only buffers and wire and do not depend on the logic behind them or on its
placement. ``host_rx_ready`` and ``host_wa_ready`` cannot be registered at
the pins. The block would then
learn a cycle late whether the host took a beat, and it would either lose
or repeat beats or offer one only every other cycle. Each of them drives
only the load enable of its output register and of the skid register
behind it, which is about 560 enable pins for ``host_rx_ready`` and 130 for
``host_wa_ready``. The ``host_rx`` enable also feeds the five registers
that raise the st_error count of ``ERRORS`` when the host takes a beat. A
buffer tree of four levels and the enable multiplexer take about 150 ps of
the 448 ps.

The register port is asynchronous. ``reg_req`` reaches the first stage of
its synchronizer at an unknown phase, and the second stage rises one to
three host cycles later, depending on where the request lands against the
clock and how the first stage resolves. Address, write flag and data are
stable at the pins before ``reg_req`` rises. They must have settled at the
sampling registers by the earliest sampling edge, one host period after
``reg_req`` arrives, so their paths are bounded at 952 ps, which is
tighter than the specification's two host periods. The latest sampling
edge, three cycles after arrival, leaves one cycle of the four-cycle hold
for the path of ``reg_req`` itself and for hold. ``reg_rdata`` is loaded
one host cycle before ``reg_ack`` rises, and both outputs are bounded at
1904 ps. At the pins ``reg_rdata`` has therefore settled no later than
952 ps after ``reg_ack`` rises.

Checks and records
------------------

Sign-off checks the bench on RTL and netlists, equivalence, crossings,
timing in all three modes at SS and FF, the layout, the power grid and
static IR drop. Scripts of the project cover what it does not measure:
utilization, keep-out, pin edges and layers, macro orientation, routing
layers, chain count and domains, skew and insertion delay per domain and
mode, the SLVT share (at most 25% of cells), a scan shift through each
chain that also asserts SE high at every scan flop on every shift pulse
(the proof of the shift false path), a gate-level shift-capture-shift run per controller that must show
two capture pulses and no clipped pulse, and a four-state simulation in
which no control output is unknown after reset.

The bench's sustained workload run (``+test=workload``) measures the
throughput in each direction (``FIGURE tx_mpkt_per_cycle`` and ``FIGURE
rx_mpkt_per_cycle``, both at least 1.0) and the acknowledgment latency,
and it provides the activity for power. Each figure is recorded in the
run records (runs/) when it is measured.

The kit's SRAM views have typical timing only. Timing through a macro at
SS and FF is taken from those views with a 10% derate, and macro power is
the specification's assumed figure. Figures that rest on them are
estimates.
