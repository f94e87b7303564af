003 Tile placement
==================

The tile was taken from its synthesized netlist through the floorplan and
global placement with ``make zrop_tile-place``, at the slow corner with the
derates and uncertainty of ``constraints/zrop_tile.sdc``. The outline is the
plan's first estimate, 95.04 x 64.8 um with the long side on the spine edge.
Each run was judged at placement, after timing-driven placement, one
``repair_design`` and one setup repair.

The first run met timing with room to spare, but the setup repair sized for
margin on paths that already met and moved 5,301 cells to another threshold
voltage, most of them to SLVT::

   [INFO RSZ-0051] Resized 6279 instances: 710 up, 0 up match, 268 down, 5301 VT

That left 29.7% of the cells in SLVT, over the specification's 28% cap and the
plan's 20% at placement. The placement repair now runs with
``-skip_vt_swap``, so that the SLVT cells are the ones synthesis chose and
those that sizing picks. Slack stayed the same.

The scan shift simulation of a later stitched netlist then failed with every
bit unknown at ``scan_out``::

   chain 0: length 2931, 256 bits compared, 0 wrong, 256 unknown, first bad at cycle 2931, FAIL

The clock gates that synthesis infers have their test enable tied low, so
their 427 gates stayed closed in shift and the flops behind them never
loaded. The floorplan step now joins the test enable of every clock gate to
``scan_en`` after the flop swap, and the floorplan check traces every SE pin
of a scan flop or clock gate back to ``scan_en``. On the old layout that check
gives ``FAIL scan: ... 427 scan enables not driven true from scan_en``. With
the fix the chain shifts through: ``chain 0: length 2932, 256 bits compared,
all out after exactly 2932 cycles, PASS``.

================================  ============  =============  ===========
Figure                            first run     -skip_vt_swap  gates joined
================================  ============  =============  ===========
synthesized cells                 22,513        22,513         23,098
placed cells                      23,771        23,702         23,770
placed utilization                58.12%        58.45%         58.72%
SLVT share                        29.7%         22.0%          23.6%
worst setup slack (SS)            +37.5 ps      +37.9 ps       +43.9 ps
scan flops on the chain           2,931         2,931          2,932
================================  ============  =============  ===========

The failing shift simulation ran on a netlist between the second and third
columns (22,760 cells, 23,946 placed, 58.70%, +56.1 ps). The third column is
on a later netlist of the same RTL work. The floorplan check passes on it
(outline, utilization, keep-outs, 619 pins on their stretches of the south
edge, one chain of 2,932 flops, layers up to M6). With the clock tree and
routing the same netlist reached 59.57% and +24.4 ps, with hold at +10.0 ps
and no router violations.

Not checked here: hold at placement (clocks are ideal), routability of the
``ram_`` stretch from the top side, and the outline against a final netlist,
since the RTL is still changing.
