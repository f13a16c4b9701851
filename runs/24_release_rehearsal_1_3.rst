Run 24: rehearsal of the release 1.3 run
=======================================

``make signoff`` on a fresh clone of ``7d8a024`` beside the project's
working folder (so that ``lock`` applies), with an empty build folder, on 8
threads: 48 min 26 s in all. It built release 1.2 from ``80a1a17`` and
checked its final DEF against run 20's SHA-256, synthesized the new RTL, ran
the functional ECO, wrote the GDS and hand-off views, ran the whole sign-off
on ``signoff/risle_ll_eco.toml``, the floorplan check on the start's placed
design, the own checks on the ECO's final netlist and ``make
eco-equivalence``, and ended with exit 0.

Verdict
-------

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN risle_ll_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults

``record`` found every figure equal to run 23's. ``equiv`` stands open on
its ``tool:`` row (run record 22), and the own checks passed:

::

    PASS eco-start: build/release_1_2/6_final.def is release 80a1a17's final DEF (SHA-256 9b1cca96...)
    PASS outline 219.67 x 183.06 um is 1.2:1 (1.200)
    PASS 16 chains stitched (16)
    PASS equivalence: build/checks/6_final.v equals the RTL
    PASS scan-enable: SE was 1 at all 12730 scan flops on each of 978 shift pulses (12449940 checks)
    PASS scan-shift: all 16 chains pass the pattern intact, with every scan flop shifting
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    PASS clock-skew: build/eco/6_final.def
    PASS slvt-share: 4.9% SLVT (3002 of 60675 cells), at most 25%
    PASS netlist equivalence: build/checks/eco/6_final.v equals build/flow/1_synth.v

Against run 23
--------------

The start DEF, the resynthesized netlist, the patch, the ECO's final DEF,
netlist and parasitics and every hand-off file equal those of the build
that run 23 judged, byte for byte. The hand-off checksums:

::

    cfa916ca20e640facd539a32e9be02afc011a54e7024f4065d11f70e91d44d09  risle_ll.def
    c21cb4e40507ed08e568c268567ffc11d205f419f70427471be87065c5d4cbac  risle_ll.gds
    8c0be3c64aad1399d53a943f890d9cd531ec22c7bff333c0bfc685dd5588df35  risle_ll.lef
    8d6ff470611c490d3adfa711cbf3cbded0c1141c39721635d616f1994a3043d4  risle_ll.v
    53b1d22b51ff571882fe7e9c6a02560ae9fb7f5e9c2dc0b35eed938d8b459472  risle_ll_capture.sdc
    dac5684b20ea0d4c64877534e8cf6f02a0c8217865af454a8c525bc551457702  risle_ll_fast.lib
    0ecbbf3307ed2286c4b8c9329091e41288186d9efb64e9bc8958616dd4a6e50e  risle_ll_fast.spef
    7158230f3eea99c5e97c755c669bdee54b708ad0e8120b74fc5c07479dc9f67d  risle_ll_func.sdc
    27afc2c23d3eb472e820a59f9a06f3bca3d6d7e474111d02a17b6a0cfde52979  risle_ll_pg.v
    508d0feda04191459f37811e56db9d21d34761d89daf8f3190246fe85983aa56  risle_ll_scan_chains.txt
    638b870eabeec44272f9d51aa4d0206f54064523525b101db15ea69f3ae408e7  risle_ll_shift.sdc
    882be8f71c62955c94fce091c45e2352c09692dbe07558ba8ae93ecd25b0a056  risle_ll_slow.lib
    0ecbbf3307ed2286c4b8c9329091e41288186d9efb64e9bc8958616dd4a6e50e  risle_ll_slow.spef

The commits after ``7d8a024`` change the plan, the own checks' defaults
and failing cases, the final-files procedure of the flow (the ECO stage
then wrote the same files) and the records; the release run is to be made
on the release commit.

CI
--

``.ci/run`` on a fresh clone of ``2e4d8c1`` with an empty ``HOME`` and an
empty build folder ran ``make ci`` in 12 min 35 s::

    PASS reference-model (2 s)
    PASS signoff-function (337 s)
    PASS overrun-off-equivalence (15 s)
    PASS overrun-read-proof (5 s)
    PASS place (21 s)
    PASS check-floorplan (4 s)
    PASS check-floorplan-fails (0 s)
    PASS early (350 s)
    PASS equivalence (21 s)

    9 passed, 0 failed
