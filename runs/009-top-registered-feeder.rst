009 Top with the registered feeder
==================================

The top was synthesized again on 2026-12-21 with the tile's slow view, on the
RTL in which every tile input comes from a top register and the tile registers
its reset (commit fe4416e with that RTL not yet committed). Synthesis gave
36,873 cells and 13,696 flops, against 32,266 and 11,028 before. The top was
then placed, clocked and routed with the floorplan of run 007 and the tile of
run 008.

Extraction
----------

The first routing reported -94.9 ps on ``u_read.fill_data`` into
``u_cache7.u_ram``, while a fresh session on the same database reported -3.0
ps, with almost no wire load anywhere. The extraction in the flow did not reach
the timer: timing kept the global-route estimates in the stage's own session
and saw no wires in a new one. Every extraction in the flow (routing, ECO and
the tile's views) now writes its SPEF and reads it back, which also leaves the
SPEF for the hand-off. With the wires in, the tile's view gives a clock
insertion of 130.4 ps, where it gave 98.0 ps without them.

SRAM clocks
-----------

Each SRAM's early clock buffer stood beside its tap of the register tree and
drove up to 150 um of wire to the SRAM pin. The pins saw slews of 73 to 180 ps
at the slow corner, over the 60 ps that sign-off allows on clock pins at the
typical one, and their arrivals missed the target by up to 100 ps. The buffer
now stands at the SRAM pin, with the long wire ahead of it:

=========================  =================  =================
SRAM clock pins (SS)       buffer at the tap  buffer at the pin
=========================  =================  =================
slew                       73 to 180 ps       64 to 65 ps
arrival against target     -31 to +100 ps     -24 to +57 ps
=========================  =================  =================

The ECO stage (re-extraction, setup and hold repair, incremental routing) then
took the routed top from -40.3 ps to -11.1 ps. The hand-off now comes from it.

===========================  ==============  ==============  ==============
Top                          routed          SRAM buffers    ECO
                                             at the pins
===========================  ==============  ==============  ==============
worst setup slack (SS)       -11.1 ps        -40.3 ps        -11.1 ps
total negative slack         -180 ps         -524 ps         -31 ps
worst hold slack             +4.2 ps         +5.3 ps         +10.5 ps
cells                        71,231          71,603          73,004
utilization                  53.85%          53.91%          53.99%
router violations            0               0               0
===========================  ==============  ==============  ==============

The placed top passes the floorplan check at 53.41%, with chains of 13,588 and
108 flops, and the early runs pass on both placed levels (tile: sdc 20/20,
constrained 19/19, exceptions 3/3; top: sdc 21/21, constrained 19/19,
exceptions 3/3). ``make zrop-final`` writes the top's GDS with the tile's own GDS in
its eight places and the SRAMs empty, since the kit has no layout for them.

What remains
------------

After the ECO five endpoints miss::

   scan_en -> u_tile7                              -11.1 ps
   u_bounds.zcull_zmin[31] -> zcull_zmin[31]        -6.5 ps
   u_bounds.zcull_zmin[30] -> zcull_zmin[30]        -3.9 ps
   u_bounds.zcull_zmin[20] -> zcull_zmin[20]        -3.4 ps
   scan_en -> u_tile3                               -2.8 ps

``scan_en`` is timed only in the flow, since sign-off holds it steady. Its
spine wire took 240 ps of the 250 ps budget, but the tiles' clock pins arrive
58 ps ahead of their target after routing, because the tree was balanced on
estimated wires. The ``zcull_`` output registers sit at their pins, but they
are clocked 25 ps ahead of the mean arrival, and the output hold check against
that mean put three hold buffers (118 ps) on each port's path.

The eviction and read addresses from ``u_registers.pitch`` met after routing,
but they missed by 50 to 98 ps at placement and the tree, and stay for the RTL
to pipeline. The bound merger's ``first_max`` to ``pair_stage_max`` missed by
40 ps in one routing and met in the others, and it sets the top's speed
together with the ``zcull_`` outputs. ``u_registers`` now stands in the north
band beside the APB block, 100 um from the address logic that it feeds.

Not checked here: sign-off of the top, flat timing of both levels, and the
clock pins at the typical corner.
