Run 22: the first whole sign-off of the ECO layout
=================================================

``signoff run signoff/risle_ll_eco.toml -j 8 --record`` on the layout of
trial e of run record 21 (commit ``4412812``, with the bench of ``3ea9c04``
in the working tree by the time the bench checks ran), 8 threads, about 40
minutes.

Verdict
-------

::

    SIGNOFF FAIL risle_ll_eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, levels, faults, record

Every check but ``equiv`` passed: ``frozen`` 7 of 7 (placement 380 and
clock tree 192 changes allowed by the exceptions, nothing else changed),
``lvs``, ``drc``, ``grid``, ``slack`` 66 of 66 (setup +47.0 ps, hold
+6.0 ps), ``clocks`` 21 of 21, ``goals`` 7 of 7 (power 69.3 mW, clock
power 6.5 mW, IR 1.38% / 1.40%), ``rtl`` 7 of 7, ``gatesim`` 24 of 24 and
``mutants`` (29 of 30, 17 of 20). The figures it recorded were not kept.

``equiv``
---------

::

    ERROR equiv        5 of 6 items passed, 955 s
            error registers: 178 of 12754 registers' next states are undecided: u_tx_scheduler.g_channel[0].entry_q[0][258], ...

Every undecided register is an ECRC bit (258 to 273) of a transmit
scheduler entry. Their next states are XOR trees over the data words,
which the ECO layout keeps from release 1.2's synthesis and which the
resynthesized netlist builds with other groupings and polarities (58 XOR
and 12 XNOR gates in one such cone of the start, 63 and 7 in the new
netlist, over the same 157 registers). The check's solver stopped on its
time limit. Three probes followed, each ``--only equiv`` in a folder of its
own, the last on the layout of trial f:

=================================================  ==========================
probe                                              undecided registers
=================================================  ==========================
patience 1 (this run)                              178
resynthesis with release 1.2's operator choices    176
patience 4                                         61, solver done at 15 min
patience 16                                        67, solver done at 12 min
=================================================  ==========================

With more time the solver finishes on its conflict limit with 61 to 67
points open, so no setting of the check reaches the end. The team's
equivalence checker proves the same two netlists equal, register by
register, in 4 seconds with a checked certificate (12,754 registers paired,
28,800 points): ``make eco-equivalence`` now does so, and sign-off's
``equiv`` check stands in ``signoff/pending`` as a fault of the command.

Also seen
---------

The clock pin slew at TT rose from 29.6 ps (run 20) to 48.5 ps, and the
skew from 22.5 to 37.0 ps, because new registers hung on leaves up to
49.9 um from the leaf's buffer. Trial f of run record 21 moved them to the
tree stage's 18 um reach.
