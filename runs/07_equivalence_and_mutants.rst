Run 07: equivalence with scan held, and the mutant harness
==========================================================

``signoff run signoff/risle_ll.toml --only equiv`` on the layout of run 05,
after the ``[[inserted]]`` entry (``scan_en`` and ``scan_mode`` held at 0,
scan ports added by the layout) went into the configuration::

    FAIL  equiv        6 of 7 items passed, 84 s
            fail pending/*: nothing fails under the pending row risle_ll:equiv: remove the row
            note: compared only with scan_en = 0, scan_mode = 0

Every item of the check passed; only the stale pending row failed, and it
was removed. The failure of run 06 (16 scan outputs and 14,055 registers)
was the scan multiplexers compared with ``scan_en`` free. The ``rtl`` check
was not rerun: the routed layout is of the 16-entry RTL, and the RTL now has
8 match entries.

The mutant check cannot run on the project as it stands. Its run without
mutants fails on the RTL as the harness writes it back: Yosys turns the
write ``credit_target[8*check_credit_vc +: 8]`` in ``rx_checker`` into a
``$shiftx`` with a negative offset, the harness writes it as
``d[$signed(off) +: 32]``, and Verilator reads a negative offset as zero,
so the credit fields of channels 1 to 3 are lost and channels 1 to 3 stop
after 128 micropackets. Icarus reads the same line as the standard says.
The item stands as a 'tool:' row. On a scratch copy with that one write
rewritten as a loop over the channels, the bench caught 27 of 30 mutants
over all modules and 17 of 20 in control logic; the bench was improved for
the survivors that a test could reach (drain fairness, output timing at
the clock edge, the discard time, host addresses across a link reset).
