Specification
=============

douro-zrop is the reversed-Z depth test array of one memory channel of a
desktop GPU raster partition. It takes groups of four quads from the
rasterizer, evaluates the depth of each covered sample from the plane of its
primitive, tests it against the depth held in a write-back cache, stores the
samples that pass and returns a pass mask for each quad. On cache hits it
sustains 16 samples per cycle at 1.125 GHz (889 ps), which matches the 72 GB/s
of FP32 depth that the channel's 32-bit, 18 Gb/s GDDR6 carries. The block is
built in ASAP7.

The design has two levels. The top, ``zrop``, contains the ten SRAMs, the input
stage, the feeder, the memory unit, the result collector, the bound merger and
the APB registers. It instantiates eight copies of one hardened tile,
``zrop_tile``, as ``u_tile0`` to ``u_tile7``. A tile contains an input queue,
the 16 tags of its cache, two evaluator lanes (``LANES`` = 2), the compare and
update stage, and its bound and result registers. The tile contains no macro.
The ports of both levels are given in the interface specification.

Release 1.2 adds one APB register, ``SAMPLES_PASSED``, which counts the samples
that pass the depth test so that software can answer occlusion queries. It is
added to the routed top of release 1.1 by a functional ECO, so the tile, the
ports, the outline and the placement of release 1.1 stay as they are, and the
clock tree only gains a small subtree for the counter. Release 1.1 lacks the
register. Section "Release 1.2: samples-passed ECO" gives the
change, and the interface specification gives the register.

Data flow
---------

A beat of the quad link carries four quads of one primitive, with a plane slot
and a test function. The first beat of a primitive also carries the plane. The
input stage writes that plane into the plane buffer and passes it on with its
group, so that a plane never costs a beat of its own. Any other beat reads its
slot. The single-port plane buffer therefore sees one access per beat, and
plane loads and groups take effect in link order.

The input stage holds up to three beats. A beat without a plane reads the
buffer in the cycle after it is taken, and its quads leave one cycle later with
the plane from the entry's own register, so every tile input comes from a
register at the top. The third entry covers that read. A new beat is taken only
while two entries are free, which keeps the stage from filling up with beats
that wait for busy tiles. The feeder sends each quad, with its plane, to the
tile that owns its position, and it does so for each quad independently as soon
as that tile has credit. Quads of one tile keep their
order. At most one quad goes to a tile in a cycle. ``quad_ready`` is high only
while a beat slot is certain to be free, so a quad already taken never waits
for a tile other than its own. The feeder holds one credit for each of the
three entries of a tile queue, so that no ready signal has to cross the die in
one cycle.

A tile takes quads from its queue in order. The fully associative tags, held in
flops, give the slot, and the quad position gives the word. Every covered quad
looks up its line and reads it on a miss, whatever its function and
``write_enable``. While the tag is looked up and the cache is read, the two
lanes evaluate the four samples, one sample per lane per cycle, with the second
pair one cycle behind the first. Each lane computes z = c + a*dx + b*dy with
exact products and one rounding, as the interface specification defines it. The
clamp works on the sign bit, so that -0 stores as +0.

The compare stage applies the test function to each covered sample, comparing
depths as unsigned integers, and writes the whole word back. The pass mask is
coverage AND test. A quad's cache read is taken before the writes of the two or
three quads just ahead of it in its tile have reached the SRAM. Forwarding
therefore covers every update still in flight between a quad's read and its
compare, newest first, and it never forwards across a fill or an invalidate of
that slot. The loop from the newest update register through the compare, the
function and the select back into that register closes in one cycle.

Every updated word sends its minimum and maximum to the bound merger, which
combines updates of one 8x8-pixel block that arrive close together. Every quad
sends its pass mask, position and slot to the result collector, which places
the results of eight tiles into four result lanes, taking any free lane.
Results of one tile leave in arrival order, and results of different tiles may
pass each other, because quads at one position always go to one tile.

In release 1.2 the result collector also counts the passing samples of each
group of results that the result link takes, and sends that count as a
registered 5-bit value to the APB registers, which add it into
``SAMPLES_PASSED``.

Cache and memory unit
~~~~~~~~~~~~~~~~~~~~~

Each tile owns one 256x128 SRAM at the top, beside its pin edge. A word holds
the four depths of one quad, and a slot holds the 16 words of one line. In
normal operation the SRAM is read in even cycles and written in odd cycles, so
a tile handles one quad in two cycles and the eight tiles handle four quads per
cycle. The read data is taken by the tile register exactly one cycle after the
edge at which the macro takes the read.

A miss blocks its tile. Before the victim is chosen, every quad that has left
the tile's queue must have written its update to the SRAM. The victim is the
lowest invalid line, else the line that a round-robin pointer names. The pointer
steps to the next line each time it names the victim, and only a reset clears
it, so flush and invalidate leave the order where it was. The tile then evicts a dirty
victim with 16 back-to-back reads into the eviction buffer at the top, asks for
the line, and writes each of the 16 returned words as a fill write. Fill
data goes from the memory unit to the SRAM wrapper directly, and eviction data
is taken from the SRAM read data at the top, so neither passes through the
tile. A flush and an invalidate wait for the same condition before they touch
any line.

The memory unit serves every tile over one 256-bit read link and one 256-bit
write link. It issues no read of a line while a write of that line is still held
in the block. Each read request carries the id ``{epoch, tile}``, and each write
beat carries its own address. What the memory controller must do in return is
given in the integration notes.

Protocol rules
~~~~~~~~~~~~~~

The cache protocol was model-checked before its RTL (``make model``), and each
counterexample settled one of these rules:

1. A quad's compare takes its word from the newest update to the same
   ``{slot, word}`` that was loaded after the quad's read, and from the read
   data only when there is none. An update stays a source of forwarding after
   the macro has taken it, until every quad that read before it has compared.
   A tile that issues on any edge has up to three such updates. This tile
   issues only on read-phase edges, which leaves two, and it forwards from both.
2. A miss, a flush or an invalidate starts only after every older quad that
   has left its queue has compared and its update has been taken by the macro.
3. A tile with a dirty victim sends ``mq_miss`` at the edge at which the macro
   takes its last eviction read, one edge after that read's ``ram_`` registers
   are loaded. The filled line is valid from the fill write of word 15, and the
   quad that missed is looked up again after it.
4. The eviction buffer is granted to one tile at a time, and again only after
   the controller has taken the last beat of the previous line. No read of a
   line is issued while the buffer holds a beat of it.
5. The count of owed read beats rises by 8 when the controller takes a request
   and falls by one for each beat taken. After a core reset every beat is
   dropped and no read is issued until the count is zero, so the epoch bit is
   only a second guard.
6. A core reset can withdraw a read request that was offered and not taken.
7. Fill words are numbered from the beats delivered, from zero after a reset,
   and a line whose write a reset cut off holds new data in the beats taken and
   old data in the others.

The models leave out link timing, the evaluator, results and bounds, and keep
data for one watched line or word. Their README in ``model/murphi`` gives the
sizes, the state counts and what each leaves out.

Screen mapping
--------------

Quad positions ``qx`` and ``qy`` are 13-bit quad coordinates.

==================  ===========================================================
Item                Definition
==================  ===========================================================
tile of a quad      ``{qx[1]^qy[1], qy[0]^qx[2], qx[0]^qy[2]}``
line                the 16 quads of one tile in a region of 16x8 quads
                    (32x16 pixels)
tag                 ``{qx[12:4], qy[12:3]}``, 19 bits
word in the line    ``{qx[3:2], qy[2:1]}``
SRAM address        ``{slot, word}``, 4 bits each
bound block         8x8 pixels (4x4 quads), two quads in each tile
==================  ===========================================================

An enumeration over a region confirms the properties that the throughput and
the cache rely on. Every aligned stamp of 2x2, 4x1 or 1x4 quads lands on four
different tiles, and the next stamp along x or along y lands on the other four.
Tile and word together name each quad of a region once. A rasterizer that walks
such stamps gives every tile one quad in two cycles, apart from bursts of one
at the turns of a serpentine walk. Traffic that gives one tile more is served
at that tile's rate.

Pipeline and latency
--------------------

On a cache hit a quad's pass mask must leave within 16 cycles of its arrival,
waits included. The budget counts clock edges from the edge that takes the
beat to the edge that loads the result into the ``res_`` registers.

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
plane buffer access                                        1
plane register and feeder register                         1
quad and plane into the tile queue                         1
queue head, tag lookup, lane operands                      1
evaluator, four stages, second sample pair one behind      5
compare and update, mask register at the tile port         1
result lane and output register                            1
path without waits                                         11
wait in the tile queue and for the read slot, at most      3
wait for a result lane, at most                            1
spare                                                      1
total                                                      16
=========================================================  ======

The cache read (read slot, address out, data register) runs beside the
evaluator, which is the longest branch. The evaluator must not exceed four
stages. The plane register takes one cycle of the budget, so that the plane
buffer read and the wires along the spine fall in separate cycles. The bound
holds for traffic that gives no tile more than one quad in two cycles plus a
burst of one, with no miss, flush or invalidate ahead in the quad's tile and
``res_ready`` held high. The interface specification gives the extra cycles
of traffic beyond that bound.

The feeder credit loop sets the tile queue depth. With the read-slot wait and
one feeder repeater the loop is five cycles from a send to the return of its
credit. Three credits keep a tile at one quad in two cycles, plus a burst of
one, on that loop, where two would allow only two quads in five cycles. The
queue depth of 3 is fixed before the tile is hardened. A tile reserves its
result and bound entries when a quad leaves the queue, because its pipeline
never stalls. A result credit can be used again 10 cycles after the issue that
took it, and a bound credit 12 cycles after, because the bound path has two
register stages more than the result path. At one quad in two cycles that
takes 5 and 6 credits. The result buffers at the top hold six entries for each
tile, which leaves one spare for a cycle of arbitration in the result
collector. The bound buffers hold eight, because the bound merger serves one
block at a time and can leave an update waiting for a few cycles. Each tile
starts with as many credits.

Memories
--------

=============================  =================  ===============  =============================
Instances                      Macro              Size (um)        Use
=============================  =================  ===============  =============================
``u_plane/u_ram_lo``, ``_hi``  fakeram7_128x64    16.72 x 21.6     128 planes of 128 bits
``u_cache0/u_ram`` to 7        fakeram_256x128    16.72 x 84.0     depth cache of tile k
=============================  =================  ===============  =============================

Every SRAM sits behind a wrapper module. The macros have typical views only, so
their timing is derated by 10%, and every figure that rests on them is an
estimate. The project supplies its own simulation model for both macros,
because fakeram7_128x64 comes with an empty stub and the fakeram_256x128 model
of the platform ORs new data into the old word. The models replace the word on
a write, and their read data is unknown after a cycle without a read, so a
design that relies on it holding fails in a four-state run.

The pins of both macros are on the left edge on M4. On the cache macro the read
data lies from 0 to 37 um of the 84 um edge, the write data above it, and the
address and control at the top. Only R0, MX, MY and R180 are used, so the pins
stay on a vertical edge. Each cache is turned so that its read pins are at the
end nearest its tile, which means that caches of the north row are flipped (MX
or R180) and those of the south row are not (R0 or MY).

Clocks, resets and modes
------------------------

======================  ===================================  =============  ===========
Clock                   Domain                               ``func``       ``shift``
======================  ===================================  =============  ===========
``clk``                 core, every link except APB          889 ps         10 ns
``pclk``                APB, asynchronous to ``clk``         5 ns           10 ns
======================  ===================================  =============  ===========

In mode ``func`` you hold ``scan_en`` at 0, and in mode ``shift`` at 1.
Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF.

Each reset is synchronized to its own clock by two flops on both edges, and
registers use a synchronous reset from the synchronizer output. ASAP7 scan
flops have no asynchronous reset, and an asynchronous assertion would reach
synchronous-reset flops at any phase while the clocks run. Ports drop valid and
ready from a flop on the synchronized reset.

A core reset alone empties the pipeline, the queues and the tags, and dirty
lines are lost. No core port accepts a transfer while it lasts, and APB accesses
end with an error. The epoch bit of the read id is 1 after both resets and
changes at the release of each core reset alone. The memory unit also keeps a
count of read beats still owed by the memory controller, which a core reset does
not clear. The count is cleared only while both resets are asserted. After the
release, returning beats are taken and dropped, and no read is issued until the
count is zero. The count covers two or more resets in a row, where the epoch bit
alone could match again.

An APB reset alone resets the APB interface. The core keeps running on the
configuration it holds. The registers are in the core domain behind a request
and acknowledge handshake, which only the reset of both sides clears, so that
neither reset alone breaks an exchange. The core decides every request that
reaches it. It carries the request out, or refuses it with an error while its
registers are in reset or still hold requests and changes nothing, and answers
either way. The APB
side ends a raised request only on that answer, so both sides agree on every
access for any ratio of the clocks. Besides the handshake, each domain sees the
reset of the other through a two-flop synchronizer, so that the APB side can
refuse an access during a core reset before it reaches the core, and the core
can clear the count of owed beats.

Every pipeline register is loaded under its stage's valid, so that synthesis
infers the clock gates, one gate for up to 64 register bits of one enable.
Each evaluator lane has its own explicit gate (``zrop_clock_gate``), whose
enable is registered one stage ahead because it lands on the evaluator's
critical paths. The lane input registers hold while their lane is idle, which
isolates the evaluator operands. At least 90% of flops must be behind clock
gates.

Each tile's whole tree hangs from a root gate (``u_root_gate``). It is open
in a cycle with ``fd_valid`` asserted, while the registered core reset is low,
and while any register of the tile shows work in flight or owed: the queue,
the issue step, the context stages, the lanes, a pending update or refund, a
result or bound report, an SRAM access, a returned credit, or the control
outside its run state, with a command pending or ``ctl_idle`` low. The gate is
clocked ahead of every register behind it, so no other port reaches its
enable directly. The credit, command, grant and fill inputs are registered on
the free clock and open the gate one cycle later, when the first register
behind it needs an edge. The slot phase and ``rst_n_port`` also stay on the
free clock, so all tiles keep the same read edges. No register behind the
gate changes while it is closed, so the ports behave cycle for cycle as
without it. ``scan_en`` opens the root gate and every other gate.

Scan chains are stitched after placement. The ``clk`` flops are shared over
nine chains of about 4,120 flops each. Chain 0 holds top flops alone, and chain
2+k runs through tile k's own chain and then through about 1,190 top flops near
that tile. Chain 1 holds the flops on ``pclk``. After the clock tree is built,
each chain is reordered so that it visits the flops of one clock leaf together,
which keeps the skew between leaves off most links. No chain ends on the first
stage of a synchronizer. The flops that release 1.2 adds are spliced into one
top chain of ``clk`` at one link, as section "Release 1.2: samples-passed ECO"
describes.

Floorplan
---------

The top is a landscape rectangle. North of a horizontal spine is a row of tiles
0 to 3, and south of it tiles 4 to 7, with tile k above tile k+4. The south row
is the tile mirrored (MX), so the pins of every tile face the spine. The spine
holds the cache SRAMs upright, two per column back to back under the pin edges
of tiles k and k+4, with their pins facing the top logic beside them. The spine
also holds the plane buffer and the input stage at its west end, the feeder and
result buses, the memory unit in the middle and the result output stage at the
east end. A band along the north edge holds the APB block, the synchronizers
and the ``zcull_`` registers, and a band along the south edge holds the
``mem_`` registers. Memory and north-edge signals cross the tile rows on M7 over
the tiles and through the channels, which are no wider than 10 um.

Cells and area
~~~~~~~~~~~~~~

Utilization is measured on the placed design with scan flops, clock tree and
repair buffers in, so the outlines are sized from an estimate of placed area.
The estimate uses 0.12 um2 per cell at synthesis, 6% more for scan flops and
15% more for the tree and repair. Every figure in this table is that estimate,
to be replaced by the first synthesis and the first placement of each level.

=========================================  ==================================
Item                                       Estimate
=========================================  ==================================
tile cells                                 24,000
top cells of its own                       17,000
placed cells in all (8 x 24,000 + 17,000)  209,000
tile placed area                           24,000 x 0.12 x 1.06 x 1.15
                                           = 3,510 um2
top placed cell area                       2,490 um2, taken as 2,600 with
                                           room for hold buffers
=========================================  ==================================

Both levels count cells at the first synthesis for ``LANES`` = 1 and 2.
``LANES`` stays 2, because one lane halves the throughput to 8 samples per
cycle. If one lane comes nearer 24,000 cells per tile, the planned size is
corrected instead.

Outlines
~~~~~~~~

At 58%, 3,510 um2 needs 6,050 um2. The tile is 95 x 64 um (6,080 um2, 57.7%),
with its long side on the spine.

The top contains 8 x 6,080 = 48,640 um2 of tiles, 8 x 1,404 + 2 x 361 =
11,960 um2 of SRAMs and 2,600 um2 of its own cells, 63,200 um2 in all. At 52%
that needs 121,500 um2, which at 1.6:1 is about 441 x 276 um. The outline is
443 x 277 um (51.5% on the estimate). From north to south it stacks a 14 um
band, a 64 um tile row, a 120 um spine, a tile row and a band. A row of four tiles with three channels
of 10 um takes 410 um of the 443 um width. A cache centred in the spine ends
18 um from its tile row, so the read pins lie within 55 um of the tile edge,
inside the 100 um allowed for the read wires.

Pins
~~~~

============  =====  ========  ================================================
Edge          Pins   Length    Content
============  =====  ========  ================================================
west          262    277 um    ``quad_``, ``clk``
east          153    277 um    ``res_``
south         590    443 um    ``mem_``
north         189    443 um    ``zcull_``, ``apb_``, ``scan_``, ``pclk``,
                               ``rst_n``, ``presetn``
tile, spine   619    95 um     ``fd_``, ``ram_``, ``mq_``, ``rs_``, ``bd_``,
                               ``ctl_``, clock, reset, scan
============  =====  ========  ================================================

The tile edge is the densest, at one pin for every 153 nm. Pins on that
horizontal edge go on vertical layers, and M3 and M5 alone give 2,640 and 1,980
tracks along it.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route on M1 to M6 and bring their supplies out on M6. The top routes
signals up to M7 and carries power on M8 and M9, with M7 joining them to the
tile supply pins. The grid of the top is fed at bump positions on M9, not along
every strap. The static IR-drop limit of 3% per rail is split between the
levels, because the drop inside a tile adds to the drop of the top grid at the
tile's supply pins.

=====================  ========  ============================================
Level                  IR drop   Load in the analysis
=====================  ========  ============================================
``zrop_tile``          0.5%      the tile's cells at full load
``zrop``               2.5%      each SRAM at its own power from its typical
                                 Liberty plus 3 mW for each cache SRAM and
                                 1.5 mW for each plane-buffer SRAM, and each
                                 tile instance at the full-load power measured
                                 in the tile's sign-off run
=====================  ========  ============================================

The specification takes 3 mW for each cache SRAM and 1.5 mW for each
plane-buffer SRAM, 27 mW for all ten. Sign-off adds these figures
of the locked ``[power]`` table to the power that each SRAM draws by its own
Liberty, so the analysis of release 1.1 loads the grid with 62.59 mW of SRAMs,
more than twice the specification's figures. Section "SRAM power" below gives
the parts. The drop is linear in the load, so the specification's figures
alone would give a lower drop than the one signed off.

Timing budgets
--------------

Ports
~~~~~

Inputs are driven by BUFx4_ASAP7_75t_L and outputs carry 5 fF. Each output is
driven by a register next to its pin, and each input goes straight to a
register. A ready input also drives the load enable of its link's output
register and skid entry, and nothing else.

==========  ==========  ============  ============  ====================
Prefix      Period      Port delay    Left inside   Less uncertainty
==========  ==========  ============  ============  ====================
``quad_``   889 ps      356 ps        533 ps        506 ps
``res_``    889 ps      356 ps        533 ps        506 ps
``mem_``    889 ps      444 ps        445 ps        418 ps
``zcull_``  889 ps      578 ps        311 ps        284 ps
``apb_``    5 ns        2 ns          3,000 ps      2,973 ps
==========  ==========  ============  ============  ====================

The same budget applies to inputs and outputs. The ``zcull_`` port is the tight
one, with 35% of the period inside the block. Its ready to load enable path is
estimated at 150 ps of the 284 ps, which is why only a register and its enable
may touch that port.

Scan
~~~~

The scan ports take 300 ps at the top's pins, and the chains are timed at
889 ps like any other port. ``scan_en`` is timed at the same period, although
sign-off's modes hold it constant: the flow frees it and closes its tree to the
top's ``clk`` registers and clock gates, to each tile pin through the tile's
timing view, and to the ``pclk`` registers from ``pclk``. Each tile takes
550 ps at its scan pins, which leaves 250 ps for up to 370 um of wire from the
north pins to the farthest tile and 312 ps for the tile's own tree. A change of
``scan_en`` that reaches the pin within 300 ps of a ``clk`` edge therefore
reaches every scan flop and clock gate before the next edge at 889 ps. The flat
timing check reports these paths with ``scan_en`` freed.

SRAM paths
~~~~~~~~~~

The SRAM clock to output is 218 ps, or 240 ps derated. Read data goes from the
macro to a tile register over at most 100 um of wire. The SRAM clock pins are
about 50 ps ahead of the registers that drive them, so the read path has
889 + 50 - 27 - 240 = 672 ps for the wire, the tile's input and the register
setup. A tile or top register that drives an SRAM input has 889 - 50 - 27 - 55
= 757 ps (setup of 50 ps, derated) for its clock to output and the wire, of
which about 600 ps remains for the wire. The SRAM hold of 50 ps is met by the
early SRAM clock alone, so no delay chain is needed on the 1,250 SRAM inputs.

Clock arrival targets
~~~~~~~~~~~~~~~~~~~~~

The top tree reaches the ``clk`` pin of each tile early by the tile's own
insertion delay, taken from the tile's timing view, so that tile registers and
top registers share one mean arrival. The SRAM clock pins are taken off the
macro tree.

===========================  =====================================================
Sink                         Target arrival
===========================  =====================================================
top registers                mean arrival T
tile ``clk`` pin             T less the tile's insertion delay
tile registers               T
SRAM clock pins (10)         T less about 50 ps
===========================  =====================================================

Hold buffers that remain after repair are budgeted in the cells of the top,
with room left beside the SRAM pin edges.

Vt and power targets
--------------------

==================================  ==========================================
Target                              Limit
==================================  ==========================================
SLVT cells                          at most 28% (20% planned at placement)
flops behind clock gates            at least 90%
idle power, clock running           at most 15% of full load
quarter-rate power                  at most 40% of full load
==================================  ==========================================

Power is measured on standard cells of the final netlists, with the
parasitics extracted from their layouts and the activity of the testbench runs
``workload`` (full load), ``quarter`` and ``idle``, at the typical corner. LVT
is the default Vt.

Measured power
~~~~~~~~~~~~~~

The table gives the power of the final layouts of release 1.1 (run 026,
commit bfa1cc7), measured by ``scripts/power_ratios.tcl`` from that run's
activity and extracted parasitics. The tiles' root gates bring a tile to 2%
of its full-load power at idle, so the top's own clock tree and registers are
most of what remains.

.. Generated by scripts/power_ratios.tcl from the idle, quarter and workload runs

===============  =====  ===========  ======  ===========  ======  ===========  ===========  ==============
Power (mW)       Idle                Quarter rate         Full load            Idle / full  Quarter / full
---------------  ------------------  -------------------  -------------------  -----------  --------------
Level            Cells  SRAMs, est.  Cells   SRAMs, est.  Cells   SRAMs, est.  limit 15%    limit 40%
===============  =====  ===========  ======  ===========  ======  ===========  ===========  ==============
One tile (mean)  0.145  0.000        2.548   0.000        7.474   0.000        1.9%         34.1%
Eight tiles      1.163  0.000        20.386  0.000        59.791  0.000        1.9%         34.1%
Top's own logic  4.858  31.548       7.536   31.621       14.365  31.673       33.8%        52.5%
Whole block      6.021  31.548       27.922  31.621       74.155  31.673       8.1%         37.7%
===============  =====  ===========  ======  ===========  ======  ===========  ===========  ==============

Power is given for the typical corner, with the parasitics extracted from the
layouts. The SRAMs have a typical view only, so their figures are estimates.
One tile is the mean of the eight, and the busiest at full load is ``u_tile4``
at 7.490 mW. The ratios compare standard cells, and the limits apply to the
whole block.

The ECO'd top of release 1.2 gives 6.098 mW at idle, 28.078 mW at quarter
rate and 74.430 mW at full load in standard cells, 8.2% and 37.7% of full
load (run 030). Its own cells draw 14.639 mW at full load, 0.27 mW more than
release 1.1's top.

SRAM power
~~~~~~~~~~

The ten SRAMs are the eight fakeram_256x128 cache banks (``u_cache0/u_ram`` to
``u_cache7/u_ram``) and the two fakeram7_128x64 plane-buffer macros
(``u_plane/u_ram_lo`` and ``u_plane/u_ram_hi``). Both macros have one typical
Liberty view (0.7 V, 25 C), so every SRAM figure is an estimate. The table
splits release 1.1's SRAM power (run 026) over the workload's all-hit stretch,
and over the idle run, as each method takes it.

===================================  ==============  ===================  ===================  =============
SRAM power, ten macros (mW)          Own check,      Own check,           Sign-off's           Sign-off's
                                     idle            full load            ``power``            ``ir``
===================================  ==============  ===================  ===================  =============
clock pins, 1.345 pJ an edge         30.26           30.26                30.26                30.26
other input pins                     0.00            0.12                 0.12                 0.12
leakage, 128.9 uW a macro            1.29            1.29                 1.29                 1.29
read-data nets                       0.00            0.00                 3.92                 3.92
specification's figures              --              --                   --                   27.00
total                                31.55           31.67                35.59                62.59
===================================  ==============  ===================  ===================  =============

The SRAM clock pins are on the free-running clock. The wrappers
``zrop_cache_bank`` and ``zrop_plane_buffer`` connect each macro's ``clk`` to
the top's ``clk``, and in the layout each macro takes its clock through its own
lead buffer from a leaf of the tree with no clock gate above it. The Liberty
charges 1.345 pJ at every clock edge, rising and falling, whatever ``ce_in``
is, so each macro draws 3.03 mW while the clock runs, accessed or not, and
3.15 mW with its leakage. The SRAMs therefore draw 31.55 mW at idle against
31.67 mW at full load. This is a known figure of the design. The
specification's power ratios count standard cells only, so it does not enter
them.

Sign-off's ``power`` check reads the same Liberty at the same voltage, over the
same stretch and with the same clock activity, and its internal and leakage
power of the SRAMs equal the own check's. Its 3.92 mW more is the switching
power of the 1,152 read-data nets. Sign-off's simulation toggles them 0.41 to
0.53 times a cycle on the cache banks and 0.14 times a cycle on the plane
buffer, and the loads from the extracted top wires and the tile's pins are 14
to 41 fF a net on the cache banks and 20 fF on the plane buffer. Half of C V^2
times the toggle rate over these nets gives 3.91 mW, within 0.2% of sign-off's
figure.

The own check counts none of it, for two reasons, either of which is enough.
The timer that it runs gives no activity of their own to the macros' read-data
outputs, whose Liberty arc is a rising-edge arc from ``clk``, so their nets
draw no switching power whatever activity is read in. A run with sign-off's
toggle rates, written into the activity file or set by command, still gave
0 mW. And in the four-state netlist run the project's SRAM models drive the
read data unknown after every cycle without a read, which is every other cycle
for a cache bank, so every change passes through an unknown value and the run
records no toggle on any of the 1,152 nets. The own check therefore understates
the SRAMs by about 3.9 mW at full load, while its standard-cell figures and
ratios are not affected.

Verification
------------

The specification and a reference model in SystemVerilog come before the RTL.
The evaluator of the model is checked against exact rational arithmetic on a
vector set (``tests/cases/eval_vectors.txt``, written by
``scripts/gen_eval_vectors.py``), and the same vectors run on the unit
testbench of the evaluator lane. The set contains the -0 case of the clamp.

The cache protocol is model-checked in Murphi before its RTL is written
(``make model``, in ``model/murphi``). The message model covers the tile, the
memory unit and a memory controller that the core reset does not reset, at the
smallest size at which two requests meet on one line. It checks ownership of
each line, the data a read returns, the order of beats and deadlock, with core
resets in mid-traffic. The tile pipeline model steps the pipeline cycle by
cycle with its slots, tags, forwarding, eviction and fill, using the read and
write edges stated above. It checks that every quad sees the depth written by
every older quad at its position. Each counterexample becomes a testbench case.

The top-level testbench ``zrop_tb`` is written from this specification and the
interface specification, apart from the RTL. It selects a run by plusargs.

===================================  ==================================================
Run                                  Content
===================================  ==================================================
``+test=workload``                   full-rate 2x2, 4x1 and 1x4 stamps with serpentine
                                     turns and mixed primitive sizes, prints
                                     ``FIGURE samples_per_cycle`` and
                                     ``FIGURE hit_latency_cycles``
``+test=quarter``                    quads at a quarter of peak rate, for power
``+test=idle``                       clock running without traffic, for power
``+test=misses``                     dirty evictions, a victim hit by an older quad in
                                     flight, fill then lowering update then read back,
                                     same-line read after eviction, a flush while
                                     misses wait for the eviction buffer, sixteen new
                                     lines per tile after an invalidate, each read once
``+test=functions``                  all eight functions with forwarding one, two and
                                     three quads apart, fill just after an update
``+test=planes``                     plane reloads and load-only beats
``+test=apb +then=apb_core_reset``   registers, errors, flush and invalidate, both
                                     in one write, then accesses around core
                                     resets: writes to ``CONTROL`` and
                                     ``COMMAND`` first sampled at the second
                                     ``pclk`` edge after the fall, resets of
                                     one to three edges under back-to-back
                                     accesses, and a second set-up phase after
                                     a first transfer that is refused, held or
                                     taken, at ``pclk`` 5 ns and 1.013 ns
``+test=core_reset``                 ``rst_n`` alone at random phases in mid-traffic,
                                     low at one to four edges only, between a request
                                     and its first beat, in mid-write, twice before a
                                     slow read returns, and an access in the first
                                     cycle after
``+test=apb_reset``                  ``presetn`` alone in mid-traffic, with an access
                                     in the first cycle after
``+test=backpressure``               random stalls, one-cycle pulses and long highs on
                                     every ready input, every ready raised only in the
                                     cycle after its valid, and a miss in one tile
                                     with later stamps that hit in the seven others
``+test=random +seed=1``             random traffic
``+test=latency``                    serpentine walks, repeated stamps and diagonal
                                     groups against the latency formula of the
                                     interface specification
===================================  ==================================================

Release 1.2 adds the counter's cases to these runs rather than new runs,
because sign-off takes the twelve above. ``workload`` and ``random`` read
``SAMPLES_PASSED`` after ``STATUS.idle`` and compare it with the scoreboard's
count of passing samples, and read it in traffic, accepting exactly the values
that the read window allows. A write to the register must leave it unchanged
without an error, 0x24 leaves the list of unmapped offsets, and ``core_reset``
and ``apb_reset`` read it in the first cycle after each reset alone.

``FIGURE samples_per_cycle`` is taken over the all-hit stretch of the workload
and must be 16. ``FIGURE hit_latency_cycles`` is the longest hit latency, waits
included, in traffic within the stated bound, with no miss ahead in the tile,
no backpressure on the result port and no bound reports waiting, and it must
be at most 16.

Sign-off runs on both levels. Scripts of the project add a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across both levels at SS and FF
(with hold on the ``ram_`` and ``fd_`` paths), the floorplan check
``scripts/check_floorplan.tcl`` (cache orientation, pin sides, utilization),
the IR-drop analysis of the top with the tile loads above, and the power
ratios.

RTL freeze
----------

The RTL was frozen at commit 6f3b251. Every later change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, and the
commit that makes it names that reason. The tile's root clock gate (commit
eab1e2a) is such a change, made for the power ratios that run 016 found
failing. Release 1.1 (commit cf9dd96) kept release 1.0's RTL, and release 1.2
(commit 43bc3ce) changed it only through a patch applied by its ECO stage.
From commit 17b52f6 on, ``rtl/``, ``model/`` and ``tb/`` hold release 1.2's
design, with that patch folded in, and the ECO stage has left the checkout.
The APB exchange (commit 44e59f6) changed after that, because accesses that
ended with the error around a core reset still took effect (run 036).

Release 1.2: samples-passed ECO
-------------------------------

Release 1.2 (commit 43bc3ce, run 030) changed the routed top of release 1.1
(commit cf9dd96, run 027) by a functional ECO, the way a block is changed once
its database is frozen. At that commit the RTL, testbench, constraints, flow and
synthesis script of release 1.1 stayed unchanged, the change was a patch in
``eco/`` that make applied to a copy of the design under ``build/``, and a
scripted ECO stage worked on release 1.1's routed top database. The tile was not
touched, and its GDS and views are those of release 1.1. This section describes
that release as built. The patch now stands in the sources, and the ECO's
scripts and its configuration ``zrop_eco`` are found only at commit 43bc3ce,
from which release 1.2 rebuilds.

Change to the RTL
~~~~~~~~~~~~~~~~~

The patch changed four modules of the top. It added 51 flops on ``clk`` and
none on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Change
   * - ``zrop_result_collector`` (``u_results``)
     - Counts the set mask bits of each valid lane of its output register
       (3 bits a lane) and loads the four lane counts whenever the register
       is loaded. A phase bit toggles at each load of a full register, which
       is a transfer on ``res_``. At the next edge the sum of the lane counts
       of a transfer is registered as ``passed`` (5 bits, 0 otherwise). The
       collector is idle only once the phase has been seen. 19 new flops.
   * - ``zrop_registers`` (``u_registers``)
     - Adds ``passed`` into the 32-bit ``SAMPLES_PASSED`` at the next edge,
       returns it at index 9 of the read multiplexer, and holds
       ``STATUS.idle`` low while ``passed`` is not 0. The low five bits take
       the sum, and the upper 27 an increment chosen by its carry, so that
       ``passed`` meets only a five-bit adder after crossing the die. 32 new
       flops.
   * - ``zrop_apb`` (``u_apb``)
     - The decode maps offsets up to 0x24.
   * - ``zrop``
     - Connects the five ``passed`` nets.

Splitting the count between the two edges keeps each of them short. A single
16-bit count before ``passed``, and a plain 32-bit adder after it, each missed
setup by 120 to 440 ps in the first trials of the stage.

``res_ready`` still drives only the load enables of the output register and
the skid entry. The count reaches the counter two edges after the transfer,
which the interface specification gives with the read window. The counter sits
beside ``QUADS`` to ``EVICTIONS`` in ``u_registers``, so only the five
``passed`` nets cross the die, where a counter beside the collector would send
its 32 read-data bits across it. The register is RO, so the ECO adds no write
path and no ``pclk`` flop, and ``apb_wdata[10:2]`` stay unread (review finding
E1).

ECO stage
~~~~~~~~~

The stage (``make eco`` at commit 43bc3ce) saved a database after each step and
started again from the first step whose inputs' content changed. Its steps
were:

1. Check that the start database's final netlist is byte for byte release
   1.1's (MD5 ``707bf5ed4467``). The stage stops if it is not.
2. Synthesize the patched top with the synthesis script of release 1.1, in the
   patched copy ``build/eco/tree``.
3. Find the new and changed registers (``eco/eco_plan.py``). Registers are
   matched by name. A register counts as changed when its next state, with its
   clock gate's enable as a hold, differs from release 1.1's synthesis in
   random simulation, and every other register is proved unchanged by a SAT
   solver on the two netlists' cones. The patch adds 51 registers and changes
   99 (``response_data`` of the read multiplexer, ``STATUS.idle``, and the
   APB unit's registers whose decode or load enable reads the offset), and it
   changes the enables of two inferred clock gates of the APB unit.
4. Copy the fan-in cones of the new and changed registers into the routed
   database (``eco/logic.tcl``), reconnect the changed registers' inputs and
   the two gates' enables, and sweep the gates left without a load. A buffer
   beside each start register that the copied cones read takes the new loads
   off the register's own net.
5. Place the new cells next to their loads with every start cell locked, and
   remove only the fill and decap cells under them.
6. Clock the new flops (below).
7. Create the new flops as scan flops and splice them into chain 0.
8. Reroute the touched nets incrementally, then fill (``eco/route.tcl``).
9. Repair slew, setup and hold on the new cells only, with every start cell
   held, and route what the repair changed (``eco/repair.tcl``). Any start
   cell that the repair resized is named in ``build/eco/resized.tsv``.
10. Write the DEF, GDS and netlist, pictures of the ECO area, and the list of
    removed, resized and added clock cells with their reasons for the
    ``except`` list of sign-off's ``[frozen]`` table
    (``build/eco/final/frozen_except.toml``, written by
    ``eco/frozen_except.py``).

``make equiv-eco`` proved the final netlist of the stage equal to the patched
RTL, beside sign-off's ``equiv`` and ``rtl`` checks.

The stage copied the whole fan-in cone of each of the 99 changed registers,
522 gates, and put 355 buffers on the start registers that those cones read,
although the function changed only one leg of the read multiplexer, the APB
decode and the ``STATUS.idle`` term. It met its goal of at most 2,000 added
cells with 1,013, but it is not a minimal patch. A metal-only change was not
open to it either, because no release has spare cells (review of release 1.2).

The new cells sit next to the cells they drive. In release 1.1 the collector's
output register lies in the spine east of the middle (about x = 360 um, y =
190 um), and ``QUADS`` to ``EVICTIONS`` with the read multiplexer lie in the
spine under the pin edge of ``u_tile2`` (about x = 245 um, y = 200 um). The five
``passed`` nets run between the two, about 115 um. In run 028 the counter and
its copied read multiplexer sit at x = 217 to 245 um, y = 204 to 226 um, and
the collector's new cells at x = 216 to 370 um, y = 186 to 221 um, drawn in red
in the pictures below (``make eco-pictures``). A column of copied APB gates runs
up the channel between ``u_tile1`` and ``u_tile2`` to the APB pins.

.. figure:: images/eco_top.png
   :width: 100%

   The ECO'd top of release 1.2, run 028, with the ECO's cells in red and the
   SRAMs and tiles in blue. Fill, taps and wires are left out.

.. figure:: images/eco_u_registers.png
   :width: 100%

   The ECO area of ``u_registers``: the counter, its gates and the copied read
   multiplexer, run 028.

.. figure:: images/eco_u_results.png
   :width: 100%

   The ECO area of ``u_results``: the lane counts, the phase bits and
   ``passed``, run 028.

Clock and scan of the new flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new flop is on ``clk``. Synthesis puts the counter's flops behind two
inferred gates, the low five bits enabled while ``passed`` is not 0 and the
upper 27 while the low bits carry. A single ICGx1 would give about 140 ps of
slew into 32 flops at the typical corner against sign-off's 60 ps, and hanging
the flops on an existing leaf would add about 13 ps to every sink on it. Each
gate therefore takes its clock off the free-running leaf nearest to it, the
low gate drives its five flops directly and the upper gate drives two buffers
of 14 and 13 flops, and both scan enable pins are connected to ``scan_en``
like every other gate's (review finding E2).

In the collector, the phase bit and the twelve lane-count bits share the
inferred gate of the output register (``clockgate$_315``), whose flops are
port registers. The stage gives them a copy of that gate, placed beside it on
the same leaf with the same enable, and a trunk buffer beside the copy drives
the wire to a buffer among the 13 flops, so the port registers' clock net keeps
its load. The six free-running flops (``counted_phase`` and ``passed``) take
one buffer off their nearest free leaf (``clknet_leaf_63_clk``), so that leaf
gains one pin. The stage adds eight clock cells, all listed under the
``[frozen]`` exception with their reason.

The new flops are created as scan flops and spliced into chain 0 at one link
between two top ``clk`` flops (in run 028, between ``u_read.miss_tag[21]`` and
``u_read.miss_tag[20]``), in order of their clock nets, so that only the links
between nets see skew. Chain 0 takes them because the tile chains' shares of
top flops are fixed. It grows from 4,126 to 4,177 flops. The stage fails on a
link whose two flops have different clocks, because hold between ``clk`` and
``pclk`` is not timed in mode ``shift`` (review finding E1), and ``make
eco-link-check-fails`` shows the check failing on a netlist with one link from
a ``pclk`` flop into a ``clk`` flop. The integration notes give every chain's
length.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO'd top was signed off as level ``zrop_eco`` in
``signoff/zrop_eco.toml``, with the top module still ``zrop``. Its limits file
held every limit and goal of ``zrop`` and a goal of at most 2,000 added cells.
Its synthesized netlist was the patched top's, its testbench the patched one,
and it used the same tile views, power window, supply bumps, crossings and
allowances as ``zrop``. Its ``[frozen]`` table took release 1.1's routed top as
the start and kept the ports, the pins and their order, the outline, the
placement of every start cell and the clock tree, with the stage's list under
``except``. From commit 17b52f6 on, ``zrop`` signs off the sources, which are
release 1.2's design, through the project's own flow.

The table gives the ECO's figures beside those of release 1.1. Run 028 records
the stage, run 029 the sign-off record of release 1.2 and run 030 its release.

=====================================  ==================  ==============================
Figure                                 Release 1.1         Release 1.2
=====================================  ==================  ==============================
cells added (goal at most 2,000)       --                  1,013
cells removed                          --                  242 (swept)
cells resized                          --                  0
cells moved                            --                  0
nets rerouted                          --                  2,189
``except`` entries by class            --                  301: 242 swept, 8 clock, 51 sinks
setup at SS, ``func`` / ``shift``      +6.4 / +7,803.9 ps  +6.9 / +7,799.9 ps
hold at FF, ``func`` / ``shift``       +10.9 / +10.9 ps    +12.0 / +12.0 ps
flat setup at SS / hold at FF          +12.4 / +6.9 ps     +12.3 / +6.9 ps
idle / quarter rate of full load       8.1% / 37.7%        8.2% / 37.7%
static IR drop, VDD / VSS              1.11% / 1.12%       1.11% / 1.12%
die                                    142,227 um2         the same, kept by ``[frozen]``
=====================================  ==================  ==============================
