Link protocol models
====================

The ordering and replay rules of the link are checked with two Murphi models
before the link RTL is written. ``model/link_messages.m`` has two complete
link ends, A and B, exchanging micropackets over a link that can corrupt or
lose them. ``model/sequencer_pipeline.m`` is the sequencer and replay path of
one end, cycle by cycle, against a far end that checks and acknowledges what it
receives. ``make model`` generates both checkers with Rumur, compiles them and
runs them on 4 threads, and fails if either reports an error, misses a cover
point or runs past five minutes. ``make model-selftest`` runs each known-bad
rule listed in ``tests/cases/model_variants.txt`` and fails unless the checker
reports that rule's own error.

Message model
-------------

Each end has a transmitter (tseq, retransmit buffer, window, replay from the
oldest unacknowledged entry) and a receiver (LCRC check as a flag, expected
tseq, ERROR, silent drop). rseq and one credit field ride in every IDLE, ERROR
and DATA micropacket, the credit field alternating between the two channels.
The host drains receive slots at any time. Either end can be reset in its link
or its host domain, and then runs the INIT handshake below. The replay timer
may expire at any moment while an entry is unacknowledged, which stands for
every timeout setting and every link delay, so the rules below are correct for
any timeout.

A third start has B's host holding two earlier words on one channel, so that A
has no credit on it. From this start A may break the credit rule once, by
sending one new word on a channel whose credit is used up. B refuses the word
(rule 21) and A's replay brings it back later, after B's host has drained a
slot. Because a transmitter that has overrun holds SLOTS + 1 micropackets
outstanding, its credit is worked out from the outstanding count. The counts
modulo 4 still tell SLOTS + 1 outstanding from a valid count, as 8-bit counts
do for 128 slots.

The model checks the following.

* Data. Every message is delivered once and in order on its channel. A gap is
  allowed only after a reset.
* Ownership. A freed retransmit entry is undefined, so reading it is an error.
  At most SEQ_MOD - 1 entries are unacknowledged, and an rseq that
  acknowledges more than is outstanding is an error.
* Credits. A word written to a receive queue that has no free slot is an
  error, and so is a credit count that grants more slots than the channel has
  free. A refused word is an error unless the far end has sent beyond its
  credit, because a transmitter that keeps the credit rule is never refused.
* ERROR. An end never sends more ERRORs than it received bad LCRCs.
* Progress. From every state, a state is reachable in which both ends run and
  everything offered has been sent and acknowledged (and delivered, if there
  was no reset). A state is also reachable in which every receive queue is
  empty and every transmitter has its full credit back.

Pipeline model
--------------

The select stage picks a replay read, a new word from the transmit FIFO or
IDLE, and drives the single port of the retransmit buffer. The word then
passes the buffer, merge, LCRC and output stages (the two LCRC stages are one
here, because they only add delay). rseq and the credit field are merged in
the merge stage. The far end has its own expected tseq and ERROR rule and
returns a micropacket with its rseq every cycle, four cycles later. The round
trip from select to acknowledgment is 8 cycles and the timeout is 9. Besides
the checks above, the model checks that a replay read follows the previous
read or starts at the oldest unacknowledged entry, that rseq and credit never
move backwards at the far end, and that there is never more than one replay
for each fault.

Sizes and runs
--------------

The message model uses a 2-bit tseq. With two channels of two slots, four
credits exceed a window of three, so the window binds before the credits do,
as in the design (4 x 128 credits against 255). With a 3-bit tseq the window
could never fill.

.. list-table::
   :header-rows: 1

   * -
     - Message model
     - Pipeline model
   * - tseq, window
     - 2 bits, 3
     - 3 bits, 7
   * - channels
     - 2, with 2 slots each, counts modulo 4
     - not modelled
   * - traffic
     - 2 one-micropacket messages per channel from A, only IDLE, ERROR and INIT from B
     - 9 words
   * - link
     - one micropacket in flight each way
     - 4 stages after select, 4 cycles back
   * - faults
     - 1 bad LCRC or loss
     - 2 (outgoing bad LCRC or loss, returning bad LCRC)
   * - resets
     - 1, link or host domain of either end
     - none
   * - start
     - power-up, or running with tseq 2 so that it wraps, or running with one
       of B's channels full
     - reset
   * - credit overruns
     - 1 word, from the start with a full channel only
     - seen as a lost micropacket
   * - states
     - 5,834,026
     - 1,769,210
   * - time on 4 threads
     - 151 s
     - 82 s

Times are from the last ``make model`` run on a shared machine and vary with
its load. The message model spends about 47 s exploring states and the rest
proving its two progress properties. It had 5,073,408 states and took 95 s
before the overrun start and the credit property were added. Every cover point
was hit in both models, among them a restarted replay, an acknowledgment
passing the replay pointer, a tseq wrap, a full window, a channel without
credit, a refused overrunning word, a running end receiving INIT and a stale
micropacket ignored after a reset. ``make model-selftest`` catches all 17
known-bad rules in about 9 minutes, most of it in the two progress failures,
which break both progress properties. The slower of them, a running end that
ignores INIT, took 232 s of its 300 s.

Two of the known-bad rules belong to the overrun start. A receiver that
accepts a word on a channel without a free slot writes the queue beyond its
slots. A transmitter that charges a replayed word against its credit again
soon has a count that wraps, believes it has credit on the full channel and
has a word refused that it sent within its credit.

What the models leave out
-------------------------

B sends no data in the regular run. Both ends are the same machine, and a run
with one message per channel in each direction explored 28,075,692 states
without a safety error, but its progress check did not finish in 15 minutes.
A second micropacket in flight from A to B took 308 s. A run with two resets
passed in 283 s (11,836,864 states), too close to the limit to keep in
``make model``. Messages are single micropackets, so the tail, the ECRC and the
partial message left by a reset are not modelled. The crossing FIFOs, the
Gray-coded counts and the crossing reset of design review finding R7 are not
modelled either. The bench covers them. A micropacket that the receive FIFO
cannot take looks the same to the protocol as a lost one, and in the pipeline
model so does a refused overrunning word. The discard time after a reset is
modelled by what it must achieve (rule 19), not as a count of cycles. The
pipeline model has one end and a far end that only receives, leaves credit
gating to the host side and uses a fixed return delay.

The overrun start has no reset and only one message on the channel that is not
full, to keep the run within its time. A run of that start with a reset, two
messages on each channel and either channel's credit field first explored
25,826,974 states and took 722 s. The overrun is one word beyond the credit,
and the count of refused words in ``OVERRUNS`` is not modelled. The Python
reference model covers overruns by many words and the count.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 20 70 10

   * - Case
     - What the checker showed
     - Rule
   * - Reset during initialization
     - Found in the first run of the message model. B's link domain is reset
       just after B has sent its first IDLE. A takes that IDLE as
       confirmation and starts running, and B takes an INIT with seen set
       that A sent before it knew of the reset. B accepts A's tseq 0, then A
       restarts on B's INIT and later gets an rseq for an entry it has
       dropped. The ends are out of step.
     - 19
   * - Both ends reset together
     - Found with two resets. If each end ignored what it receives until the
       far end had heard one of its INITs, neither end would ever listen,
       because each ignores the other's INITs. The discard time has to be a
       fixed time.
     - 19
   * - Duplicate after a timeout (R6)
     - A's timer expires before the rseq for tseq 0 returns, and the
       replayed tseq 0 reaches B as a duplicate. Under the first rule of the
       plan (ERROR for any out-of-order micropacket) B sends ERROR with no
       fault, so every late acknowledgment costs another replay. In the
       pipeline model the same rule gives two replays for one fault.
     - 1, 2
   * - Corrupted acknowledgment at expiry (R6)
     - The rseq for the oldest entry is corrupted in the cycle the timer
       expires, so a replay starts from it. The next rseq frees the first two
       entries while the replay has read only the first. Without rule 8 the
       next read is of a freed entry. One fault is enough.
     - 8, 9
   * - INIT to a running end
     - If a running end ignores INIT, the end that was reset restarts at
       tseq 0 while the other expects its old tseq, and neither ever accepts
       anything again.
     - 15
   * - Undrained slots after INIT
     - A is reset while B holds an undrained micropacket from A. If B grants
       both slots at initialization, its count grants three slots once that
       micropacket drains, and A could overrun the channel.
     - 13
   * - Handshake ended by INIT only
     - A starts running on B's INIT with seen set without ever sending one
       itself, and B waits for it forever.
     - 17
   * - Window of SEQ_MOD
     - With four entries unacknowledged under a 2-bit tseq, a replayed tseq 0
       is accepted as the next new micropacket. In the pipeline model the far
       end accepts an older micropacket under the same tseq.
     - 5
   * - Timer not restarted by a replay
     - An ERROR replay starts with the timer at 4, and the timer expires
       before the replayed micropacket can be acknowledged, which gives one
       replay more than there were faults.
     - 11
   * - Timer not restarted by rseq
     - A timer started only when the first entry became unacknowledged
       expires while the current oldest entry is still within its round
       trip.
     - 11
   * - Timeout equal to the round trip
     - The timer expires one cycle before the acknowledgment arrives.
     - 12
   * - Stored control fields on replay
     - A replayed micropacket carries the rseq and credit of its first
       transmission, which the far end has already seen go higher.
     - 10
   * - New words ahead of a replay
     - A new tseq goes out between replay reads, out of order.
     - 7

Rules
-----

These are the rules the models hold the protocol to. We had to decide the
ones that the plan left open (2, 6, 8, 9, 12, 13, 14 and 15 to 20).

Receiving

1. A micropacket with a bad LCRC is not used at all. A running end sends
   ERROR for it unless it has already sent ERROR since a micropacket with the
   expected tseq was last accepted. An initializing end sends nothing for it.
2. A micropacket with a good LCRC always has its rseq and credit field used,
   whatever its tseq. A HEADER or DATA micropacket whose tseq is not the
   expected one (a duplicate after a replay, or a gap) is then dropped
   silently, and a gap is left to the far end's timer.
3. Accepting a micropacket with the expected tseq allows ERROR again (rule
   1). One refused for a full channel or a full receive FIFO does not.

Acknowledgment and replay

4. rseq acknowledges every entry up to and including it. An rseq outside the
   unacknowledged window frees nothing and does not restart the timer. The
   rseq of the last acknowledged entry lies just below the window and frees
   nothing. The message model treats any other rseq outside the window as an
   error, since none arrives with the faults it models.
5. At most 255 (SEQ_MOD - 1) entries are unacknowledged. A new word waits
   while 255 are outstanding, even with credit.
6. A received ERROR is first taken as an acknowledgment and then starts a
   replay from the oldest unacknowledged entry. A timeout also starts one. A
   request during a replay restarts it from the oldest unacknowledged entry.
   With nothing unacknowledged there is no replay.
7. No new word is taken during a replay. The retransmit buffer is written
   only for new words and read only for the replay, both from the select
   stage, so its single port never sees both in one cycle.
8. Every cycle, if an acknowledgment has passed the replay read pointer, the
   pointer is set to the oldest unacknowledged entry. The replay ends when
   the pointer reaches the next tseq or when nothing is unacknowledged. So a
   replay skips entries that are acknowledged while it runs.
9. An entry may be read in the cycle whose acknowledgment frees it, because
   freeing only moves the oldest-unacknowledged pointer and the entry cannot
   be written again before the replay ends.
10. rseq and the credit field are merged in the merge stage into every
    micropacket, new or replayed. The buffer keeps only what belongs to the
    micropacket (data, type, vc, tail, tseq and ecrc), and the LCRC is
    computed again.

Timer

11. One timer runs while any entry is unacknowledged and is held at zero
    otherwise. It restarts when rseq frees the oldest entry and when a replay
    starts.
12. The timeout must be longer than the round trip, from the select stage of
    a micropacket to the arrival of its rseq, by at least one cycle. A
    shorter timeout is still correct but replays without a fault. With the
    smallest timeout, a corrupted rseq in the cycle of expiry still starts
    one replay, which is one replay for one fault.

Credits

13. credit_count is the number of slots granted on its channel since
    initialization, modulo 256. It starts at the number of empty slots of the
    channel when the end initializes and adds one for each slot drained.
    Slots that still hold micropackets from before the initialization are
    therefore granted only when they drain. In steady state this is the
    freed count of the architecture plus 128.
14. A transmitter starts with no credit on any channel and waits for the
    first credit field of each. It may then have (credit_count - sent) new
    micropackets outstanding on the channel, where sent counts new
    micropackets since initialization (a replay uses no credit). A credit
    count that grants more slots than the receiver has free is a protocol
    error.

Initialization

We let the running end restart as well, rather than keep its sequence,
because the end that was reset has lost its expected tseq and its retransmit
buffer. A link-only reset keeps the receive buffer, so the running end cannot
know which of its unacknowledged micropackets have already arrived, and
sending them again under new numbers could deliver them twice.

15. An end initializes after its own reset (link or host domain) and when,
    while running, it receives INIT with the seen bit clear. It drops every
    retransmit entry, so those micropackets are lost and never sent again
    under new numbers. It sets the next tseq and the expected tseq to 0,
    clears its ERROR state and credits, and restarts its grant counts
    (rule 13). Micropackets already in the receive buffer stay there unless
    the host domain was reset.
16. An initializing end sends only INIT, and the rseq and credit fields of an
    INIT are not used. Its seen bit (the tail bit, which INIT does not
    otherwise use) is set once the end has received an INIT since it began
    initializing.
17. An initializing end starts running when it receives INIT with the seen
    bit set, or when it has already received an INIT and then receives IDLE,
    ERROR, HEADER or DATA, which only a running far end sends. That
    micropacket is then handled by rules 1 to 14.
18. A running end ignores INIT with the seen bit set, because it is the tail
    of the handshake it has just finished.
19. After its own reset an end ignores everything it receives for a discard
    time. The discard time must cover every micropacket that the far end
    sent before it received one of this end's INITs, which is the round trip
    plus any INITs lost in a row. We set it to one replay timeout, so the
    margin for lost INITs is what the timeout has above the round trip. It
    has to rest on time, because an end that was reset has no memory of the link
    and cannot tell an old INIT from a new one. The model assumes the
    discard time is long enough, and a longer run of lost INITs than it
    allows for is not covered.
20. Across a reset the link therefore delivers at most once. Micropackets
    that were unacknowledged at an end when it initialized can be lost, but
    are never duplicated or reordered, and everything else is delivered
    exactly once and in order. A message cut short this way is left to the
    end-to-end check.

Credit overruns

21. A receiver counts the words it has accepted on each channel since
    initialization. When that count has reached the channel's credit count
    (rule 13), every slot it has granted is taken, and a HEADER or DATA
    micropacket with the expected tseq on that channel is refused. It is
    dropped without ERROR, and neither the expected tseq nor rseq advances,
    just as for a word that the receive FIFO cannot take. The far end's
    replay resends it, and a refused word takes no slot, so the far end gets
    its whole credit back once the queue drains.

How the RTL follows the rules
-----------------------------

Rules 1 to 12 and 15 to 20 are written into the interface specification
(Risle-LL interface, sections Sequencing, acknowledgment and replay, and Link
initialization), and the RTL follows them. Rule 21 is the interface's section
Credit overruns. These differ in form only:

* Rules 13 and 14 count credit as slots granted since initialization. The
  interface sends the freed count instead and lets the transmitter add 128.
  The two agree because an end initializes only when its receive queues hold
  no slot from before the reset, so at initialization all 128 slots of every
  channel are empty.
* Rule 16 calls the tail bit of INIT the seen bit; the interface calls it the
  ready flag and also keeps it clear until the end may initialize at all
  (settings sent, link enabled, queues empty, discard time over).
* Rule 21 counts accepted words against the slots granted since
  initialization. The interface counts them from the freed count at link-up
  and refuses when 128 more have been accepted than freed, which is the same
  test.

The discard time of rule 19 was added to the RTL after the model found the
reset-during-handshake case. It starts when the settings arrive in the link
domain and lasts ``REPLAY_TIMEOUT`` link cycles. The bench's reset runs cover
it only through the restart cases; no bench run yet replays the exact
counterexample (a stale IDLE that arrives after the far end's reset).
