Risle-LL interface
==================

This is what the rest of the adapter sees of Risle-LL: its ports, the
micropacket and sideband formats, the register map, and the outcome
wherever two requests meet on one address or resource. Everything that
the testbench checks is given here. Bit 0 is the least significant bit of
every field, and a field written ``[a:b]`` occupies bits a down to b.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk_link``
     - in
     - link clock, 1000 ps, from the PHY transmit PLL
   * - ``clk_host``
     - in
     - host clock, 952 ps, asynchronous to ``clk_link``
   * - ``clk_scan``
     - in
     - scan shift clock, 10 ns, used only when ``scan_mode`` is high
   * - ``rst_link_n``
     - in
     - link-domain reset, active low, asserted asynchronously
   * - ``rst_host_n``
     - in
     - host-domain reset, active low, asserted asynchronously

Each reset port is released inside the block through a two-flop reset
synchronizer in its own domain, so logic leaves reset on the second rising
edge of its clock after the port rises. A reset must be held low for at
least four cycles of its own clock.

Logic that crosses between the domains (both sides of both crossing
FIFOs, the credit and freed counts, the settings handshake and the status
synchronizers) is held in reset while either port is low, and also while
the link restarts after an INIT received on a running link (see Link
initialization). This crossing reset is asserted asynchronously into a
synchronizer in each domain, released when both ports are high, and passed
through two further ordinary flops, so that its assertion is synchronous to
each domain's own clock.

Outcome of a reset of one domain alone:

.. list-table::
   :header-rows: 1

   * - reset
     - domain that is reset
     - domain that keeps running
   * - ``rst_link_n`` alone
     - sequencer, retransmit buffer, receive checker and link state are
       cleared; every unacknowledged micropacket is lost; ``phy_tx_valid``
       is low while the port is low
     - registers, context table, match entries and complete messages in the
       receive buffer are kept; partial messages are dropped in both
       directions; ``host_tx_ready`` is low and no new micropacket is
       delivered until the link is up again; the host side resends every
       link setting once both domains are out of reset
   * - ``rst_host_n`` alone
     - all registers return to their reset values, the receive buffer and
       match entries are emptied, ``host_rx_valid``, ``host_wa_valid``,
       ``host_tx_ready`` and ``reg_ack`` are low
     - the link goes down: the link domain clears its sequence state and
       sends INIT, and initializes again only once the host side has sent
       its settings and enabled the link

A message is cut when a crossing reset comes before its tail has reached
the receive buffer. Its beats that the host has not taken are then dropped,
whether they were still queued or already offered on ``host_rx``, and its
data micropackets among them are taken off context words 4 and 5 again.
One exception keeps beats and addresses paired: a scheduled-transfer data
beat already offered on ``host_rx`` whose address has left for ``host_wa``
is kept, and so is the completion record that may follow it. A completion
record is dropped only with the data beat that completed its transfer. The
host sees the next beat of that channel with first set. Beats the host took before
the reset stay taken.

No port accepts a transfer while the logic behind it is in reset:
``host_tx_ready``, ``host_rx_valid`` and ``host_wa_valid`` are low during
a host or crossing reset, ``reg_ack`` is low during a host reset, and
``phy_rx_data`` is ignored during a link or crossing reset. The register
port keeps working during a link reset, because every register lives in
the host domain.

Link interface (west edge, ``clk_link``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``phy_rx_valid``
     - in
     - ``phy_rx_data`` holds a micropacket this cycle
   * - ``phy_rx_data[319:0]``
     - in
     - received micropacket: data ``[319:64]``, control field ``[63:0]``
   * - ``phy_tx_valid``
     - out
     - ``phy_tx_data`` holds a micropacket; high in every cycle outside a
       link reset
   * - ``phy_tx_data[319:0]``
     - out
     - transmitted micropacket, same layout

Both buses are registered next to their pins. The PHY cannot be stalled:
the block sends one micropacket in every link cycle (IDLE when it has
nothing else to send) and takes one in every cycle in which
``phy_rx_valid`` is high.

Micropacket control field
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - type
     - 0 IDLE, 1 INIT, 2 ERROR, 3 HEADER, 4 DATA; a micropacket with
       code 5, 6 or 7 is handled exactly as one with a bad LCRC (dropped,
       counted, and it may raise an ERROR)
   * - ``[4:3]``
     - vc
     - virtual channel of a HEADER or DATA micropacket, else 0
   * - ``[5]``
     - tail
     - last micropacket of a message (HEADER or DATA); in INIT, the
       *ready* flag (see Link initialization)
   * - ``[13:6]``
     - tseq
     - transmit sequence of a HEADER or DATA micropacket, else 0
   * - ``[21:14]``
     - rseq
     - last sequence received in order with a good LCRC
   * - ``[23:22]``
     - credit_vc
     - channel whose credit count follows; 0, 1, 2, 3 in turn, one step
       per micropacket sent
   * - ``[31:24]``
     - credit_count
     - slots freed on that channel since the link came up, modulo 256
   * - ``[47:32]``
     - ecrc
     - end-to-end CRC of the message on the tail micropacket, else 0
   * - ``[63:48]``
     - lcrc
     - link CRC

Only HEADER and DATA micropackets are sequenced and kept for replay. IDLE,
INIT and ERROR carry rseq and credit fields but no tseq, and are never
replayed.

CRC definitions
~~~~~~~~~~~~~~~

Both CRCs are 16 bits wide, start at ``16'hFFFF``, shift the most
significant bit first and have no final inversion. For each input bit
``b``, ``feedback = crc[15] ^ b``, ``crc = crc << 1``, and if ``feedback``
is set ``crc = crc ^ poly``.

.. list-table::
   :header-rows: 1

   * - CRC
     - polynomial
     - bits covered, in order
   * - LCRC
     - ``16'h1021`` (x^16 + x^12 + x^5 + 1, an even number of terms)
     - micropacket bits 319 down to 64, then 47 down to 0
   * - ECRC
     - ``16'h8BB7`` (x^16 + x^15 + x^11 + x^9 + x^8 + x^7 + x^5 + x^4 +
       x^2 + x + 1, an odd number of terms)
     - data bits 319 down to 64 of every micropacket of the message, from
       its HEADER to its tail, restarting at each HEADER

Two values fix the bit order: an IDLE whose bits are all zero but the
LCRC has LCRC ``16'h4E5F``, and a one-micropacket message whose data bits
are all ones has ECRC ``16'h832B``.

Sequencing, acknowledgment and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the link comes up both ends send their first HEADER or DATA with
tseq 0 and expect tseq 0, and both start sending rseq 255 (nothing yet
received). A received micropacket with a good LCRC and a known type has
its rseq and credit fields taken, whatever its tseq.

* A HEADER or DATA micropacket with a good LCRC and the expected tseq is
  accepted: the expected tseq and the rseq to send advance by one. If the
  receive FIFO cannot take it, or its channel has no free slot (see
  Credits), it is refused: dropped, with neither advancing, so the far
  end's replay resends it.
* A HEADER or DATA micropacket with a good LCRC and any other tseq (a
  duplicate after a replay, or a gap) is dropped silently.
* A micropacket with a bad LCRC is dropped. The first such micropacket
  after the last accepted one makes the block send one ERROR, whose rseq
  asks the far end to go back to rseq + 1. No further ERROR is sent until a
  micropacket with the expected tseq has been accepted.
* A received rseq frees every retransmit entry up to and including that
  sequence. An rseq that lies outside the unacknowledged window (the
  tseqs sent and not yet acknowledged, oldest first; with nothing
  unacknowledged the window is empty) is ignored: it frees no entry and
  does not restart the replay timer. The rseq of the last acknowledged
  micropacket, which the far end repeats until it accepts another, lies
  just below the window.
* At most 255 micropackets are unacknowledged; new ones wait while 255 are.

One replay timer runs while any micropacket is unacknowledged. It restarts
when the received rseq frees at least one entry and when a replay starts.
A new ``REPLAY_TIMEOUT`` applies from the timer's next restart, and a run in
progress keeps its value.
When it reaches the replay timeout (register ``REPLAY_TIMEOUT``, in link
cycles), or when an ERROR with a good LCRC is received, the block stops
taking new words, goes back to the oldest unacknowledged micropacket and
resends every unacknowledged micropacket in order, each with the current
rseq, credit fields and a fresh LCRC, then resumes new words. An
acknowledgment that arrives during a replay frees entries at once; entries
that it frees before the replay reaches them are not resent. An ERROR
received during a replay restarts the replay from its own point.

At the pins, a freeing rseq restarts the timer 4 link cycles after the
edge that captures it, and a new micropacket sent with nothing
unacknowledged starts it 2 cycles before its launch. The first replayed
micropacket is launched ``REPLAY_TIMEOUT`` + 4 cycles after the timer's last
restart (0 counting as 1). An expiry in the cycle of a freeing
acknowledgment still starts the replay if anything stays unacknowledged.

The acknowledgment latency, from the rising edge that captures a
micropacket at ``phy_rx_data`` to the edge that launches its rseq on
``phy_tx_data``, is at most 10 link cycles (5 in this implementation).

Credits
~~~~~~~

Each receive channel owns 128 slots. Each end counts, per channel, the
slots it has freed since the link came up (modulo 256) and sends these
counts in credit_count, one channel per micropacket in turn. A transmitter
keeps ``sent - freed`` (modulo 256) at or below 128 on each channel, where
*sent* counts the HEADER and DATA micropackets it has granted on that
channel since the link came up and *freed* is the far end's latest count.
Its available credit is therefore ``freed + 128 - sent`` (modulo 256), and
none while ``sent - freed`` exceeds 128, as it does for a far end that has
overrun (Credit overruns). The counts are cumulative, so a lost or
corrupted micropacket loses no credit.
Credits returned while a channel is being granted take effect from the
following host cycle at the earliest, because the credit limit crosses to
the host domain through a synchronizer; the order between a grant and a
credit arriving in the same cycle is therefore free.

Credit overruns
~~~~~~~~~~~~~~~

A far end that breaks the credit rule sends a HEADER or DATA micropacket on
a channel whose 128 slots are all taken. The block refuses such a word at
the receive checker, before it is accepted, exactly as it refuses one that
the receive FIFO cannot take: the word is dropped, the expected tseq and
the rseq to send do not advance, no ERROR is sent for it, and every later
micropacket is then out of order and dropped silently until the far end's
replay timer runs out and its replay resends the refused word. Nothing is
lost or misplaced: each message still reaches the host whole, in order and,
for a scheduled transfer, at its own transfer's addresses, whatever the
position of the refused word in its message (HEADER, parameter
micropacket, DATA or tail) and whatever the channel's kind. The other
channels and the later messages are delayed by the replay, never changed.

The receive checker judges fullness without the receive buffer. For each
channel it keeps *accepted*, the freed count that it sends to the far end
as it stood when the link came up, plus the HEADER and DATA micropackets
accepted on that channel since. ``accepted - freed`` (modulo 256), where
*freed* is the block's current freed count for that channel in the link
domain (the count that its credit fields carry), is the number of slots
that the far end holds by the credits it has been sent. A channel has no
free slot when that number is 128. Since the block never accepts a word
then, the difference never exceeds 128, and the receive buffer never finds
a channel's queue full when it writes a word.

A far end that keeps the credit rule never meets a channel without a free
slot. When it grants a word on a channel it has ``sent - freed'`` at most
127 before that word, where *freed'* is the latest count that it received.
The receiver has accepted every earlier word of that channel, so its
``accepted - freed`` at that word equals ``sent - freed``, where *freed*
is its current count. The count carried by a credit field is an earlier
value of that count, which only steps forward, so *freed* is at least
*freed'* and ``accepted - freed`` is at most 127. The synchronizer that
brings the freed counts into the link domain delays the credit fields and
the check alike, so it changes nothing in this argument.

Each refused overrunning word is counted, per channel, in ``OVERRUNS``
(Register map): a copy that a replay resends and that is refused again is
counted again. A far end that overruns a channel by several words is
therefore counted once for each copy of a word that was the next expected
and found no free slot. The count crosses to the host domain as a Gray
code, a few host cycles behind. It is cleared with the link domain's
other counts (``STATUS`` LCRC errors and replays): by either reset port and
by every link restart. The refused words hold no slot, so once the far end
stops overrunning and the queue drains, the far end's available credit on
that channel is 128 again.

Link initialization
~~~~~~~~~~~~~~~~~~~

While the link is down (outside a link reset) the block sends INIT in
every cycle. Its tail bit, the *ready* flag, says that this end may
initialize. The flag is clear until all of the following hold, and INITs
received before then are ignored:

* both domains are out of reset and the crossing reset has ended,
* the host side has sent every link setting across since that reset, and
  the link enable bit (``CONTROL.link_enable``) is set,
* all four receive queues are empty of slots from before the reset, so
  that the far end's fresh credits do not overrun undrained data,
* one replay timeout (``REPLAY_TIMEOUT`` link cycles) has passed since the
  settings arrived, so that micropackets which the far end sent before it
  heard this end's INIT have drained from the link (the discard time).

The discard time starts when the settings sent after the reset arrive.
Later writes of ``CONTROL`` or ``REPLAY_TIMEOUT`` do not restart it, and it
ends once as many link cycles as the ``REPLAY_TIMEOUT`` in force have
passed.

Once they hold, the block sets the ready flag as soon as it receives an
INIT with a good LCRC from the far end. It goes up when, with the
conditions holding, it receives an INIT with the ready flag set, or when,
while it is sending ready INITs, it receives any good HEADER, DATA, IDLE or
ERROR. That micropacket, and every one after it, is handled as on a running
link, so a HEADER or DATA with tseq 0 that brings the link up is accepted
at once. Because the far end sets its flag
only under the same conditions, neither end sends a sequenced micropacket
before both have confirmed each other's initialization. Once up, the block
ignores INITs with the ready flag set, which the far end keeps sending for
a round trip after it has gone up itself.

An INIT with a good LCRC and the ready flag clear, received while the link
is up, means that the far end has lost its state, and restarts the link:
the block asserts the crossing reset in both domains for four link cycles,
clears its sequence state as a link reset does, drops partial messages in
both directions, and initializes again as above. This is the same outcome
as a pulse on ``rst_link_n``. ``STATUS.link_restarts`` counts every crossing
reset that the host domain sees, whatever its cause.

Host interface (east edge, ``clk_host``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``host_tx_valid``
     - in
     - a beat is offered on ``host_tx_data`` and ``host_tx_side``
   * - ``host_tx_data[255:0]``
     - in
     - 32 data bytes, which become micropacket bits 319 down to 64
   * - ``host_tx_side[23:0]``
     - in
     - transmit sideband, below
   * - ``host_tx_ready[3:0]``
     - out
     - one bit per channel: a beat for channel v is taken in a cycle in
       which ``host_tx_valid`` and ``host_tx_ready[v]`` are both high
   * - ``host_rx_valid``
     - out
     - a beat is offered on ``host_rx_data`` and ``host_rx_side``
   * - ``host_rx_data[255:0]``
     - out
     - 32 data bytes, or a completion record
   * - ``host_rx_side[23:0]``
     - out
     - receive sideband, below
   * - ``host_rx_ready``
     - in
     - the host takes the beat in a cycle in which ``host_rx_valid`` and
       ``host_rx_ready`` are both high
   * - ``host_wa_valid``
     - out
     - a host address is offered on ``host_wa_addr``
   * - ``host_wa_addr[63:0]``
     - out
     - byte address for one scheduled-transfer data beat
   * - ``host_wa_ready``
     - in
     - the host takes the address in a cycle in which ``host_wa_valid``
       and ``host_wa_ready`` are both high

Every output is driven by a register. ``host_rx_ready`` and
``host_wa_ready`` are not registered at the pins. Each drives only the
load enable of its output register and of the skid register behind it.
The ``host_rx`` enable also feeds the st_error count of ``ERRORS``, which
counts a message when the host takes its first beat with st_error set.
Both are
therefore budgeted from their 475 ps input delay and never stall a beat.
A beat once offered stays on the outputs, unchanged, until it is taken or a crossing reset drops it. An address is offered on
``host_wa`` no earlier than its data beat on ``host_rx``. A channel with credits streams one beat per host cycle
with ``host_tx_ready`` high throughout.

Transmit sideband
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - vc
     - virtual channel
   * - ``[2]``
     - first
     - first beat of a message; sent as a HEADER micropacket
   * - ``[3]``
     - last
     - last beat of a message; sent with tail set and the message's ECRC
   * - ``[23:4]``
     - reserved
     - ignored; drive zero

A beat with first clear is sent as a DATA micropacket. Beats of one
channel form its messages in order; beats of different channels may
interleave in any way. After a crossing reset the block drops the beats of
each channel up to the next beat with first set, since the message they
belong to was cut by the reset. A message may have one beat (first and
last both set). The ECRC starts afresh at every first beat.

``host_tx_ready[v]`` is high when channel v's queue can take a beat two
cycles later. A channel queue holds three beats and is drained by the
scheduler one beat per host cycle, round-robin among the channels that
have a queued beat and at least one credit.

Receive sideband
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - vc
     - virtual channel
   * - ``[2]``
     - first
     - the beat was a HEADER micropacket
   * - ``[3]``
     - last
     - the beat was a tail micropacket, or is a completion record
   * - ``[5:4]``
     - kind
     - 0 message data, 1 scheduled-transfer parameter micropacket, 2
       scheduled-transfer data (its address is on ``host_wa``), 3
       completion record
   * - ``[6]``
     - ecrc_error
     - on a last beat of kind 0, 1 or 2: the message's ECRC did not match
   * - ``[7]``
     - st_error
     - the parameter micropacket's transfer ID matched no valid context;
       the beats of that message are delivered as kind 0 with this bit set
   * - ``[13:8]``
     - context
     - context index, on kinds 1, 2 and 3
   * - ``[23:14]``
     - reserved
     - zero

Beats of one channel leave in the order they arrived. Channels are drained
round-robin and may interleave beat by beat; the order between channels is
free. The drain skips a channel that waits for a context fetch or for
``host_wa_ready``, so one stalled channel never blocks the others.

Scheduled transfers
~~~~~~~~~~~~~~~~~~~

A message on channel 1, 2 or 3 whose HEADER has data bit 64 set (flag bit 0
of the header, the first data byte's least significant bit being bit 64)
is a scheduled-transfer data operation. A
one-micropacket message with the flag set is an ordinary message (kind 0).
A data operation's second micropacket is the
parameter micropacket, laid out as in the reference document
*HIPPI-6400 technology dissemination*, section 3.1, most significant field
first in data bits 319 down to 64:

.. list-table::
   :header-rows: 1

   * - micropacket bits
     - field
   * - ``[319:304]``
     - Op
   * - ``[303:288]``
     - M-count
   * - ``[287:272]``
     - D-port
   * - ``[271:256]``
     - R-port
   * - ``[255:224]``
     - Key
   * - ``[223:192]``
     - T-id
   * - ``[191:160]``
     - Bufx
   * - ``[159:128]``
     - Offset
   * - ``[127:96]``
     - T-len
   * - ``[95:64]``
     - B-num

The transfer's context lives in row ``T-id[5:0]`` of the 64-entry context
table. A context is eight 32-bit words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - ``[31:0]``
     - T-id of the transfer this row serves
   * - 1
     - ``[0]``
     - valid
   * - 1
     - ``[12:8]``
     - buffer shift: each buffer is ``2**shift`` bytes
   * - 1
     - ``[20:16]``
     - block shift: each block is ``2**shift`` bytes. The other bits of
       word 1 are kept and read back as written.
   * - 2, 3
     - ``[31:0]``
     - host base address, low word then high word
   * - 4
     - ``[31:0]``
     - bytes left in the transfer, a multiple of 32
   * - 5
     - ``[31:0]``
     - data micropackets delivered in the transfer (the block updates it)
   * - 6, 7
     - ``[31:0]``
     - free for software; kept and returned unchanged

The first data micropacket after a parameter micropacket goes to

``base + (Bufx << buffer_shift) + Offset + (B-num << block_shift)``

and each following one of the same message 32 bytes further on (all modulo
2**64). Each data micropacket also takes 32 from bytes left and adds one to
delivered. When bytes left reaches zero the block posts a completion
record on ``host_rx`` right after that transfer's last data beat, on the
same channel: kind 3, first and last set, context index, and data bits
``[255:224]`` T-id, ``[223:192]`` delivered count, the rest zero.
ecrc_error and st_error are 0 on a completion record. A
data micropacket that arrives when bytes left is already zero is delivered
as kind 0 with st_error set.

The block holds ``MATCH_ENTRIES`` match entries (8), each with a T-id, a
context index and the working state (next host address, bytes left,
delivered, the shifts and the base). A parameter micropacket is matched
against all entries in one cycle. Each channel has a current-entry
register naming the entry that its message in progress uses. On a miss the
block reads row ``T-id[5:0]``, checks that it is valid and that its word 0
equals the full T-id, and loads it into the least recently used entry that
no channel's current-entry register names while that channel's message is
unfinished, writing that entry back to its row first. At most three
entries are held this way. An entry is written back and freed when its
transfer completes.

Register port (north edge, asynchronous)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``reg_req``
     - in
     - request, four-phase handshake
   * - ``reg_write``
     - in
     - 1 write, 0 read
   * - ``reg_addr[9:0]``
     - in
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - read data, stable while ``reg_ack`` is high

The management controller raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` already stable, and holds them for at least
four host cycles from the rise of ``reg_req``. The block synchronizes
``reg_req`` through two flops and samples address and data at the edge at
which the second stage rises, one to three host cycles after ``reg_req``
arrives. It performs the access, drives ``reg_rdata`` and then raises
``reg_ack``. The controller lowers ``reg_req``; the block lowers
``reg_ack`` once it sees ``reg_req`` low. A new request may start only
after ``reg_ack`` has fallen. ``reg_rdata`` keeps the last read value
while ``reg_ack`` is low, and is 0 after a host reset. A write leaves
``reg_rdata`` unchanged.

A request is taken only after the block has seen ``reg_req`` low since its
last host reset, so a request raised during a host reset is not answered:
the controller must hold ``reg_req`` low while ``rst_host_n`` is low. An
access made in the first cycle after a host reset ends is answered
normally.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - read
     - ``0x524C_0100``
     - block identifier and version
   * - ``0x001``
     - ``CONTROL``
     - read, write
     - 0
     - ``[0]`` link_enable, which gates initialization only. Clearing it
       does not take a running link down.
   * - ``0x002``
     - ``REPLAY_TIMEOUT``
     - read, write
     - 1024
     - ``[15:0]`` replay timeout in link cycles; 0 is taken as 1
   * - ``0x003``
     - ``STATUS``
     - read
     - ``0x0000_0002``
     - ``[0]`` link_up, ``[1]`` receive queues empty, ``[15:8]``
       link_restarts, ``[23:16]`` replays started, ``[31:24]`` LCRC errors
       received (each modulo 256). LCRC errors are counted whether the link
       is up or not, except during a link or crossing reset. A crossing
       reset still under way when a host reset ends is not counted in
       link_restarts.
   * - ``0x004``
     - ``ERRORS``
     - read
     - 0
     - ``[15:0]`` ECRC errors, ``[31:16]`` messages delivered with st_error
       set (a transfer-ID miss, data past the end of its transfer, or a
       message whose context was replaced by ``CONTEXT_COMMIT``), each
       saturating
   * - ``0x005``
     - ``CREDITS``
     - read
     - 0
     - ``[8*v+7:8*v]`` credits available on channel v, 0 on every channel
       while the link is down
   * - ``0x006``
     - ``OVERRUNS``
     - read
     - 0
     - ``[8*v+7:8*v]`` micropackets refused on channel v because it had no
       free slot (Credit overruns), each saturating at 255; cleared by
       either reset port and by a link restart
   * - ``0x010`` to ``0x017``
     - ``CONTEXT_STAGE``
     - read, write
     - 0
     - the eight words of a context being prepared
   * - ``0x018``
     - ``CONTEXT_COMMIT``
     - write
     - ``-``
     - ``[5:0]`` row: writes the eight staged words to that row
   * - ``0x200`` to ``0x3FF``
     - ``CONTEXT``
     - read
     - ``-``
     - word ``a[2:0]`` of row ``a[8:3]``

Any other address reads 0 and ignores writes; every access is acknowledged.
Unused bits of ``CONTROL`` and ``REPLAY_TIMEOUT`` read 0. ``CONTEXT_COMMIT``
reads 0, takes bits 5:0 and leaves ``CONTEXT_STAGE`` unchanged.
Writes to ``ID``, ``STATUS``, ``ERRORS``, ``CREDITS``, ``OVERRUNS`` and
``CONTEXT`` are ignored.

Requests that meet on one resource:

* ``CONTEXT_COMMIT`` to row k writes the whole context in one operation
  and invalidates any match entry holding k without writing it back. It
  waits for a context fetch or write-back in progress to finish, and no
  fetch can start between its two halves, so a miss never loads a mix of
  old and new words. A message in progress on that transfer then finds no
  entry, its remaining micropackets are delivered as kind 0 with st_error
  set, and the message is counted once in ``ERRORS``. Its next parameter
  micropacket loads the new context.
* A read of ``CONTEXT`` row k is served from the match entry that holds k,
  if any, else from the table. It waits for a fetch or write-back in
  progress to finish.
* A commit or read during a link reset is answered normally. During a host
  reset no request is taken.
* Settings written to ``CONTROL`` and ``REPLAY_TIMEOUT`` reach the link
  domain through a toggle handshake. A written setting is in use from the
  fifth rising edge of ``clk_link`` after ``reg_ack`` rises at the latest,
  or from the eleventh when the write waits for the previous handshake to
  finish. Both bounds allow one extra cycle in each synchronizer. The last
  value written wins. After every crossing reset the host side sends both
  again.

Scan and test ports (south edge, ``clk_scan``)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``scan_mode``
     - in
     - 0 in functional operation; 1 in shift and capture
   * - ``scan_en``
     - in
     - 1 shifts the chains on ``clk_scan``; 0 with ``scan_mode`` high is
       capture
   * - ``scan_capture_host``
     - in
     - in capture, 1 pulses the host domain, 0 the link domain
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs, gated by ``scan_en``, so low outside shift

In capture mode the selected domain's clock controller waits eight
functional cycles after it sees ``scan_en`` fall, then passes exactly two
functional clock pulses; the other controller passes none. With
``scan_mode`` high both reset synchronizers are bypassed, so the reset
ports act directly. ``scan_mode`` must be 0 in functional operation.
