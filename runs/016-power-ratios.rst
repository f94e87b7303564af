016 Power ratios on the final netlists
=====================================

The own power check (``make check-power`` with ``CHECK_TILE_NETLIST`` and
``CHECK_TOP_NETLIST`` set to the final netlists of run 012) simulated the
idle, quarter and workload runs of the testbench on the routed tile and top,
clock trees included, and read the activity into OpenSTA at the typical
corner without parasitics:

===========  ==========  =============  ========  ========  =======
Load         sequential  combinational  clock     total     share
===========  ==========  =============  ========  ========  =======
idle         1.84 mW     0.68 mW        12.59 mW  15.11 mW  20.9%
quarter      8.40 mW     6.55 mW        18.14 mW  33.10 mW  45.8%
workload     26.55 mW    22.31 mW       23.41 mW  72.27 mW  100%
===========  ==========  =============  ========  ========  =======

Both ratios miss: idle against 15% and quarter rate against 40%. On the
placed netlists of commit 5a1926f, without clock trees, the same check read
14.8% and 43.4%. The clock network now carries 12.6 mW at idle, most of it in
the tree above the clock gates, which runs whatever the traffic.

An experiment outside the repository synthesized both levels with clock gates
of at most 64 register bits each (``set_clock_gating -max_bits 64``), took
them through the project's floorplan, placement and clock tree stages, and
ran the same activity. It read 9.54 mW at idle, 25.84 mW at quarter rate and
66.99 mW at full load, which is 14.2% and 38.6%: gates closer to the
registers leave less of the tree running. Both levels would have to be laid
out and signed off again with that setting, with the timing of the gate
enables checked, which did not fit this session.

Causes and next step
--------------------

Power by part on the final netlists puts 11.8 mW of every load in the clock
tree and the 4,171 small clock gates that synthesis made (one gate for every
six or seven flops: 428 in each tile for 58 enables, 2,057 at the top for 388).
Their clock pins are 85 to 87% of the tree's load. The lane clock gate also
stays open 87% of cycles at quarter rate, since its enable holds through the
lane's drain. Builds taken to the clock tree stage, without parasitics, gave:

=====================================================  =====  =======  ================
Variant                                                idle   quarter  tile slack (CTS)
=====================================================  =====  =======  ================
as built                                               20.9%  45.8%    +22.6 ps
``-max_bits 64`` at both levels                        15.8%  39.7%    +21.3 ps
the same, with ICGx3 and larger barred in the layout   12.8%  36.8%    +4.1 ps
=====================================================  =====  =======  ================

The last variant meets both ratios, and its timing in the tile has to be
confirmed through routing. Both levels then need a new layout and sign-off.
