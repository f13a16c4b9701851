Run 08: a denser M8 and M9 mesh, and the 8-entry RTL
====================================================

Run 06 failed static IR: VSS dropped 12.2% (76.6 mV at ``rebuffer3401``,
111.3 x 15.1 um) against 2.5%, and the first VDD feed point of the bump list
lay on no VDD wire. Both came from the mesh.

Cause
-----

M8 had VDD and VSS every 20 um and M9 every 40 um, 1.6 um wide. Each M8
strap then carries the current of a band 40 um tall between two M9 straps of
its net 80 um apart: about 8.5 mA over 20 ohm of strap, fed from both ends,
which alone is about 21 mV (3.4%). The M9 straps run only between the first
and the last M8 strap of their net, so the feed points that the grid script
put at 14 and 20 um (and at 174 to 186 um for VSS) missed the metal.

Fix
---

M8 and M9 carry power alone, so both are now covered with straps of 1.6 um at
a pitch of 5.6 um, VDD and VSS alternating 2.8 um apart (the deck allows 2 um
at most, with 1 um between wide straps). The bumps stay on their 40 um grid,
columns alternating VSS and VDD. Each is a 16 um pad that feeds every strap
of its net beneath it at three points, and only at points that lie on the
strap. The estimate for the same load is about 2 mV along M8 instead of 21.

The new RTL
-----------

The RTL meanwhile went to 8 match entries (51,060 cells synthesized), so the
flow ran again from synthesis: die 220.0 x 183.3 um, -62.8 ps on ``clk_host``
after placement with ideal clocks. The mesh was first tried on the 16-entry
netlist of run 05 (setup +61.2 ps, hold +4.1 ps, no router violation).

=====================  ==============================================
stage reached          final database and GDS
setup, func SS         +50.9 ps
hold, func FF          +7.0 ps
overflow               0 (1,614 gcell edges over the adjusted capacity)
router DRC             0
cells                  63,696, SLVT 4.2%
area                   9,368 um2 of cells
runtime                9 min 7 s from synthesis, on 6 threads
=====================  ==============================================

The trees of this run had up to 75.5 ps of clock slew at the typical corner
(57 pins over 60 ps), which run 09 takes up. The sign-off figures for the
mesh are in run 09, which has the same grid.
