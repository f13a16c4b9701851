Run 28: ECO trial, release 1.3's change on a build with kept borders
====================================================================

The question was whether the block, built with kept unit borders (run
record 27), can take a functional ECO that sign-off's ``equiv`` check
proves. Release 1.3's ECO on release 1.2's flat build left 179 ECRC
registers of the transmit scheduler undecided (run record 25).

What ran
--------

Release 1.2's RTL (``rtl/`` of ``80a1a17``) went through every stage of
the current flow, kept borders, fixed outline, pin shapes and spare cells
included (``make eco-trial-build``, ``build/eco_trial/flow``). Its final
DEF is the start. Release 1.3's change was then replayed with the
project's own ECO scripts, unchanged but for two points:

- ``scripts/eco_patch.py`` took made-up cell names (``_123_``) as cells
  that a cone may end at, as if the RTL had named them. Under kept
  borders such names carry the unit's path (``u_rx_checker._123_``), and
  a rebuilt unit numbers its cells anew, so the pattern now matches them
  with their path too.
- The spare cells of the start are in no synthesized netlist. The patch
  script no longer reports their flip-flops as registers missing from the
  new netlist.

``make eco-functional`` took the patch from the current RTL's synthesis
(``build/flow/1_synth.v``, the same script and border file) and placed,
stitched, clocked, repaired and routed it on the start. ``make
eco-trial-signoff`` then ran
``signoff run signoff/risle_ll_eco_trial.toml --only equiv,frozen --out
build/signoff/eco_trial -j 4`` at commit ``9f3252b``, with the frozen
table that ``make eco-frozen-table`` generated from the ECO's own list of
changes.

Patch
-----

::

    new registers           192
    changed endpoints       260 (68 on registers of the layout)
    cone cells copied      1518
    cone leaves             721
    layout cells swept      474
    ECO changes: 1714 cells added, 474 swept, 0 start cells moved or resized,
                 7088 fill cells dropped, 2852 nets routed again

The patch's cells and new registers lie in the link half, around the
receive checker (``runs/layout_eco_trial.png``, ``make eco-picture``:
1,522 patch cells and 192 new registers drawn over the start's cells).

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 56 s
            note: compared only with */SE = 0
            note: outputs not compared: scan_out[0], scan_out[1], ... and 11 more
    PASS  frozen       7 of 7 items passed, 91 s
            note: placement: frozen.except allows 474 changes
            note: clock_tree: frozen.except allows 192 changes
    SIGNOFF PARTIAL risle_ll_eco_trial (not signed off): 2 passed; not run: ...

The ``equiv`` items: 704 of 704 outputs, 12,754 of 12,754 registers'
next states, 12,752 registers' clocks and resets and 2,554 of 2,554 macro
inputs proved equal to the synthesized netlist. No register is undecided.
``frozen`` kept ports, pins, pin order, outline, placement (but for the
474 swept cells) and the clock tree (but for the 192 new sinks).

==========================================  ================  ==================
figure                                      release 1.3 ECO   ECO trial
==========================================  ================  ==================
start                                       release 1.2,      release 1.2's
                                            flat synthesis    RTL, kept borders
``equiv`` undecided registers               179, at its       0, passed in
                                            time-out          56 s
cells added / swept (``frozen``)            1,164 / 380       1,714 / 474
nets rerouted (``frozen``)                  2,638             3,623
==========================================  ================  ==================

The transmit scheduler's ECRC registers are now proved because its cells
in the start and in the new synthesis are the same (run record 27). The
receive checker and the register block, whose RTL changed, were rebuilt
by the new synthesis, and the patch copies only the cones that reach the
new registers. Their other registers keep the start's cells, and the
proof closed on them too.

Not run
-------

Only ``equiv`` and ``frozen`` were run on the trial layout. Its timing
was read from the router's own reports only (worst setup +31.1 ps and
hold +6.6 ps after the ECO, the start's +32.2 and +6.6). The start is a
trial build of older RTL and is not signed off. ``make spare-cells`` on
the trial's final DEF passed (611 spare cells in 47 groups, all kinds in
every group, farthest register 21.2 um), so the ECO kept the spare cells
tied and open.
