Integration notes
=================

douro-zrop is one of the twelve depth test arrays of the GPU, one for each
memory channel. You connect it to the rasterizer on the west edge, the result
consumer on the east edge, the channel's memory controller on the south edge,
and the coarse-cull unit and the APB bus on the north edge. The port contract
is the interface specification. This page gives what the neighbours of the
block must do, and what they can rely on, beyond the pin-level rules.

Memory controller
-----------------

The controller must answer read requests in the order it takes them. Each
request is answered with eight beats in order, beat b holding words 2b and
2b+1 of the line, and each beat carries the ``mem_rq_id`` of its request on
``mem_rd_id``. The controller must not interleave the beats of two requests.

A read must return the last write to that address that the controller accepted
before it accepted the read request. The block relies on this whenever a
line that it wrote back, by an eviction or a flush, is read again. It issues no
read of a line while any beat of its write is still held inside the block, so
read-after-write order inside the controller is the only remaining condition.
A controller with independent read and write queues must check reads against
its pending writes to provide it.

Each write beat carries its own 32-byte aligned address. You must treat every
beat as a write of its own, with no framing across beats, because a core reset
can cut a line write off after any beat.

Core reset and the link partners
--------------------------------

The rasterizer, the result consumer, the memory controller and the coarse-cull
unit are not reset with ``rst_n``. While the core reset lasts, the block holds
``quad_ready``, ``res_valid``, ``mem_rq_valid``, ``mem_rd_ready``,
``mem_wr_valid`` and ``zcull_valid`` at 0. Note that a valid the block had
raised is withdrawn at reset without a transfer, and the partner must accept
that. Dirty lines and results still in the block are lost.

The memory controller must still deliver all eight beats of every read request
it accepted, across any number of core resets. The block keeps a count of
beats owed that the core reset does not clear. After the release it takes and
drops returning beats until the count is zero, and it issues no read before
then. The epoch bit of the read id is 1 after both resets and changes at the
release of each core reset alone, so a beat of a request from before one core
reset is also recognizable by its id. Assert both resets of the block together
only at power-up or with the memory controller reset with them, because that
clears the count of beats owed, and the controller must then owe none.

A write cut off by the reset leaves the beats that were taken in memory and
sends no more. The line it belonged to was dirty and is lost with the rest of
the cache.

Power-up
~~~~~~~~

Both clocks must run while either reset is asserted, because the resets are
synchronous behind their synchronizers. At power-up you assert ``rst_n`` and
``presetn`` together and keep both low together for at least four cycles of
the slower clock, so that the count of owed beats and both sides of the
register handshake are cleared. The interface specification
(section Resets) gives the shortest pulse of each reset and the edges at which
the block takes a core reset, which hold for a short reset as well.

Coarse-cull bound reports
-------------------------

A report on ``zcull_`` covers the updates of one 8x8-pixel block that the bound
merger combined. ``zcull_zmin`` and ``zcull_zmax`` are the exact minimum and
maximum of the depths of every word written by those updates, all four samples
of each word included. Each update appears in one report only. A block can be
reported many times, and a report says nothing about words of the block that
were not updated, so the coarse-cull unit must widen its own range for the
block with each report and never narrow it.

Reports are not ordered against results on ``res_``. ``zcull_ready`` can hold
them back for any time without loss, but once the bound buffers are full, tiles
stop taking quads that may update depth. Updates not yet reported when a core
reset starts are lost with the cache, and with ``CONTROL.bound_enable`` at 0
no update is reported. The coarse-cull unit drives ``zcull_ready`` and samples
the other ``zcull_`` outputs through an unregistered route, with 578 ps of the
period outside the block in each direction.

Samples-passed counter
----------------------

Release 1.2 adds ``SAMPLES_PASSED`` at APB offset 0x24, the count of samples
that passed the depth test in the results taken on ``res_``. The interface
specification gives its timing. What the driver needs is this:

- To measure an occlusion query, wait for ``STATUS.idle``, read the counter,
  send the query's draws, wait for ``STATUS.idle`` again and read it once more.
  The query's count is the second value less the first, modulo 2^32.
- The counter counts every passing sample of the block, so no other draw may
  run between the two reads if the count is to be the query's alone. It
  counts samples of planes without ``write_enable`` too.
- The difference is exact while fewer than 2^32 samples pass between the two
  reads. At the full rate of 16 samples a cycle that takes at least 2^28
  cycles, about 0.24 s, so during a longer query read the counter at least
  that often and add up the differences.
- A read in traffic is valid but counts only what had left the block by some
  ``clk`` edge inside the access, so use it for progress, not for a result.
- A write to the counter is ignored without an error, and only a core reset
  clears it. An APB reset alone leaves it counting.
- Releases 1.0 and 1.1 answer an access to 0x24 with ``apb_slverr`` = 1, which
  tells a driver that the counter is missing.

The result consumer needs no change. The count is taken at the transfer on
``res_``, so results that the consumer holds back with ``res_ready`` are counted
when it takes them.

APB clock
---------

``pclk`` runs at 200 MHz, asynchronous to ``clk``, and the block is signed off
with that period. Every register lives in the core domain behind a request and
acknowledge handshake, so an access takes several ``pclk`` cycles and its
length varies with the phase of the two clocks. The crossing makes no
assumption about the ratio of the clocks. An APB reset alone leaves the core
running on its configuration.

Scan
----

The block has two modes. In mode ``func`` you hold ``scan_en`` at 0. In mode
``shift`` you hold it at 1 and run both clocks at 10 ns (100 MHz). ``scan_en``
also enables every clock gate, the counter's gate of release 1.2 included, so
each of the ten chains shifts on its own clock. The ``clk`` flops are spread
over nine chains of nearly equal length. In release 1.1 a full load or unload
takes 4,126 shift cycles (41.3 us). Release 1.2 adds 51 ``clk`` flops to
chain 0, so a load takes 4,177 shift cycles (41.8 us). A top built by the
project's flow from the sources after release 1.2 spreads those flops over its
chains by the flow's own rule, so its chain lengths can differ from the table.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents, from ``scan_in`` to ``scan_out``
     - Flops, release 1.1
     - Flops, release 1.2
   * - 0
     - ``clk``
     - Top flops
     - 4,126
     - 4,177
   * - 1
     - ``pclk``
     - Top flops
     - 108
     - 108
   * - 2+k (k = 0 to 7)
     - ``clk``
     - The 2,934 flops of ``u_tile<k>``, then 1,190 top flops
     - 4,124
     - 4,124

In release 1.1 the eight tiles and the top hold 37,118 ``clk`` flops together,
4,124.2 for each of the nine chains. The ECO of release 1.2 adds the 51 new
``clk`` flops at one link between two top ``clk`` flops of chain 0, so only
that chain grows, to 4,177 flops. Chain 0 takes them because the tile chains'
shares of top flops are fixed. Every other chain keeps its length and order, and chain 1
gains no flop because the ECO adds none on ``pclk``. Chain 2+k enters
``u_tile<k>`` at its ``scan_in`` straight from the port, as the RTL wires it,
and the top flops follow the tile's ``scan_out``. They are chosen by their
distance from that pin, so each tile's chain stays beside its tile. Chain 0
takes the rest, most of them in the middle of the spine and next to the north
pins.

The chains are stitched after placement, so the RTL drives ``scan_out[0]`` and
``scan_out[1]`` low and connects each tile's ``scan_out`` to its port. Only the
netlists of the hand-off carry the balanced chains. No chain ends on the first
flop of a synchronizer.

Power
-----

The block draws 74.2 mW in standard cells and about 31.7 mW in its SRAMs at
full load, at the typical corner (run 026, release 1.1). Release 1.2 draws
74.4 mW in standard cells (run 030).
The specification's power section gives idle and quarter-rate figures for each
level. The SRAM figures rest on views with a typical corner only, so they are
estimates, and the SRAMs draw nearly the same power at every load (31.55 mW at
idle), since their clocks are not gated. The specification's power section also
explains why sign-off gives the SRAMs 35.6 mW and why its drop analysis loads
them with 62.6 mW. A tile with no work stops its own clock tree within a cycle
and wakes on its first quad in the same cycle, so no partner has to announce
traffic.

Supplies and feed points
------------------------

The block has one supply, VDD and VSS at 0.7 V, with its pins on M9 straps of
2.0 um at a 7.2 um pitch across the whole die. The chip's grid must feed it
from bumps on those straps at the pitch below, measured from the block's
lower left corner. Every bump that falls inside the core is a feed point of
the sign-off's drop analysis, 66 for VDD and 55 for VSS on the 476.28 x
298.62 um die.

=====  ==========================  ======================
Rail   x of the columns (um)       y of the rows (um)
=====  ==========================  ======================
VDD    7.68 + 43.2 i               25 + 50 j
VSS    26.68 + 43.2 i              50 + 50 j
=====  ==========================  ======================

The static IR drop is shared as 0.5% of the supply to the tile and 2.5% to the
top, 3% in all. The top's share is judged at these feed points, with every
tile loaded by the full-load power of its own sign-off run, taken over the
workload's all-hit stretch (7.528 mW). In release 1.1 (run 026) the tile reads
0.28% on VDD and 0.27% on VSS, and the top 1.11% on VDD and 1.12% on VSS.
Release 1.2 keeps the outline, the grid and the feed points, and its top reads
1.11% on VDD and 1.12% on VSS (run 029).
``scripts/bump_sources.py`` prints the feed points for another outline in the
form that the sign-off configuration takes.

Hardened tile
-------------

``zrop_tile`` is hardened once and placed eight times, the south row mirrored
about the x axis so that every tile's pins face the spine. Its views are the
GDS, the LEF abstract, the Liberty timing view, the netlist and the SPEF of its
own sign-off run. The tile routes on M1 to M6 and brings its supplies out on
M6 pins. The LEF blocks M1 to M6 over the outline apart from those pins, so the
top routes over a tile on M7 only.

The top uses three figures from the tile's views. The tile's clock insertion
delay, from the timing view, sets how early the top tree reaches each tile
``clk`` pin. The tile's full-load power, measured in its sign-off run, loads
each tile instance in the IR-drop analysis of the top. The tile netlist and
SPEF are read into the flat timing of both levels at SS and FF. A change of the
tile queue depth, the lane count or the tile pins needs the tile to be
hardened again before the top is rebuilt.
