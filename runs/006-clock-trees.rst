006 Clock trees and tile routing
================================

The tile's tree was built on its placed netlist with a BUFx12f root, BUFx4 to
BUFx12f branches, clock wires estimated on M5 and a skew limit of 30 ps. It
reached all 2,932 flops through 63 buffers::

   [INFO CTS-0901]  Latency 150.3 - 161.6 ps, skew 11.2 ps, largest slew at a register 45.0 ps, wire 5012 um

Setup repair and hold repair at the fast corner (355 buffers) followed. The
tile then routed with no violation left after six rounds of the router
(1,949 at the first), on M2 to M6, and an ECO round on the routed database
(``make zrop_tile-eco``: re-extraction, repair, incremental routing) stayed
clean. ``make zrop_tile-final`` writes the routed DEF, netlist and a GDS with
the kit's cells merged.

Sign-off's own placement, routing and slack checks
(``signoff run signoff/zrop_tile.toml --only placement,routing,slack``, 4 min
45 s) pass every item on the routed tile, with its own extraction at every
mode and corner: setup +35.1 ps and hold +4.6 ps. They fail only on the
pending rows of those three checks, which now have nothing under them.

=========================  =========  =========  =========  =========
Tile                       placed     tree       routed     ECO
=========================  =========  =========  =========  =========
cells                      23,770     24,188     24,279     24,284
utilization                58.72%     59.45%     59.57%     59.58%
worst setup slack (SS)     +43.9 ps   +20.8 ps   +24.4 ps   +29.5 ps
worst hold slack           --         +10.0 ps   +10.0 ps   +10.0 ps
router violations          --         --         0          0
=========================  =========  =========  =========  =========

The top's runs below are on its placement of record 004's last column. At the
top the SRAM clock pins must lead the registers that drive them by
about 50 ps, and each tile's clock pin must lead the top's registers by the
tile's own mean arrival (97.7 ps in its view). The first attempt took the
SRAM pins off before the tree and joined each to the tap whose arrival and
distance looked right. The wire estimate was far off, and the SRAMs came out
71 to 602 ps late. The clock step then added 9,743 cells, most of them hold
buffers, and setup fell to -427.5 ps, so that way was dropped. Hanging the tiles the same way was
worse (tile 3 at +200 ps), while the tree builder, left with the tile pins,
puts them within 12 ps of their target from the insertion delay in the
view. The tiles therefore stay on the tree.

Each SRAM pin now gets a buffer of its own, placed beside a tap of the
register tree within 150 um. The tap is picked for the target less the
measured error of the round before, over six rounds, and each pin keeps its
best round. Without that last step the plane buffer's pins swung between
-173 and +118 ps from round to round.

===========================  ==============  ==============  ==============
Top, after the tree          taps by model   taps within     best of six
                                             40 um           rounds
===========================  ==============  ==============  ==============
register mean arrival        324.6 ps        341.5 ps        341.5 ps
cache pins against target    +71 to +512 ps  -10 to +117 ps  -21 to +34 ps
plane buffer pins            +586, +602 ps   -183, -180 ps   -43, -44 ps
tile pins against target     --              -9 to +10 ps    -12 to +6 ps
hold buffers                 --              2,126           2,136
worst setup slack (SS)       -427.5 ps       -136.0 ps       -138.6 ps
worst hold slack             -204.7 ps       +5.0 ps         +4.9 ps
===========================  ==============  ==============  ==============

In the first column the register mean was taken before the tiles were
counted, so its targets are 274.6 ps. The top's setup misses after the tree
are those of its placement (record 004) and two more groups: the eviction
address from ``u_registers.pitch`` (-138.6 ps) and ``scan_en`` into the tiles
(-136.3 ps), where the top's 300 ps input delay, the spine wire and the
tile's own 500 ps budget for ``scan_en`` add up to more than the period.

The top then routed on M2 to M7 with no router violation left (7,470 at the
first round), at -119.8 ps and +6.8 ps of hold on extracted wires and 53.60%
utilization. Hold repair on the global routes added 1,450 buffers, 1,434 of
them at 116 endpoints, which was not looked into.

Not checked here: the SRAM lead at the fast corner, the tile's tree against
flat timing of both levels, and where the top's late hold buffers went.
