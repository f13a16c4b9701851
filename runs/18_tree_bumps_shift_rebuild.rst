Run 18: the new clock tree, bump map and shift constraints, rebuilt and signed off
==================================================================================

The block was built from an empty build folder at commit ``f2003c1`` (the
flow of ``8b5cfad`` and the bump map and shift constraints before it, RTL
frozen at ``e91d12a``), in a worktree beside the project's working folder
so that ``lock`` applies, by ``make views`` on 8 threads in 8 min 23 s.
Every hand-off file came out equal byte for byte to those of the same
commit's first build in the working folder, and the committed views and
``doc/model_figures.rst`` were regenerated from it. The whole
``signoff run signoff/risle_ll.toml -j 8 --record`` then ran on that layout
with the configuration of ``f2003c1``, which adds goals on power, clock
power and IR drop.

Changes, with the trials that decided them in run record 17:

- Clock leaves bounded at 30 sinks within 30 um and driven by ``BUFx6f``
  (the plan's clock tree section), where the tree builder had filled leaves
  up to 64 sinks at a slew aim of about 26 ps at TT.
- SRAM clock pins left on the tree when it is built, so that each SRAM has
  a leaf of its own balanced with the registers, where release 1.1 hung
  each on the nearest register leaf afterwards.
- Bumps in a centred 40 um checkerboard (the plan's power grid section).
- Shift constraints with no timing into the D pins of the scan flops,
  proved by the scan shift simulation's SE assertion (integration notes,
  Scan and capture).

Verdict
-------

::

    SIGNOFF PASS risle_ll: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 65 min 28 s on 8 threads, with CI running beside it at low
priority for its first 21 minutes. Every check passed, ``lock`` among them,
and ``goals`` passed 7 of 7, the three new goals included. ``record`` wrote
16 figures to ``runs/signoff.csv`` and compared none, as ``--record`` does.
Mutants passed as in run 16 (29 of 30 and 17 of 20, the same four
survivors), coverage 99.293% of lines and 98.529% of branches. The
excerpt is in ``runs/signoff_excerpt.txt`` and the picture in
``runs/layout.png``.

Figures against run 15
----------------------

Sign-off figures, except where a make target is named:

==========================================  ======================  ======================  ======================
figure                                      run 15                  target                  run 18
==========================================  ======================  ======================  ======================
clock power, workload at SS (estimate)      11.80 mW                at most 8.0 mW          6.39 mW
total power, workload at SS (estimate)      74.73 mW                at most 71.5 mW         68.93 mW
static IR drop, VDD / VSS (estimate)        2.36% / 1.74%           each at most 2.0%       1.38% / 1.40%
                                            (14.8 / 11.0 mV)                                (8.7 / 8.8 mV)
hold cells (``make hold-classes``)          3,811                   at most 2,500           1,991
setup slack, every mode and corner          +43.9 ps                at least +20 ps         +47.3 ps
hold slack, every mode and corner           +6.6 ps                 at least +5 ps          +6.0 ps
slack items                                 66 of 66                all                     66 of 66
clock pin slew at TT                        48.6 ps                 at most 60 ps           29.6 ps
skew over all registers (sign-off)          64.3 ps                                         30.2 ps
port register skew (sign-off)               29.6 ps                 at most 30 ps           11.4 ps
clock latency (sign-off)                    322.2 ps                                        335.4 ps
leakage                                     3.58 mW                                         3.46 mW
internal power                              24.40 mW                                        19.14 mW
wire length                                 710,756 um                                      706,581 um
cells: synthesized / placed / routed        50,082 / 57,484 /                               50,082 / 57,484 /
                                            61,868                                          59,915
SLVT share (``make slvt-share``)            4.6%                    at most 25%             4.3%
crossings, electrical, clocks               14, 19, 21 of each                              14, 19, 21 of each
mutants                                     29/30, 17/20 (run 16)   26 and 14               29/30, 17/20
==========================================  ======================  ======================  ======================

Cells are counted as in run record 15 (macros included, taps and fill
excluded). The figures marked estimate rest on the SRAMs' assumed power.
Setup gained 3.4 ps and hold lost 0.6 ps, which stays 1.0 ps above the
target. The hold margin is thin, as before.

Clock tree
----------

``make clock-tree-report`` (slow corner, extracted parasitics, functional
mode) and ``make clock-skew`` (slow corner, late arrival at every register
and macro clock pin, functional and capture mode alike):

=================================  ==================================  ==================================
figure                             run 15                              run 18
=================================  ==================================  ==================================
``clk_host`` tree cells            479: ``BUFx16f`` 379, ``BUFx24``    423: ``BUFx6f`` 373, ``BUFx12f``
                                   94, ``BUFx12f`` 4, ``BUFx10`` 2     37, ``BUFx24`` 7, 6 others
``clk_host`` leaves                450, mean 22.5 sinks, 433 of 17     373, mean 27.1 sinks, 335 of 25
                                   to 24 (halves of 45-sink leaves)    to 30, 22 of 1 to 8 (19 SRAMs)
``clk_link`` tree cells            139: ``BUFx8`` 110, ``BUFx12f``     129: ``BUFx6f`` 110, ``BUFx12f``
                                   12, ``BUFx12`` 8, ``BUFx24`` 5,     6, ``BUFx24`` 6, ``BUFx16f`` 4, 3
                                   4 others                            others
``clk_link`` leaves                132, mean 18.8 sinks                107, mean 23.1 sinks
clock net capacitance              10.75 pF (host 8.49, link 2.26)     10.06 pF (host 7.78, link 2.28)
tree cell power (timer)            4.83 mW                             2.62 mW
clock power (sign-off)             11.80 mW                            6.39 mW
skew / insertion, ``clk_link``     49.6 / 235.7 ps                     22.5 / 234.7 ps
skew / insertion, ``clk_host``     38.7 / 304.5 ps                     32.7 / 308.5 ps
worst clock pin slew, TT           48.6 ps (sign-off)                  30.6 ps (flow), 29.6 ps (sign-off)
leaves split by the tree stage     226                                 2 (stretched)
leaves split by the clock-leaf     0                                   0
ECO
=================================  ==================================  ==================================

The clock-leaf ECO split no leaf, so the way it chooses and sizes a copy
was not exercised on this layout either. The ``clk_host`` insertion is
4.0 ps later than in run 15 (41.5 ps under the 350 ps target), because
the builder balances the registers with the SRAMs' own leaves. The mean
arrivals at the registers moved later by 28.2 ps on ``clk_link`` and
21.4 ps on ``clk_host`` at the slow corner (flow clock report), which the
chip's clock distribution must take up.

Hold cells
----------

``make hold-classes`` on the final layout:

===============  ==========  ==========  ==================================
class            run 15      run 18      binding mode in run 18
===============  ==========  ==========  ==================================
scan shift       503         317         capture and shift alike (289)
SRAM inputs      1,549       382         capture and shift alike
crossings        180         2           shift
functional       44          26          capture
scan enable      2           2           shift
port paths       1,533       1,262       capture (818), shift (444)
total            3,811       1,991
===============  ==========  ==========  ==================================

Every class is bound at the fast corner. Over the register and macro pins
behind each class, the least hold slack at FF is 8.2 ps (scan shift) to
45.0 ps (crossings), against 31.0 ps (port paths) to 121.4 ps at SS.
Port paths were all tightest in shift in run 15. With the D pins of the
scan flops cut in shift, 818 cells remain on input paths that the PHY and
host hold budgets need in capture (and in functional mode, which ties),
and 444 on output and reset paths in shift: ``phy_tx_data`` held to the
tester's 0 ns output budget against ``clk_scan``'s mean arrival (the
worst one read, ``phy_tx_data[22]``, launches 31.5 ps before the reference
register at the fast corner), and the reset synchronizers' set and reset pins. The SRAM
inputs fell with the SRAM clocks: in capture mode at the fast corner an
SRAM was clocked 15.6 ps after the mean of the registers that write it in
run 15 (from 2.0 ps before to 34.8 ps after), and 8.9 ps before them now
(from 19.3 ps before to 3.7 ps after). The scan shift class had grown from
346 (run 13) to 503 because of the tree stage's leaf split. Chains are
stitched by location before the tree, and of the 433 scan inputs behind
run 15's hold cells all were launched from another leaf, 313 of them with a
split copy on one side. Run 18 has 2 split leaves, and the 222 scan inputs
behind its hold cells all cross leaves, none at a split copy.

Own checks
----------

On the final netlist (``make checks CHECK_LAYOUT=build/flow/6_final.def``)
and the placed design (``make check-floorplan``), all passing:

::

    PASS equivalence: build/checks/6_final.v equals the RTL
    PASS scan chains: 16 chains hold all 12538 scan flops, each in one domain
    PASS scan-enable: SE was 1 at all 12538 scan flops on each of 882 shift pulses (11058516 checks)
    PASS scan-shift: all 16 chains pass the pattern intact, with every scan flop shifting
    PASS capture-pulses: two full pulses in the selected domain only, for each controller
    PASS reset-xcheck: RTL and build/checks/6_final.v
    PASS clock-skew: build/flow/6_final.def
    PASS slvt-share: 4.3% SLVT (2603 of 59891 cells), at most 25%
    PASS keep-out 36.6 um square is empty
    PASS 1392 pins on their edges and layers

``make checks-fails`` passed all 14 of its failing cases. Among them
``scan-shift-fails`` sees the new SE assertion fail on the bad netlist
("FAIL scan-enable: SE was not 1 on 66 of 2112 flop pulses"), and
``clock-tree-report-fails`` sees the inventory reject a netlist without
the controllers and a missing layout.

These ran in the working folder on the first build of ``f2003c1``'s flow,
whose hand-off files (the final DEF among them) equal run 18's byte for
byte.

Not checked here
----------------

The own checks ran on the working folder's build of the same commit,
equal byte for byte, not on the worktree of the sign-off run. No release
run has been made of this layout. CI passed on a fresh clone of
``400f35c`` (the flow and checks of ``f2003c1``, with the tools' README)
with an empty ``HOME``: 7 passed, 0 failed, 21 min 22 s at low priority
beside the sign-off run.
