005 Top synthesis with the tile's timing view
=============================================

The top was synthesized again on 2026-12-21 after its bound merger, result
collector, read unit and eviction buffer had changed (commit 169778a, with the
top RTL not yet committed). It was built twice: as ``make synth-top`` builds it,
with each tile a black box whose outputs are guessed at 0.4 of the period, and
with the slow view of the placed tile (``TILE_LIB=build/zrop_tile/views/zrop_tile_ss.lib``).

With guessed tiles, synthesis keeps the multiplexers of most stores that tile
outputs enable, and misses the clock::

   Note: [SEQ-011] module zrop: 717 clock gates for 4770 bits, of which 0 keep a multiplexer; no gate for 257 bits in small sets and 4362 with a late or untimed enable
   Note: [FLOW-040] 42417 cells, 11025 of them registers, area 18211.7; the clock of 889 ps is missed by 65 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

With the tile's view the same enables are timed and gated::

   Note: [SEQ-011] module zrop: 1617 clock gates for 10568 bits, of which 0 keep a multiplexer; no gate for 158 bits in small sets and 0 with a late or untimed enable

======================  ============  ===========
Figure                  Guessed tile  Tile view
======================  ============  ===========
cells                   42,399        32,499
area (um2)              6,516.2       5,692.3
SLVT share              9.1%          1.0%
flops                   11,025        11,025
flops behind gates      43.3%         95.9%
slack, estimate (ps)    -65           +1
worst slack, raw (ps)   -79.3         -84.9
TNS, raw (ps)           -13,542.6     -27,498.9
======================  ============  ===========

The top's synthesis should read the tile's slow view as soon as the flow writes
it (``TILE_SYNTH_VIEW`` in the physical flow section of the Makefile). Even so,
the top holds 32,499 cells against the 17,000 of the plan, because the bound
merger alone holds 4,151 flops. The early sign-off of the new netlist, with the
tile taken without views, passed sdc (21/21), constrained (12/12) and
exceptions (3/3).
