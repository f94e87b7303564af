008 First whole sign-off of the tile
====================================

The tile was rebuilt on 2026-12-21 from the RTL that registers its reset at the
port and raises the result and bound credits to 6 (commit fe4416e with that RTL
not yet committed), with the budgets of run 007, and handed off with
``make zrop_tile-final zrop_tile-views``: DEF, netlist, GDS, LEF and the slow,
typical and fast timing views. The routed tile met +20.0 ps of setup and
+10.0 ps of hold in the flow, at 61.67%, with no router violation.

``signoff run signoff/zrop_tile.toml --out build/signoff-tile`` took 32 minutes
and ended::

   SIGNOFF FAIL zrop_tile (not signed off): 3 passed; failed: equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions; open: bench, coverage, mutants, gatesim, structure, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

Every check in the failed list failed on its pending row alone, which nothing
failed under any more. The layout, timing and logic checks pass on their own
items:

==================  ===========================================================
Figure              Value
==================  ===========================================================
setup slack         +26.9 ps (func, SS), +9.14 ns (shift, SS)
hold slack          +8.1 ps (func, TT), +8.6 ps at SS, +9.3 ps at FF
clock latency       147.8 ps at SS, skew 14.2 ps, slew 29.2 ps
placed cells        25,564, 61.67% of the core
DRC                 0 markers outside the 12 rules that stock blocks break
LVS                 pass (metal and vias traced to the cells' pins)
power               3.98 mW on the workload, IR drop 0.34% (limit 1%)
equivalence, RTL    pass; 218 of 9,109 compare points rest on random cycles
==================  ===========================================================

What still fails:

================================  ==============================================
Item                              Figure and cause
================================  ==============================================
bench                             5 of 12 runs: hit latency 17 to 19 cycles
                                  against 16 (functions, planes, apb_reset,
                                  backpressure, random seed 1)
coverage, mutants                 not measured while ``functions`` fails
gatesim                           24 of 24 netlist runs: the same 5, and from the
                                  seed-3 and all-ones starts the other 7 stop at
                                  1.333 ns on a write beat from ``mem_wr_valid``'s
                                  start value, before the synchronized reset
                                  reaches it (address d968b1c7)
structure: unread_input           ``fd_plane[127:125]``, reserved in the plane
                                  word
electrical: port_buffers          135 ports meet logic with no buffer
record                            no row in ``runs/signoff.csv`` yet
================================  ==============================================

The reserved plane bits are now listed under ``[[allow]]``, and the placement
puts a buffer on every port (307 inputs and 308 outputs). The rebuilt tile
routed at +16.0 ps and +10.1 ps of hold, 61.48%, with no router violation, and
``--only structure,electrical,slack,placement,routing`` passed the two items
on it. The testbench failures belong to the RTL and the testbench. The record
row needs the next whole run with ``--record``.

Not rechecked on the rebuilt tile: drc, lvs, power, ir and the logic checks,
which passed on the tile before the port buffers. The tile's view gives a mean
clock arrival of 98.0 ps, while sign-off measures 147.8 ps with the driver of
the clock port, and the top aims the tiles' clock pins by the first.
