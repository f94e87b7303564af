004 Top placement
=================

The top was placed with ``make zrop-place`` from its synthesized netlist, with
the eight tiles as blocks from the tile's abstract and slow timing view. The
tiles stand in two rows of four, the south row mirrored, with 8.64 um
channels. The cache SRAMs stand upright in the spine, two per column back to
back under the centre of their tiles' ``ram_`` pins, north-row caches MX and
south-row caches MY, and the plane buffer at the west end of the spine.

On the plan's first outline, 443.0 x 277.0 um, the placed top came to 57.95%,
because its own logic is far larger than the plan's 2,600 um2. Synthesis gave
28,719 cells, and repair on the long spine wires added 28,151 buffers::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 2637.420 um^2 (+51.48%)
   [INFO RSZ-0037] Found 1291 long wires.

The outline was therefore sized from the placed area: tiles and SRAMs
(61,227 um2) plus the placed cells and taps (8,992 um2), at 52%, on a core
1.6 times as wide as high. The new die is 468.288 x 292.68 um. The extra
height goes to the spine (135.0 um) and the extra width to equal margins
beside the tile rows (31.1 um), with the bands and channels kept.

=========================  ============  ============  ============  ============  ============
Figure                     443 x 277 um  468 x 293 um  468 x 293 um  468 x 293 um  468 x 293 um
=========================  ============  ============  ============  ============  ============
top netlist (cells)        28,719        25,253        29,433        40,077        42,399
placed cells               57,747        58,353        58,677        70,134        72,394
buffers                    28,151        28,219        --            30,001        29,989
placed utilization         57.95%        51.79%        51.51%        53.26%        53.50%
SLVT share                 11.6%         14.4%         --            9.2%          15.8%
worst setup slack (SS)     -97.9 ps      -68.3 ps      -182.2 ps     -157.6 ps     -136.3 ps
tile views from            placed tile   placed tile   placed tile   routed tile   routed tile
=========================  ============  ============  ============  ============  ============

The netlist changed under the runs as the top RTL grew, so the columns are
not a controlled comparison. The floorplan check passes on the last run: outline,
53.50% within 52 +- 3, macro halos, 1,194 pins on their edges, tile and cache
orientations, chains of 10,920 and 105 flops, signals up to M7 and supplies
up to M9. The third run is the first with every clock gate's test enable on
``scan_en`` (run 003), and the scan shift simulation passed on
all ten chains of it.

The worst paths of the second and third runs ran into the eviction address
(``u_registers.pitch`` and ``u_evict.owner_tag`` to ``u_evict.held_line``,
-91 and -186 ps by the repair's count). On the fourth netlist the worst
paths run from the plane SRAM at the west end into ``fd_plane`` of the east tiles, 400 um away
(``u_plane.u_ram_hi/clk`` to ``u_tile7/fd_plane[94]``, -164 ps by the
repair's count). That path has the SRAM's derated clock-to-output and the
whole spine in one cycle, so it is a floorplan and pipeline question rather
than one for repair. On the last netlist the read unit's address leads
(``u_read.pick_tag`` to ``u_read.u_address.row_offset``, -161 ps), and the
plane path is no longer the worst. Both are open, as is the count of the
top's own cells, which is 2.5 times the plan.

Not checked here: clocks (ideal, with the SRAMs not yet clocked early),
routability of the channels, and the power grid's drop.
