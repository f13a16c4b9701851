Run 23: whole sign-off of the release 1.3 layout
===============================================

``signoff run signoff/risle_ll_eco.toml -j 8 --record`` on the layout of
trial g of run record 21: release 1.2's final DEF with the functional ECO,
built and judged at commit ``d014b59`` (configuration, bench, views and
``signoff/pending`` of that commit), 8 threads, 34 minutes. The own checks
ran on the same layout from the same build. The report excerpt
``runs/signoff_excerpt_eco.txt`` now holds the release run's (run 25),
whose lines differ from this run's only in the checks' times and order,
in the pending row's wording and in ``record``, which there compared the
figures that this run wrote; the pictures are ``runs/layout.png`` and
``runs/layout_eco_patch.png``.

Verdict
-------

::

    SIGNOFF OPEN risle_ll_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

Every check but ``equiv`` passed, ``lock``, ``frozen`` 7 of 7, ``lvs``,
``drc``, ``gatesim`` 24 of 24, ``mutants`` and ``goals`` 7 of 7 among
them. ``equiv`` left 179 registers undecided at patience 1 (run record 22
has the cause and the probes) and stands open on its ``tool:`` row of
``signoff/pending``. ``record`` wrote the run's 16 figures for
``risle_ll_eco`` to ``runs/signoff.csv``, against which the release run
will be compared.

::

    PASS  frozen       7 of 7 items passed, 250 s
            note: placement: frozen.except allows 380 changes
            note: clock_tree: frozen.except allows 192 changes
    OPEN  equiv        5 of 6 items passed, 1046 s
            error registers: 179 of 12754 registers' next states are undecided: u_tx_scheduler.g_channel[0].entry_q[0][258], ...
    PASS  rtl          7 of 7 items passed, 761 s
            note: not a full proof: 348 of 41516 compare points rest on 20000 random cycles (u_link_sequencer.merge_terms[0], ...)
    PASS  slack        66 of 66 items passed, 844 s

``frozen`` figures: 1,164 cells added, 380 removed, 0 resized, 0 moved,
2,638 nets rerouted (the ECO stage destroyed and routed 1,960; the router
rerouted neighbours of them as well).

Figures against release 1.2
---------------------------

Sign-off figures unless a make target is named.

==========================================  ======================  ======================  ======================
figure                                      release 1.2 (run 20)    target                  run 23
==========================================  ======================  ======================  ======================
setup slack, every mode and corner          +47.3 ps                at least +20 ps         +46.6 ps
hold slack, every mode and corner           +6.0 ps                 at least +5 ps          +6.0 ps
hold cells (``make hold-classes``)          1,991                   at most 2,100           1,992
power, workload at SS (*estimate*)          68.9 mW                 at most 71.5 mW         69.3 mW
clock power (*estimate*)                    6.4 mW                  at most 8.0 mW          6.5 mW
IR drop VDD / VSS (*estimate*)              1.38% / 1.40%           each at most 2.0%       1.38% / 1.40%
skew / insertion ``clk_link``               22.5 / 234.7 ps         80 / 350 ps             30.8 / 243.5 ps
skew / insertion ``clk_host``               32.7 / 308.5 ps         80 / 350 ps             33.7 / 309.4 ps
clock pin slew at TT                        29.6 ps                 at most 60 ps           43.2 ps
port register skew                          11.4 ps                 at most 30 ps           17.0 ps
SLVT share (``make slvt-share``)            4.3%                    at most 25%             4.9%
mutants                                     29/30, 17/20            26 and 14               29/30, 17/20
coverage, lines / branches                  99.29% / 98.53%         at least release 1.2's  99.30% / 98.55%
cells without taps and fill                 59,915                  reported                60,699
==========================================  ======================  ======================  ======================

Skew and insertion are ``make clock-skew``'s at SS; the clock slew and
port register skew are sign-off's ``clocks`` figures.

Own checks
----------

``make checks FLOW_DIR=build/eco CHECK_LAYOUT=build/eco/6_final.def`` on
the final netlist, ``make eco-equivalence``, ``make hold-classes`` and
``make clock-tree-report`` on the same layout:

::

    PASS equivalence: build/checks/6_final.v equals the RTL
    PASS scan chains: 16 chains hold all 12730 scan flops, each in one domain
    PASS scan-enable: SE was 1 at all 12730 scan flops on each of 978 shift pulses (12449940 checks)
    PASS scan-shift: all 16 chains pass the pattern intact, with every scan flop shifting
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    func     clk_link    2571      212.7      243.5     30.8      243.5
    func     clk_host   10203      275.8      309.4     33.7      309.4
    PASS clock-skew: build/eco/6_final.def
    PASS slvt-share: 4.9% SLVT (3002 of 60675 cells), at most 25%
    PASS netlist equivalence: build/checks/eco/6_final.v equals build/flow/1_synth.v
    PASS hold-classes: 1992 hold cells classified

Hold cells by class: 318 scan shift (one added by the ECO), 382 SRAM
inputs, 2 crossings, 26 functional, 2 scan enable, 1,262 port paths. Clock
trees: ``clk_link`` 129 cells and 107 leaves, ``clk_host`` 423 cells and
373 leaves, as in release 1.2, with leaves of up to 32 sinks and 10.33 pF
of clock nets (10.06 pF).

The floorplan and scan check (``make check-floorplan-start``) runs on the
start's placed design, whose floorplan the ECO keeps; on the final DEF it
cannot trace chains through the hold cells on the scan paths, since it was
written for the placed design.

Hand-off
--------

``make eco-views`` wrote the hand-off folder ``build/eco/handoff/``. The
abstract is identical byte for byte to release 1.2's (``views/risle_ll.lef``
was not changed), so are the PLL keep-out's contents
(``6_abstract_keepout.rpt``). The two timing models are new and committed
under ``views/``, with ``doc/model_figures.rst`` regenerated from them.

Not run or not met
------------------

- ``equiv`` is open (above). The release target of a PASS verdict is not
  met.
- The release run (``make signoff`` on a fresh clone of the release
  commit) has not been made.
- ``make checks-fails`` was not run on this layout.
