Run 06: first whole sign-off run
================================

``signoff run signoff/risle_ll.toml -j 8`` on the layout of run 05 (RTL of
commit 61fcd07, 16 match entries, die 225.2 x 187.7 um, 71,754 cells). The
run took 77 minutes on 8 jobs, most of it in the per-port audits of the
timing checks, and ended::

    SIGNOFF FAIL risle_ll (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, ir, clocks, record; open: mutants; not applicable: frozen, antenna, levels, faults

The excerpt in ``runs/signoff_excerpt.txt`` holds the report's lines.

What passed
-----------

lock, rebuilt, size, placement, design, coverage, lvs, grid, bench,
parasitics, electrical (19 of 19), slack (66 of 66: setup and hold in
``func``, ``shift`` and ``capture`` at SS, TT and FF with 5% derates),
corners, power, routing (no router violation, no open or short), macros and
drc (15 stock rule classes not judged, as for every ASAP7 block), and
then exceptions, constrained, sdc and goals. Slack on
paths through the SRAMs rests on their typical-only views and is an
estimate.

What failed, and the plan for each
----------------------------------

============  ===========================================================  ====================================================
check         report lines                                                 diagnosis and next step
============  ===========================================================  ====================================================
structure     20 unread inputs: ``host_tx_side[10]`` ... and 15 more       reserved sideband bits; now listed under [[allow]]
equiv, rtl    16 of 720 outputs (``scan_out``) and 14,055 of 14,079        scan muxes compared with ``scan_en`` free; the
              registers differ                                             [[inserted]] entry (scan_en, scan_mode held at 0)
                                                                           was added after the run started; rerun
crossings     721 unlisted crossings (``reg_*`` to the sample registers,   write the [[crossing]] entries (synchroniser,
              ``reg_req``, Gray counts, resets, settings handshake); in    qualified, reset) from the drafts, and settle how
              shift "no clock of the SDC reaches a register"               shift mode's clock reaches the registers through the
                                                                           controllers' switch
gatesim       final netlist, ``test=capture``: "scan_out not low after     passes on the RTL and the synthesized netlist;
              capture", from every start                                   diagnose the stitched ``scan_out`` gating
ir            VSS 12.166% (76.6 mV at 111.3, 15.1 um) against 2.5%; a      size the M8/M9 mesh and the bump pitch from this
              VDD feed point of the bump list lies on no VDD wire          run; regenerate and commit the bump list
mutants       the run without mutants fails on the RTL as the harness      a fault of the command (pending 'tool:' row)
              writes it
clocks        clock-pin slew at TT 64.4 ps (at most 60) at                 leaves of up to 48 SDFH clock pins; split them
              ``u_st_unit.rx_out_full_q``, 100 of 14,077 pins over         after the tree (run 09)
record        ``runs/signoff.csv`` has no row for risle_ll                 run once with ``--record`` and commit the row
============  ===========================================================  ====================================================
