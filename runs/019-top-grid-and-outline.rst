019 Top power grid and outline
==============================

Run 015 left the top's static IR drop at 2.86% on VDD and 3.12% on VSS, and
the top placed at 54.5% in a die of 140,093 um2. The specification now gives
the top 2.5% of drop and a die of 144,000 to 149,500 um2.

Cause of the drop
-----------------

An own drop analysis of run 015's routed top, with sign-off's instance
currents and the bumps as sign-off sources them (one point a bump, at 43.2 x
50 um a rail), reproduced sign-off's figures exactly (20.02 and 21.84 mV,
averages 5.84 and 7.13 mV). Cells beside the plane SRAMs already sat at 10 to
14 mV, so the sparse M8 and M9 (1.6 um straps at 21.6 um) caused most of the
drop across the die. The plane SRAMs added 6 to 8 mV of their own, through
four 0.12 um M5 straps a rail over each of them.

.. image:: images/019-drop-before.png

Variants of the grid rebuilt on run 015's layout (estimate, same currents):

=====================================================  ===============  ===============  ==============
Variant                                                VDD worst        VSS worst        mean VDD / VSS
=====================================================  ===============  ===============  ==============
run 015 as routed                                      20.02 mV, 2.86%  21.84 mV, 3.12%  5.84 / 7.13 mV
M8 and M9 2.0 um at 7.2 um                             10.53 mV, 1.50%  9.33 mV, 1.33%   1.79 / 1.19 mV
the same, plus 0.216 um M5 at 2.16 um over all SRAMs   8.27 mV, 1.18%   8.19 mV, 1.17%   1.77 / 1.18 mV
M8 1.8 um at 7.2 um off the bump rows, plane M5        8.47 mV, 1.21%   8.68 mV, 1.24%   1.83 / 1.79 mV
M8 1.8 um on the bump rows, M9 2.0 um at 7.2 um        9.66 mV, 1.38%   8.80 mV, 1.26%   1.16 / 1.00 mV
the same, plus 0.216 um M5 over the plane SRAMs        7.65 mV, 1.09%   7.63 mV, 1.09%   1.16 / 1.00 mV
=====================================================  ===============  ===============  ==============

The last variant was taken (commit 131f267). M8 is 1.8 um at 7.2 um, placed
so that a strap of each rail runs under every bump row, and M9 2.0 um at
7.2 um, a sixth of the bump pitch, so that every bump lands on a strap of its
own rail. The plane SRAMs get a macro grid of their own, 0.216 um M5 straps at
2.16 um over their M4 pins, joined to M6. The caches keep their M4 to M5
connection. No M6 or M7 track is taken, and the plane SRAMs' M5 straps take
about 87 vertical tracks over those two macros only. By region, the worst
drops fell from 20.0/21.8 to 7.7/7.6 mV at the plane SRAMs, from 13.0/13.9
to 5.8/5.8 mV over the spine and from 8.0/15.7 to 3.4/3.8 mV in the south band.

.. image:: images/019-drop-after.png

Outline
-------

The top's die now follows from the 75,391 um2 that run 015 placed, at 52% and
1.6:1, snapped outwards to the placement grid: 483.84 x 303.48 um (146,836
um2), with the tile rows centred and the spine between them (commit 623913d).
The bump sources come from ``scripts/bump_sources.py`` for that die, at the
same pitch, without the column at x = 482.88 um, which falls outside the core.

Trial build
-----------

The netlist and tile views of run 015 were taken through the new floorplan
and grid to GDS (outside the repository's build folder):

==================  =======  ===========  ========
Stage               cells    utilization  WNS
==================  =======  ===========  ========
placement           68,011   52.19%       -54.0 ps
clock tree          69,976   51.86%       -79.3 ps
routing             71,972   52.12%       -51.5 ps
ECO                 73,153   52.18%       +12.3 ps
==================  =======  ===========  ========

The worst paths before the ECO ran from ``scan_en``, which the flow leaves
free, into the tiles. ``signoff run --only slack,electrical`` passed both on
this layout. Its DRC and IR checks were stopped unfinished, to give the cores
to the sign-off of run 020, which covers both on the final layout.
