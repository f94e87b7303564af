011 Tile outline from its measured placed area
==============================================

The CI run of commit 52f1ea1 stopped at the tile's floorplan check::

   FAIL utilization: 61.31 % (target 58 +- 3)

Since run 003 the tile had gained a buffer on every port, a 100 ps slew limit
on its outputs with a 20% repair margin, and the six-compare bound minimum and
maximum, so its placed cells had outgrown the 95.04 x 64.8 um outline. The
outline was sized again from the placed area of that run: 12 more rows make
the tile 95.04 x 68.04 um, with the pin edge and its groups unchanged.

=====================  ==================  ==================
Figure                 95.04 x 64.8 um     95.04 x 68.04 um
=====================  ==================  ==================
placed utilization     61.31%              58.18%
placed cells           --                  25,036
worst setup slack      --                  +33.5 ps
SLVT share             --                  14.9%
=====================  ==================  ==================

The top's tile rows, spine and side pin groups move up by the tile's growth,
and its die grows to 468.288 x 299.16 um (1.57:1). The top has not been placed
on the new outline, so runs 009 and 010 stay the top's latest layout.
