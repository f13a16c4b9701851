Run 06: first whole sign-off run
================================

``signoff run signoff/risle_ll.toml -j 8`` on the layout of run 05 (RTL of
commit 61fcd07, 16 match entries, die 225.2 x 187.7 um, 71,754 cells). The
run took over 36 minutes; the excerpt in ``runs/signoff_excerpt.txt`` was
taken after the drc check, before the run had printed its last checks
(clocks, sdc, constrained, exceptions, goals and the verdict). It is not
signed off.

What passed
-----------

lock, rebuilt, size, placement, design, coverage, lvs, grid, bench,
parasitics, electrical (19 of 19), slack (66 of 66: setup and hold in
``func``, ``shift`` and ``capture`` at SS, TT and FF with 5% derates),
corners, power, routing (no router violation, no open or short), macros and
drc (15 stock rule classes not judged, as for every ASAP7 block). Slack on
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
============  ===========================================================  ====================================================
