007 Boundary budgets, tile views and the north band
===================================================

These runs were made on 2026-12-21 on the RTL of commit fe4416e, before the
feeder and tile reset changes, to settle the constraints and the top floorplan.

Scan budgets
------------

After run 006 the top missed by 136 ps on ``scan_en`` into the tiles. The
top's 300 ps port delay, about 430 ps of spine wire from the pins at 320 to
400 um on the north edge to ``u_tile4``, and the 277 ps that the tile's view
asks for behind its pin add up to more than the period. The tile had been
budgeted as if the top took 500 ps in all.

The scan pins now stand at 240 to 272 um, over the middle of the tile pins
(100.8 to 411.9 um), so that the farthest tile pin is 370 um of wire away.
The top keeps its 300 ps and takes 250 ps for that wire, and the tile's
``scan_en``, ``scan_in`` and ``scan_out`` budgets are 550 ps, which leaves the
tile 312 ps for its enable tree. The APB group moved to 186 to 232 um to make
room.

In the flow ``scan_en`` is free of its case analysis, and its paths into
``pclk`` registers fell under the crossing bound of one core period. That bound
counts the whole ``clk`` tree into the launch (the port delay is taken from
the mean arrival) and none into the capture, so these paths missed by 125 ps
after the tree::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: clockgate$_1605 (rising edge-triggered flip-flop clocked by pclk)
                                -125.0   slack (VIOLATED)

Sign-off holds ``scan_en`` steady in both modes, so no such path exists there.
``constraints/zrop_flow.sdc``, which only the flow reads, leaves them out.

Output slew
-----------

Output ports have no Liberty limit, so repair had left weak drivers on some of
them (152 ps on the tile's ``rs_qy`` outputs). A design-wide limit of 150 ps
was tried first, and its buffers took the placed tile from 23,991 to 25,461
cells (59.28% to 61.01%). Both levels now set 100 ps on their outputs alone,
which cost 0.8% of the tile's area. A placement repair with a 20% slew margin
followed, after the top's routed ``res_qy[35]`` reached 111 ps. A repair of
slew and load on the global routes was also tried. On the top it added 15,893
buffers (80,390 cells after routing, against 64,758 without it) for nets that
broke no limit, so it was taken out again.

Views
-----

The tile's views are now written for the slow, typical and fast corners, each
in a session of its own from the constraints without drivers. The top's early
run needs the typical one.

================  ====================================================
Early run         Verdict
================  ====================================================
tile, placed      PARTIAL: sdc 20/20, constrained 19/19, exceptions 3/3
top, placed       PARTIAL: sdc 21/21, constrained 19/19, exceptions 3/3
================  ====================================================

North band
----------

The ``zcull_`` ports leave 311 ps inside the block, but the placer put their
registers at the top of the spine, 85 um below the pins with the north tile row
between (-43 ps at placement). Regions were tried first for the north band
(APB, synchronizers, ``zcull_`` port and skid registers) and the south band
(``mem_`` port and read entry registers). A region keeps every other cell out
of its box, so the inverter between ``zcull_valid``'s register and its pin was
placed in a channel and its wire ran through the spine and back (-141 ps).

The placement now holds the registers behind ``zcull_*``, ``apb_*``, ``rst_n``
and ``presetn`` at their pins, fixed while timing drives the placement, and
then frees them. Held in the south band as well, the ``mem_`` registers drew
741 eviction buffer registers and 1,456 hold buffers after them, and 599
buffers filled the channel between tiles 5 and 6. The global router then had
1,098 nets to take out of that channel over 756 tracks, and stopped. The
``mem_`` registers are left to the placer, which keeps the read entries in the
south band and the write registers in the spine, since their ports leave
418 ps inside.

==============================  ===========  ==========  ==========  ============
Top                             run 006      regions     ``mem_``    north held
==============================  ===========  ==========  ==========  ============
worst setup slack, placed       -136.3 ps    -141.3 ps   -105.4 ps   -50.9 ps
total negative slack, placed    -87.7 ns     -3.30 ns    -6.61 ns    --
worst setup slack, tree         -138.6 ps    --          --          -26.3 ps
worst setup slack, routed       -119.8 ps    --          no route    -14.6 ps
total negative slack, routed    -53.2 ns     --          --          -0.015 ns
worst hold slack, routed        +6.8 ps      --          --          +10.0 ps
cells, routed                   75,999       --          --          64,758
utilization, routed             53.60%       --          --          52.86%
==============================  ===========  ==========  ==========  ============

The last run routed with no router violation. Its one miss is ``scan_en`` into
``u_tile7`` (-14.6 ps), and the eviction address from ``u_registers.pitch``
met by 8.1 ps. One output slew was over its limit (``res_qy[35]``, 111 ps),
before the slew margin above. Its tree left the SRAM clock pins 100 ps from
their targets (``u_cache0`` 82 ps late, the plane buffer 76 to 100 ps early),
against 21 to 34 ps in run 006, which was not looked into.
