Risle-LL design review
======================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each
finding below is a fault shown by a failing case. Its fix is now part of
Risle-LL architecture, and the last column names the test or run that
covers it. R1 to R13 came from the first review. The cycle counts in R1 and
R2 come from small cycle models, not from the RTL. S1 to S6 came from a
second review of the revised plan, done by reading it, with nothing run.
C1 and C2 are two far-end behaviours that the interface left open until
release 1.3, and E1 to E5 came from the review of the release 1.3 plan
(Design review of the Risle-LL plan, section Review of the release 1.3
plan), which was done by reading the plan against the interface, the RTL
and sign-off's documented checks. F1 to F5 came from the review of the
release 1.4 plan (the same document, section Review of the release 1.4
plan), done by reading the plan against the flow, the project's own checks
and sign-off's documented checks. Their fixes are in the flow, and
Risle-LL integration notes describe them (Kept unit borders, Spare cells).

Bench runs are named by their test names (for example ``workload``, the
sustained workload); all twelve pass on the RTL (sign-off's bench check). A
cell marked planned names a check that has not run yet. Figures from
layout runs are kept in the run records (runs/). Run 29 is the whole
sign-off of the release 1.4 build, and its results are in run record 29.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One channel alone streams only 2 beats in 3 host cycles (0.70
       micropackets per link cycle) with two-entry queues.
     - serious
     - Three 280-bit entries per channel, with ready computed from the
       occupancy after the current grant.
     - Bench runs ``workload`` (transmit figure 1.0) and
       ``stream`` (one channel alone, 1,000 back-to-back beats).
   * - R2
     - Four channels in step make writes and drain meet on one bank, and
       the receive FIFO overflows within 200 link cycles.
     - serious
     - The write always wins its bank, the drain takes a ready channel
       whose head is in the other bank, and rseq does not advance for a
       micropacket the FIFO cannot take.
     - Bench runs ``workload`` and ``stream`` (``host_rx_ready``
       and ``host_wa_ready`` each held low for 256 cycles while channels
       stream, with no loss and no far-end replay).
   * - R3
     - The stale entry of a finished transfer is evicted over a row that
       the host has just rewritten, and the new context is lost.
     - serious
     - A context write invalidates the entry for its row without
       write-back, a context read is served from the entry, and an entry
       is written back and freed when its transfer completes.
     - Bench run ``scheduled`` (the reuse of row 5, with the host
       addresses checked).
   * - R4
     - A scheduled transfer on channel 1 gets no addresses and no
       completion.
     - moderate
     - Match on channels 1, 2 and 3, with a current-entry register for
       each.
     - Bench run ``scheduled`` (channels 1 and 3 interleaved).
   * - R5
     - Register data bounded at two host periods can still be settling at
       the earliest sampling edge, or be sampled after its hold.
     - moderate
     - Sample at the edge where the synchronizer's second stage rises,
       with the data paths bounded at 952 ps. The outputs stay at 1904 ps.
     - The 952 ps bound in timing sign-off, and bench run
       ``registers`` (data held four host cycles at random phases).
   * - R6
     - Duplicates after a replay raise ERROR again, so replays go on for
       as long as traffic lasts.
     - serious
     - ERROR only for a bad LCRC and only once until the expected tseq is
       accepted, good micropackets with the wrong tseq dropped silently,
       and the replay timer restarted when a replay starts.
     - The message model of the protocol model check, and bench
       run ``link_errors`` (a bad IDLE, and acknowledgments lost near the
       far end's timeout).
   * - R7
     - ``rst_host_n`` alone in mid-message moves the write pointer under
       the link side, which sends stale words past the far end's credits.
     - serious
     - A crossing reset, started by either port, resets all crossing
       logic in both domains (see below).
     - Bench run ``resets`` (each reset alone in mid-traffic, and
       an access in the first cycle after each).
   * - R8
     - After an even number of settings writes and a link-only reset, the
       link side never takes the settings.
     - serious
     - The handshake is crossing logic, and the host side sends all link
       settings again after each crossing reset, before the link may
       initialize.
     - Bench run ``registers`` (settings written an even and an
       odd number of times, then a link reset).
   * - R9
     - Nothing bounds the fall of ``scan_en``, so a flop can still shift at
       the first capture pulse.
     - moderate
     - ``scan_en`` is free and timed against ``clk_scan`` in shift, with a
       buffer tree, and the controller waits eight functional cycles
       before its pulses.
     - Shift-mode timing in sign-off, the gate-level
       shift-capture-shift run per controller, and bench run
       ``capture``.
   * - R10
     - Sign-off counts the macros at about 130 mW instead of 33 mW,
       because it adds the kit views' clock-pin power.
     - serious
     - Run-time copies of the macro views without internal power (see
       below).
     - Sign-off's power and IR checks on the routed layout.
   * - R11
     - With no repair cells in the estimate, the placed count lands at
       55,000 to 62,000 cells.
     - moderate
     - 5,000 cells budgeted for tree and repair, the delay cells allowed
       for hold, and ``MATCH_ENTRIES`` set from a trial placement and
       checked after the first tree.
     - Cell counts at first synthesis, trial placement and first
       tree.
   * - R12
     - Five retransmit macros (84 um) do not fit in the 72 um between the
       keep-out and the middle of the die.
     - moderate
     - Two rows of three and two, or a row that reaches past the middle.
     - The floorplan check in CI (keep-out, overlaps,
       orientation).
   * - R13
     - A request for a cell limit of 50,000 and for skew and latency goals
       in the limits.
     - none
     - No change. The cell count stays a ceiling, and the planned size is
       held by our count and ``MATCH_ENTRIES``. Sign-off's skew and latency
       cover all registers together without the macro clock pins, so a
       script of ours measures them per domain and mode.
     - The clock-skew script, per domain and mode.
   * - S1
     - A 17th transfer replaces the entry of a stalled channel, which then
       resumes with the addresses of the new transfer.
     - serious
     - Replacement skips every entry named by the current-entry register
       of a channel whose message is unfinished. At most three are held,
       so five remain even with 8 entries.
     - Bench run ``scheduled`` (a channel stopped mid-transfer
       while the others bring sixteen more transfers).
   * - S2
     - ``host_rx_ready`` or ``host_wa_ready`` registered at its pin loses
       or repeats beats, or halves the throughput.
     - serious
     - Both stay unregistered. Each drives only the load enable of its
       output register and of the skid register behind it, within the
       475 ps input budget.
     - Host port timing in sign-off, and bench run ``stream``
       (back-pressure on both ready inputs).
   * - S3
     - After a link-only reset, fresh credits let the far end overwrite
       messages that have not drained.
     - serious
     - Partial messages are dropped, complete ones drain without being
       counted as freed, and the link initializes only when no receive
       queue holds a slot from before the reset.
     - Bench run ``resets`` (complete messages kept across a
       link reset, with no credit overrun afterwards).
   * - S4
     - A running end has no response to INIT, so a reset at one end hangs
       the link or corrupts the credits.
     - serious
     - A good INIT without the ready flag on a running link starts the
       crossing reset and the recovery of a link reset (see below).
     - The message model of the protocol model check, and bench
       run ``resets`` (an INIT from the far end on a running link).
   * - S5
     - The crossing reset, asserted asynchronously, reaches the running
       domain between edges, so its bits are reset at different edges.
     - serious
     - Two ordinary flops after each crossing reset synchronizer, and only
       their output drives synchronous resets.
     - Bench run ``resets``, and the four-state reset
       simulation.
   * - S6
     - A 32-bit write to an active context loses its progress, and a fetch
       can load a mix of old and new words.
     - serious
     - An eight-word staging register and a commit that writes the whole
       row and invalidates the entry in one operation, with no fetch in
       between.
     - Bench run ``scheduled`` (a commit to a context whose
       transfer is active).
   * - C1
     - A far end that breaks the credit rule sends a HEADER or DATA on a
       channel whose 128 slots are taken. The checker accepts it and the
       buffer drops it, so the message loses a word without any count, and
       the channel loses a credit until a link restart.
     - serious
     - The checker refuses the word as it refuses one that the receive
       FIFO cannot take, judging fullness from the words it accepted and
       the freed counts it sends, and counts it in ``OVERRUNS``
       (Risle-LL interface, Credit overruns).
     - Bench run ``overrun``, the reference model's self-test and the
       message model of the protocol model check. ``make
       overrun-off-equivalence`` and ``make overrun-read-proof`` for the
       RTL change.
   * - C2
     - The far end sends an rseq below or above the unacknowledged window,
       which no run sent before.
     - moderate
     - None needed: the sequencer already ignored it. The interface now
       says that it frees no entry and does not restart the replay timer.
     - Bench run ``rseq_window`` and the reference model's self-test.
   * - E1
     - A count alone leaves the outcome of an overrun wrong: the lost word
       breaks its message, can move data to another transfer's address, and
       costs the channel a credit for good.
     - serious
     - Refusal at the checker (C1), so that the far end's replay resends
       the word, and the credit is kept.
     - Bench run ``overrun``: the refused word at the HEADER, parameter
       micropacket, DATA and tail on every channel, each message checked
       whole at its own addresses, and the far end's credit back at 128.
   * - E2
     - The receive buffer's ``queue_overflow`` assertion fails on the
       first overrunning word if the buffer ever sees one.
     - serious
     - The buffer never sees one, since the checker refuses it first. The
       assertion is kept as it was.
     - Bench run ``overrun``, which passes with the assertion on in both
       simulators (sign-off's bench check).
   * - E3
     - The ``frozen`` check cannot read the layout tool's database, and in
       the new tree the flow's rules would synthesize the new RTL, so a
       rebuild of release 1.2 would give the wrong start.
     - serious
     - The start is release 1.2's final DEF, built from the whole tree of
       its commit in a folder of its own and checked against the release
       run's checksum (``make eco-start``).
     - Sign-off's ``frozen`` check of the ECO configuration (run record 23).
   * - E4
     - Keeping ``clock_tree`` reports every new counter flop as an added
       sink, and an exception that matches no change also fails.
     - moderate
     - The new registers and the swept cells are listed under the
       exceptions, with the reason, in a table generated from the ECO's
       own list of changes and checked to match no start cell.
     - Sign-off's ``frozen`` check (run record 23: 192 and 380 changes
       allowed, nothing else changed).
   * - E5
     - Citing the surviving mutant as the reason for the RTL change would
       be changing the design to remove a mutant.
     - moderate
     - The reason for the change is the interface gap (C1). The mutant's
       written reason is given on the new RTL.
     - Risle-LL verification, section Results (the receive buffer's
       full-queue mutant).
   * - F1
     - The floorplan derived the die from the synthesized area (219.996 x
       183.330 um for the current RTL in run 26), so a respin with kept
       borders would fail sign-off's ``frozen`` outline and pins. Pinning
       the outline instead can push the starting utilization out of the
       floorplan check's 52 +- 1% band.
     - serious
     - Release 1.2's outline (219.672 x 183.060 um) is a setting, and the
       pins are placed from shapes taken from release 1.2's final DEF
       (``make pin-shapes``). The band caps the area that the kept borders
       may add.
     - Sign-off's ``frozen`` check of outline, pins and pin order in run
       29, and ``make check-floorplan`` (52.6%, run record 27).
   * - F2
     - Spare flops of the scan type, off the chains, would fail the
       scan-chain script and the scan-shift bench, which stops the hand-off
       views and ``make signoff``. A ``dont_touch`` spare flop stops the
       tree builder.
     - serious
     - Plain spare flops (``DFFHQNx1``), free of ``dont_touch`` and checked
       after every stage. The own checks count scan flops only or reach
       registers through hold cells, so no exclusion was needed.
     - ``make scan-shift`` and ``make spare-cells`` on the spin (run 29).
   * - F3
     - Kept borders give hierarchical names and one module for several
       places, while the floorplan, the constraints, the crossing list and
       the floorplan check find instances by flat names.
     - serious
     - The netlist is written flat under the same instance paths, one copy
       per place. All 12,792 registers, macros and kit cells keep their
       names (run record 27).
     - CI's check for a constraint that matches nothing (the flow through
       placement and sign-off's early check), ``make check-floorplan``, and
       sign-off's ``crossings`` in every mode (run 29).
   * - F4
     - Release 1.3's ECO configuration cannot run at the spin's commit. Its
       patch pairs names in the newly synthesized netlist, and its rebuilt
       views would be the spin's.
     - serious
     - Retired at this commit. Release 1.3 rebuilds from ``2d99dab`` (check
       out the commit and run ``make signoff`` there).
     - The whole sign-off of the spin at ``9f3252b`` (run 29), ``make
       signoff`` on a fresh clone of ``5b106af`` (run 30, rehearsal), and
       the release run (planned).
   * - F5
     - A full spin's ``equiv`` passes whatever synthesis does (6 of 6 in
       run 26), and the unit trial compares netlists without a patch, so nothing
       would show that the next ECO can be proved. A module that serves
       several places can still be rebuilt when only another place
       changed.
     - serious
     - The ECO trial replays release 1.3's change on a build of release
       1.2's RTL and runs ``equiv``. The unit trial lists the shared
       modules place by place (see below).
     - Run records 27 (19 units identical) and 28 (``equiv`` 6 of 6 with
       12,754 registers and none undecided, ``frozen`` 7 of 7, against
       release 1.3's 179 undecided).

R2
--

The drain alone cannot keep up when it has to share banks with the writes,
because the host clock is only 5% faster than the link. The write of an
arriving micropacket therefore always takes its bank. In the same cycle the
drain reads from the other bank, choosing round-robin among channels whose
head slot lies there. As a backstop, ``rx_checker`` drops a micropacket
that the receive FIFO cannot take and does not advance rseq for it, so the
far end replays it instead of losing it.

R7
--

The two reset ports are combined and asserted asynchronously into a
crossing reset synchronizer in each domain, which is released only when
both ports are high. The crossing reset holds both sides of both FIFOs, the
credit and freed counts, the settings handshake and the status
synchronizers. Sign-off does not judge reset-domain crossings, so only the
bench runs cover this finding.

R10
---

The specification gives each macro's whole power, and sign-off adds it to
what the macro's Liberty states. The kit's placeholder views state about
2.7 mW of clock-pin energy per clock at our rates (5.4 mW for the two-clock
FIFO macro). A committed script therefore makes run-time copies of the five
macro views under build/ with the internal-power groups removed and timing,
capacitance and leakage kept, and the flow and sign-off read only these
copies. The FIFO macros are spread along the domain boundary so that their
power is not drawn from one spot.

S3
--

After a crossing reset in which the host domain kept running, slots of
messages without a tail are discarded. Complete messages stay and drain to
the host, but their slots are not counted in the freed counts, which
restart at zero along with the far end's view of our 128 slots per channel.
The link may initialize only when all four receive queues hold no slot from
before the reset. Slots written after the reset count normally.

S4
--

An INIT with a good LCRC and the ready flag clear, received on a running
link, makes the link domain hold the crossing reset for four link cycles.
Both domains then recover as after a link reset, with sequence state
cleared, partial messages dropped and the settings sent again. Each end
sets the ready flag in its INIT only after it has received the other's
INIT, and goes up only on a ready INIT or a good micropacket after that.
Neither end therefore sends traffic before the other has initialized. Once
up, an end ignores ready INITs, which the other end keeps sending for a
round trip after it has gone up.

F5
--

Sign-off's ``equiv`` on a full spin compares the layout with the netlist
that the same synthesis wrote, so it passes whatever that synthesis did,
and it says nothing about the next ECO. Only a patch on a routed start,
proved against a new synthesis, shows that. The ECO trial therefore
replays release 1.3's change on a build of release 1.2's RTL by the
current flow, with the project's own ECO scripts (run record 28).

A kept module that serves several places is built once for all of them,
against the border times of its places. When a place is added or changes,
those times no longer apply and synthesis builds the module anew, so its
other places can change too. The unit trial therefore lists ``cdc_fifo``,
``count_sync``, ``clock_controller``, ``reset_sync`` and ``sync_cell``
place by place (run record 27). Their places came out identical wherever
the surrounding RTL is the same, ``count_sync``'s two older places among
them, although release 1.3 gave it a third.
