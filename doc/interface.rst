Interface
=========

douro-zrop takes groups of four quads from the rasterizer, tests every covered
sample against the depth buffer and returns a pass mask for each quad. This page
gives what you see at the pins of ``zrop`` and at the boundary of the hardened
tile ``zrop_tile``. Every rule that a testbench needs is stated here once.

Conventions
-----------

Every link is valid/ready. A transfer happens at a rising edge of its clock
where both are high. Once valid is high, the sender holds valid and the data
until the transfer. The block raises every valid without waiting for ready, so
a partner may keep ready low until it sees valid. Every output of ``zrop`` is
driven by a register, and every input except ``quad_ready``-style ready inputs
goes straight to a register. A ready input drives only the load enable of its
link's output register and skid entry.

Bit ``i`` of a per-quad field belongs to quad ``i`` of the beat (quad 0 in the
least significant position). Depths are IEEE-754 binary32 words. Reversed Z is
used, so 1.0 is near and 0.0 is far.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 889 ps. Every link except APB is on ``clk``.
   * - ``pclk``
     - in
     - 1
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Both edges are synchronized to
       ``clk`` by two flops before use.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous. Both edges are synchronized to
       ``pclk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in mode ``func`` and at 1 in mode ``shift``.
   * - ``scan_in``
     - in
     - 10
     - Scan chain inputs. Chain 0 holds top ``clk`` flops, chain 1 the
       ``pclk`` flops, and chain 2+k runs through tile k and then through top
       ``clk`` flops. The integration notes give the lengths (section Scan).
   * - ``scan_out``
     - out
     - 10
     - Scan chain outputs, same numbering. Driven low in functional RTL; the
       chains are stitched after placement.

Quad link (west edge)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``quad_valid``
     - in
     - 1
     - A beat is offered.
   * - ``quad_ready``
     - out
     - 1
     - The block takes the beat. Registered.
   * - ``quad_slot``
     - in
     - 7
     - Plane slot of the primitive (0 to 127).
   * - ``quad_func``
     - in
     - 3
     - Depth test function, see below.
   * - ``quad_load``
     - in
     - 1
     - The beat carries a plane, which is written to ``quad_slot``.
   * - ``quad_plane``
     - in
     - 128
     - The plane, read only when ``quad_load`` is 1.
   * - ``quad_qx``
     - in
     - 4 x 13
     - Quad x position in quad units, quad i at ``[13i+12:13i]``.
   * - ``quad_qy``
     - in
     - 4 x 13
     - Quad y position in quad units.
   * - ``quad_cov``
     - in
     - 4 x 4
     - Coverage, quad i at ``[4i+3:4i]``. A quad with no coverage is dropped
       and returns no result.

Plane word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[31:0]``
     - ``a``
     - dz/dx per pixel, binary32
   * - ``[63:32]``
     - ``b``
     - dz/dy per pixel, binary32
   * - ``[95:64]``
     - ``c``
     - depth at the origin, binary32
   * - ``[109:96]``
     - ``origin_x``
     - pixel x of the origin, unsigned
   * - ``[123:110]``
     - ``origin_y``
     - pixel y of the origin, unsigned
   * - ``[124]``
     - ``write_enable``
     - passing samples update the depth buffer
   * - ``[127:125]``
     - reserved
     - ignored

A beat with ``quad_load`` = 1 writes its plane into the slot and its quads use
that plane. Any other beat uses the plane last written to its slot. Planes and
groups therefore take effect in link order. A beat with no coverage and
``quad_load`` = 1 only loads the plane.

Sample positions and evaluation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample k of quad (qx, qy) is pixel ``px = 2*qx + k[0]``, ``py = 2*qy + k[1]``.
Coverage bit k and depth word lane k belong to sample k. The offsets from the
origin are taken at the pixel centre, in signed fixed point with 4 fractional
bits (19 bits)::

   dx = 16*(px - origin_x) + 8
   dy = 16*(py - origin_y) + 8
   z  = c + a*dx/16 + b*dy/16

The products and the sum are exact, and the sum is rounded once to nearest,
ties to even, to binary32, with subnormal results kept. The result is then
clamped: a result of 1.0 or more stores as 1.0 (``0x3F800000``) and any result
whose sign bit is set, -0 included, stores as +0 (``0x00000000``).

Special operands follow these rules, in order:

1. If any of ``a``, ``b``, ``c`` is NaN, z is +0.
2. An infinite coefficient times a zero offset is NaN, so z is +0.
3. If the exact sum holds both +inf and -inf, z is +0.
4. Otherwise an infinite sum clamps by its sign: +inf gives 1.0, -inf gives +0.

Depth test
~~~~~~~~~~

The new depth N is compared with the stored depth S as unsigned 32-bit
integers, which orders every clamped depth correctly.

.. list-table::
   :header-rows: 1

   * - ``quad_func``
     - Test
     - Passes when
   * - 0
     - never
     - never
   * - 1
     - less
     - N < S
   * - 2
     - equal
     - N = S
   * - 3
     - less-equal
     - N <= S
   * - 4
     - greater
     - N > S
   * - 5
     - not-equal
     - N != S
   * - 6
     - greater-equal
     - N >= S
   * - 7
     - always
     - always

The pass mask is coverage AND test. When the plane's ``write_enable`` is 1 and
the pass mask is not zero, the quad updates its word: every passing sample takes
N, the others keep S, and the whole word is written back. Such a quad sends the
minimum and maximum of the four depths of the new word to the bound merger,
taken in the unsigned order of the depth test. Memory can hold words that no
clamp produces, and for those this order differs from float order.

Quads that meet on one position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Quads at one position always go to one tile and are tested in link order, and
within a beat in quad order. Each quad sees the depths written by every earlier
quad at that position. Results of quads at different positions may leave in any
order.

Result link (east edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid``
     - out
     - 4
     - Lane i holds a result.
   * - ``res_mask``
     - out
     - 4 x 4
     - Pass mask of lane i.
   * - ``res_qx``, ``res_qy``
     - out
     - 4 x 13
     - Position of the quad.
   * - ``res_slot``
     - out
     - 4 x 7
     - Plane slot of the quad.
   * - ``res_ready``
     - in
     - 1
     - All valid lanes are taken at an edge where ``res_ready`` is 1. While
       ``res_ready`` is low, a port with a valid lane holds all four lanes as
       they are, and a port whose ``res_valid`` is 0 may take results.

Results of one tile leave in arrival order. A quad's result may use any lane.

Latency
~~~~~~~

The latency of a quad is the number of ``clk`` edges from the edge that takes
its beat to the edge that loads its result into the ``res_`` registers. On a
cache hit it is at most 16 when all of the following hold:

- no tile receives more than one quad in any two cycles, plus a burst of one
  (every walk of aligned 2x2, 4x1 and 1x4 stamps does this),
- no miss, flush or invalidate is ahead of the quad in its own tile,
- ``zcull_ready`` has been high since the beat was taken, and ``res_ready``
  from the edge that takes the beat to the one before the edge that loads the
  result,
- the result port has been empty at an edge since it last held a result back,
  before the edge that takes the beat, as described below (a port whose
  ``res_ready`` stays high never holds one back),
- the bound port has no reports waiting when the beat is taken, as counted
  below (a walk of aligned 2x2, 4x1 or 1x4 stamps with ``zcull_ready`` high
  never builds a wait).

The result port holds a result back at an edge where ``res_valid`` is not zero
and ``res_ready`` is low, and it is empty at an edge where ``res_valid`` is
zero. A result that the port holds back keeps its entry in the result buffers
at the top, which hold six results for each tile, and a tile stops taking
quads from its queue while its six result credits are out. Once ``res_ready``
is high again, the result collector sends at most four results at each edge,
at most one of each tile and stored results first, and eight tiles that each
take one quad every two cycles bring as many. The buffers therefore drain only
in cycles in which the tiles bring fewer results, and until then a new quad
waits behind the stored results and behind the quads that the tiles held for
result credits. The collector sends a stored result at every edge while it has
one, so the port is empty only when the buffers are, and quads taken after
that no longer wait for the held port.

The bound port carries one report a cycle, and every update is reported. For
the last condition, count the port as a queue that sends one report at each
edge where ``zcull_ready`` is high. A beat taken at edge E adds one report for
each 8x8-pixel block that its updating quads reach, and the wait at E is the
number of reports that earlier beats added and that the port has not sent by
E. The bound merger merges only the updates of a block that reach it together,
so the following updating quads add one report each instead:

- a quad that its tile, serving one quad every two cycles, comes to more than
  two edges after E (a quad beyond the bound, as below), because its update
  reaches the merger after those of the other quads of its beat,
- every updating quad of a beat taken while the wait is not zero, because the
  tiles may then hold quads for bound credits, and the quads of one beat then
  reach the merger at different times.

Traffic that builds a wait fills the bound buffers, and the tiles then hold
their quads for bound credits. Such quads are beyond the bound, and so is every
quad taken until the wait has been zero for 16 edges. That covers the path from
the quad link to the merger, which the count leaves out, and the queues of the
tiles that were held. The wait falls back to zero only in cycles in which beats
bring fewer reports than the port sends.

Traffic that gives one tile more is served at that tile's rate, one quad every
two cycles. A quad's bound of 16 then grows by two cycles for each quad ahead of
it in its tile that is beyond the bound, and by two more if the quad itself is
beyond the bound.
Hits for other tiles do not wait for a miss, because the feeder sends each quad
to its tile independently and takes a new beat only while it can hold it.

A miss is ahead of every quad that its tile takes after the miss quad, up to and
including the edge at which the result link takes the miss quad's result. The
miss quad is the oldest quad of the tile that still waits for its result and
lies on the line named by the tile's read request (``mem_rq_addr``, with the
tile in ``mem_rq_id[2:0]``). A quad behind it waits for the eviction, the memory
read and the fill, and then for the miss quad and every quad between to be
tested again in order, so its latency has no bound.

The tile then serves the quads that the miss held at its rate, and their results
are loaded two cycles apart after the miss quad's. Let L be the edge that loads
the miss quad's result, and n the number of quads of the tile still waiting for
their results when the link takes it. The quads that the tile takes after that
edge wait for them in turn: the k-th, if it is taken no later than edge
L + 2(n + k - 1), has its result loaded by edge L + 2(n + k) or within its bound,
whichever is later. The first of them taken after its edge ends the count.

A flush or invalidate is ahead of every quad whose beat or result the links take
between the start of the APB write to ``COMMAND`` and the end of the ``STATUS``
read that shows ``idle`` = 1 and both busy bits 0. The write reaches the tiles
through the APB clock domain, at an edge that the ports do not show. Once
``STATUS.idle`` is 1 no quad is left in flight, so a quad taken after that read
does not wait for the command.

Memory links (south edge)
-------------------------

One line is 256 bytes, the 16 quads of one tile in a region of 16 x 8 quads.
The words of a line are numbered ``{qx[3:2], qy[2:1]}``, and word w lies at byte
``16*w`` of the line. Beat b of a line holds words 2b (bits 127:0) and 2b+1
(bits 255:128). Within a word, sample k lies at bits ``[32k+31:32k]``.

The line of a quad in tile t lies at this byte address, modulo 2^32::

   BASE + qy[12:3]*PITCH + qx[12:4]*2048 + t*256

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_rq_valid``, ``mem_rq_ready``
     - out, in
     - 1
     - Read request handshake.
   * - ``mem_rq_addr``
     - out
     - 32
     - Byte address of the line, 256-byte aligned.
   * - ``mem_rq_id``
     - out
     - 4
     - ``{epoch, tile[2:0]}``.
   * - ``mem_rd_valid``, ``mem_rd_ready``
     - in, out
     - 1
     - Read data handshake.
   * - ``mem_rd_data``
     - in
     - 256
     - One beat.
   * - ``mem_rd_id``
     - in
     - 4
     - The id of the request, on each of its 8 beats.
   * - ``mem_wr_valid``, ``mem_wr_ready``
     - out, in
     - 1
     - Write handshake.
   * - ``mem_wr_addr``
     - out
     - 32
     - Byte address of the beat, 32-byte aligned.
   * - ``mem_wr_data``
     - out
     - 256
     - One beat.

The memory controller must return the eight beats of each read in request
order, and must return for a read the last write to that address that it
accepted before the read request. The block issues no read of a line while a
write of that line is still held inside it. Writes carry their own address on
every beat, so a write that a reset cut off leaves no framing behind.

Bound port (north edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``zcull_valid``, ``zcull_ready``
     - out, in
     - 1
     - Report handshake.
   * - ``zcull_bx``, ``zcull_by``
     - out
     - 11
     - 8x8-pixel block, ``qx[12:2]`` and ``qy[12:2]``.
   * - ``zcull_zmin``, ``zcull_zmax``
     - out
     - 32
     - Exact minimum and maximum over the updates merged into this report.

Each update is reported exactly once, in one report of its block. Updates of one
block that arrive close together are merged. A report says nothing about words
of the block that were not updated.

APB (north edge)
----------------

APB3 on ``pclk``: ``apb_addr`` (8 bits), ``apb_sel``, ``apb_enable``,
``apb_write``, ``apb_wdata`` (32), ``apb_rdata`` (32), ``apb_ready``,
``apb_slverr``. Every register lives in the core domain, so an access takes
several ``pclk`` cycles while a request crosses to ``clk`` and the answer
returns. An access that ends with ``apb_slverr`` = 1 has no effect. While the
core is in reset every access ends with the error, at once if the block has not
yet passed it to the core and otherwise when the core answers it (section
Resets gives the edges).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``bound_enable``: when 0, bound updates are dropped and no
       bounds are reported. Depth writes go on.
   * - 0x04
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``idle`` (no quad, miss, eviction, fill or command in flight,
       no read beat owed from before a core reset still to come, and every
       result taken on ``res_`` counted in ``SAMPLES_PASSED``; a merged bound
       not yet reported does not count),
       bit 1 ``flush_busy``, bit 2 ``invalidate_busy``.
   * - 0x08
     - ``BASE``
     - RW
     - 0
     - bits 31:11 of the depth surface address; bits 10:0 read 0. Change
       only while ``STATUS.idle`` is 1, after a flush and an invalidate. Each
       read request and write-back forms its address from ``BASE`` and
       ``PITCH`` when it is issued, and a line cached under the old values
       would otherwise be written into the new surface.
   * - 0x0C
     - ``PITCH``
     - RW
     - 0
     - bytes from one row of regions (16 pixel rows) to the next; bits 10:0
       read 0. Change only as for ``BASE``.
   * - 0x10
     - ``COMMAND``
     - WO
     - --
     - write bit 0 to flush, bit 1 to invalidate. A write that sets neither
       bit starts nothing. An error while a command runs. Reads 0.
   * - 0x14
     - ``QUADS``
     - RO
     - 0
     - quads with coverage taken, modulo 2^32.
   * - 0x18
     - ``HITS``
     - RO
     - 0
     - ``QUADS`` minus ``MISSES``.
   * - 0x1C
     - ``MISSES``
     - RO
     - 0
     - lines read for misses.
   * - 0x20
     - ``EVICTIONS``
     - RO
     - 0
     - dirty lines written back, by misses and flushes.
   * - 0x24
     - ``SAMPLES_PASSED``
     - RO
     - 0
     - samples that passed, counted in the results taken on ``res_``,
       modulo 2^32. Release 1.2 only.

Bits that a register does not list read 0 and ignore writes. An access to any
other offset, that is from 0x28 up or not a multiple of 4, ends with
``apb_slverr`` = 1. Writes to RO registers are ignored without an error, and the
register keeps its value. Releases 1.0 and 1.1 map offsets up to 0x20 only, so
an access to 0x24 there ends with ``apb_slverr`` = 1. You can use that error to
tell release 1.2 from the earlier ones.

A master that breaks the protocol by starting a second set-up phase before the
first has reached its access phase gets the answer of the first transfer, which
is carried out with the address, direction and write data of its own set-up
phase, and the second transfer is not carried out.

A flush writes every dirty line back and keeps it valid and clean. An invalidate
drops every line, dirty ones included, without a write. Each tile starts the
command once its pipeline is empty and takes no quad until it is done. A quad
whose miss is in progress stays at the head of its tile's queue, so a command
that reaches the tile meanwhile runs once the fill is written and before that
quad is looked up again. After an invalidate that quad misses again. To include
all earlier quads in a flush, wait for ``STATUS.idle`` first. A flush is done
once the controller has taken its last write beat. The command is done when
``STATUS`` shows it no longer busy. A write that sets both bits flushes first
and then invalidates, so every dirty line is written back before the lines are
dropped.

Samples passed
~~~~~~~~~~~~~~

``SAMPLES_PASSED`` counts the samples that passed the depth test, as the result
link delivers them. At each ``clk`` edge where the result link transfers
(``res_ready`` = 1 and at least one bit of ``res_valid`` set), it adds the number
of set bits of ``res_mask`` over the lanes whose ``res_valid`` is 1, so it grows
by at most 16 in a cycle. A lane without ``res_valid`` adds nothing, whatever its
mask holds. The count wraps modulo 2^32. Samples count whether or not their plane
has ``write_enable`` set, and a result that the block holds under backpressure
counts only when it is taken.

The count lags the port by two edges. A transfer at ``clk`` edge E is in the
register from edge E+2 on. ``STATUS.idle`` stays 0 until every result taken at
the port is in the register, so a read that follows a read of ``STATUS`` with
``idle`` = 1 returns the exact count of every result taken so far, as long as
no quad is sent in between.

A read in traffic samples the register at one ``clk`` edge, which you see at
the ports only as a window. Let A be the first ``pclk`` edge at which the block
samples ``apb_sel`` and ``apb_enable`` both high for the read, and R the
``pclk`` edge that launches ``apb_ready`` = 1 for it. The value read is the
count of every transfer at or before some ``clk`` edge T, with T after A and
before R. So the read

- includes every transfer at a ``clk`` edge at or before A,
- leaves out every transfer at a ``clk`` edge at or after R,
- may include or leave out a transfer at a ``clk`` edge strictly between A and
  R, but includes it only if it also includes every earlier transfer.

The window comes from the crossing. The request passes a two-flop synchronizer
into ``clk``, and the core loads the response at least four ``clk`` edges after
A, from the register as it stood the edge before, which holds every transfer up
to three edges before the load. The acknowledge then passes two ``pclk`` flops
before R.

To count the samples of an occlusion query, read ``SAMPLES_PASSED`` before and
after the query's draws and subtract the first value from the second, modulo
2^32. For an exact count, wait for ``STATUS.idle`` before each read. The
register counts every passing sample of the block, so the draws between the two
reads must be those of the query alone. The register has no write path, and
only a core reset clears it.

Resets
------

A core reset alone (``rst_n`` low) empties the pipeline, the queues and the
tags. Dirty lines are lost. While it acts, ``quad_ready``, ``res_valid``,
``mem_rq_valid``, ``mem_rd_ready``, ``mem_wr_valid`` and ``zcull_valid`` are 0,
and APB accesses end with an error. The configuration registers return to their
reset values, and the counters, ``SAMPLES_PASSED`` included, to 0. The link partners are not reset with it: read beats of requests
made before the reset are taken and dropped after the reset ends, and no new
read is issued until every such beat has arrived. A write cut off by the reset
is abandoned after the beats already taken. Bounds merged and not yet
reported are lost, and every plane slot must be loaded again before it is used,
because a core reset does not define what the plane buffer holds.

The core reset passes the two synchronizer flops and one register stage before
it acts, so the block follows ``rst_n`` a few edges late on both sides. Number
the rising edges of ``clk`` from the first at which ``rst_n`` is low (edge 1),
and let L be the number of edges at which it is low. The core ports then behave
as follows.

.. list-table::
   :header-rows: 1

   * - Edges
     - Core ports
   * - 1 to 4
     - Transfers go on as before the reset, and an offer stands until it is
       taken. A result or bound report taken at these edges is one from before
       the reset. The block empties at edge 4, so a quad it takes at these edges
       is lost with the others in flight.
   * - 5 to L + 6
     - Every port listed above is idle. An offer not taken by edge 4 is
       withdrawn at edge 5.
   * - from L + 7
     - The block runs from its reset state. A beat offered at edge L + 7 is
       taken at that edge.

This holds for any L of 1 or more. A reset shorter than four edges therefore
ends before the block has emptied, and the block still takes it whole. Hold
``rst_n`` low for at least two ``clk`` cycles, so that some edge samples it
with setup and hold met at any phase. A shorter pulse is either taken whole or
ignored, never in part, because every register of the core sees the reset only
through the synchronizer.

An APB reset alone (``presetn`` low) resets the APB interface only. The core
keeps running on the configuration it holds, the counters keep their values
and go on counting, and an access in progress is abandoned. If that access had
already been passed to the core, the core still decides it, and the block
passes on no new access until the core has answered. Hold ``presetn`` low for
at least two ``pclk`` cycles. A shorter pulse is taken whole or
ignored. After ``presetn`` rises, the block passes an access at the fourth
``pclk`` edge after the rise at the earliest.

Assert both resets together only at power-up or with the memory controller
reset with them, because that clears the count of read beats owed, and the
controller must then owe none. Each time, keep both low together for at least
four cycles of the slower clock, so that both sides of the register handshake
are cleared too. A shorter overlap can clear a request on one side and not on
the other, and the next access can then take a stale answer.

An access that ends with ``apb_slverr`` = 1 has no effect. An access that ends
without it was carried out by the core and returns the data of its own
register. Around a core reset the block refuses an access at one of two points.
It refuses an access at once, without passing it to the core, if it first
samples ``apb_sel`` and ``apb_enable`` both high for it at or after the third
``pclk`` edge after ``rst_n`` falls and at or before the second ``pclk`` edge
after ``rst_n`` rises. Such an access ends with the error in the next ``pclk``
cycle. Every other access is passed to the core at the edge that first
samples it, but no earlier than the third ``pclk`` edge after the third ``clk``
edge after the edge R of the last access passed to the core (section Samples
passed), unless it waits as described below, and the core decides it at the
fourth ``clk`` edge after the edge that passed it. The core
refuses an access that it decides at edges 4 to L + 7, while its registers are
in reset or still hold requests, and carries out one that it decides earlier or
later. The access ends
at the fourth ``pclk`` edge after the core decides it, with the error if the
core refused it.

An access can therefore end with the error only if the block first samples it
at or before the second ``pclk`` edge after the rise. For a reset of three edges
or fewer, count those two edges from ``clk`` edge 4 instead. A later access
completes without the error, but it waits while the core holds requests. The
core holds them until edge L + 7, and the APB side sees the release through two
``pclk`` flops, so a waiting access reaches the core at the third ``pclk`` edge
after edge L + 7. These counts hold for any ratio of the clocks, and each can be
one edge longer when its signal changes at an edge of the clock that samples it.

Tile boundary
-------------

Every ``zrop_tile`` port is a register inside the tile, on both sides. A signal
that one side drives from a register at edge n is taken by the other side's
register at edge n+1. The tile's ``rst_n`` is the top's synchronized core reset,
which the tile registers once more. The tile therefore enters reset one edge
after the top and leaves it one edge before, and the top holds every tile input
idle until then.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fd_valid``
     - in
     - 1
     - A quad enters the tile queue.
   * - ``fd_qx``, ``fd_qy``
     - in
     - 13
     - Position.
   * - ``fd_cov``
     - in
     - 4
     - Coverage, not zero.
   * - ``fd_func``
     - in
     - 3
     - Test function.
   * - ``fd_slot``
     - in
     - 7
     - Plane slot, returned with the result.
   * - ``fd_plane``
     - in
     - 128
     - Plane word, from the plane register of the input stage entry that
       holds the quad.
   * - ``fd_credit``
     - out
     - 1
     - Pulse: a queue entry is free. The feeder starts with 3 credits.
   * - ``ram_ce``, ``ram_we``
     - out
     - 1
     - SRAM enable and write.
   * - ``ram_fill``
     - out
     - 1
     - The write takes the fill bus in place of ``ram_wdata``.
   * - ``ram_addr``
     - out
     - 8
     - ``{slot, word}``.
   * - ``ram_wdata``
     - out
     - 128
     - Write data.
   * - ``ram_rdata``
     - in
     - 128
     - SRAM read data, straight from the macro.
   * - ``mq_evict``
     - out
     - 1
     - Pulse: a dirty line at ``mq_evict_tag`` must be written back.
   * - ``mq_evict_tag``
     - out
     - 19
     - ``{qx[12:4], qy[12:3]}`` of the victim.
   * - ``mq_evict_grant``
     - in
     - 1
     - Pulse: the eviction buffer is reserved for this tile.
   * - ``mq_evict_rd``
     - out
     - 1
     - Set with the ``ram_`` registers of each eviction read.
   * - ``mq_miss``
     - out
     - 1
     - Pulse: request the line at ``mq_tag``.
   * - ``mq_tag``
     - out
     - 19
     - ``{qx[12:4], qy[12:3]}`` of the missing line.
   * - ``mq_fill``
     - in
     - 1
     - Pulse: a fill word is coming.
   * - ``mq_fill_word``
     - in
     - 4
     - Its word number.
   * - ``rs_valid``
     - out
     - 1
     - A result.
   * - ``rs_mask``
     - out
     - 4
     - Pass mask.
   * - ``rs_qx``, ``rs_qy``
     - out
     - 13
     - Position.
   * - ``rs_slot``
     - out
     - 7
     - Plane slot.
   * - ``rs_credit``
     - in
     - 1
     - Pulse: a result buffer entry is free. The tile starts with 6.
   * - ``bd_valid``
     - out
     - 1
     - A bound update.
   * - ``bd_bx``, ``bd_by``
     - out
     - 11
     - Block, ``qx[12:2]`` and ``qy[12:2]``.
   * - ``bd_zmin``, ``bd_zmax``
     - out
     - 32
     - Minimum and maximum of the updated word.
   * - ``bd_credit``
     - in
     - 1
     - Pulse: a bound buffer entry is free. The tile starts with 8.
   * - ``ctl_flush``, ``ctl_invalidate``
     - in
     - 1
     - Pulse: start the command. The top sends a pulse only once ``ctl_idle``
       has shown the tile's last command done. When both pulse in one cycle,
       the tile flushes first and then invalidates.
   * - ``ctl_idle``
     - out
     - 1
     - Queue and pipeline empty, no miss, no command running. It can lag the
       tile's state by up to two edges.
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronized reset.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan.

SRAM access
~~~~~~~~~~~

The cache wrapper at the top connects the tile's ``ram_`` registers to the
macro: ``ce_in`` = ``ram_ce``, ``we_in`` = ``ram_we``, ``addr_in`` =
``ram_addr``, ``wd_in`` = the fill bus if ``ram_fill`` is 1, else
``ram_wdata``. The macro takes them at the next edge. A read whose ``ram_``
registers are loaded at edge n returns data that the tile takes at edge n+2.
Only a quad that updates its word writes the SRAM.

Eviction
~~~~~~~~

A tile with a dirty victim pulses ``mq_evict``. After ``mq_evict_grant`` it
issues exactly 16 reads, words 0 to 15 in order, on consecutive cycles, each
with ``mq_evict_rd`` = 1 in the same cycle as its ``ram_`` registers. The top
takes the read data at edge n+2 into its eviction buffer, which then writes the
line out on ``mem_wr_``. A clean victim needs no eviction.

Fill
~~~~

After its eviction reads, or at once with a clean victim, the tile pulses
``mq_miss``. With a dirty victim it loads ``mq_miss`` at the edge at which the
macro takes its last eviction read, one edge after that read's ``ram_``
registers are loaded. Each tile has at most one miss outstanding. The top
issues the read and, for each returned word, pulses ``mq_fill`` with
``mq_fill_word`` at some edge n, words 0 to 15 in order and at most one a cycle.
The tile loads its ``ram_`` registers with a fill write of that word
(``ram_we`` = ``ram_fill`` = 1) at edge n+2, and the top drives the word on the
fill bus from edge n+2 to edge n+3. The tile uses its SRAM for nothing else
while it waits, and marks the line valid and clean after word 15.

Credits
~~~~~~~

Each ``fd_credit``, ``rs_credit`` and ``bd_credit`` pulse returns one credit.
A side sends only while it holds a credit and holds its credit count through
nothing but reset. The tile takes a quad from its queue only while it holds a
result credit, and, if the quad may update, a bound credit. A quad may update
when its plane has ``write_enable`` 1 and its function is not never.
