015 Whole sign-off of the top on the tile's new outline
======================================================

The top was signed off on 2026-12-21 from commit 6f3b251, with the routed top
of run 012 (its third build), the tile's views and GDS of run 012 and the
tile's report of run 014. ``signoff run signoff/zrop.toml --record --out
build/signoff-top`` took 78 minutes and ended::

   SIGNOFF FAIL zrop (not signed off): 26 passed; failed: ir; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

==================  ==========================================================
Figure              Value
==================  ==========================================================
setup slack         +9.0 ps at SS, +81.2 ps at TT, +116.8 ps at FF (func)
hold slack          +27.9 ps at SS, +17.0 ps at TT, +10.3 ps at FF
clock               latency 368 ps at SS, skew 35.5 ps, slew 33.4 ps, port
                    skew 16.8 ps
placement           72,347 cells, 54.46% of a 468.288 x 299.16 um die
routing             0 router violations, 1.25 m of wire
DRC, LVS            pass, with the SRAMs as their LEF pins
power               109.0 mW on the workload, 91.1 mW of it in the SRAMs and
                    the eight tiles
testbench           12 of 12 runs; coverage 99.7% of lines, 98.5% of branches
gate-level runs     24 of 24
mutants             control draw 19 of 20 (95%); all-module draw 24 of 30
                    (80%, 26 needed)
IR drop             2.86% on VDD (20.0 mV), 3.12% on VSS (21.8 mV); limit 2%
cells, all levels   224,545 logic cells (37,329 in the top and eight tiles)
==================  ==========================================================

IR drop
-------

The drop was computed for the first time with the supply points on the M9
straps and each tile loaded with the 4.06 mW of run 014. Binned by 50 um
squares, the worst drop lies at the two plane-buffer SRAMs on the west edge
(20.0 mV on VDD and 21.8 mV on VSS at ``u_plane.u_ram_lo``). Their region is
fed by one column of bumps at x = 7.68 um (VDD) and 26.68 um (VSS), and their
pins reach the grid only through M5 straps of 0.12 um at a 5.4 um pitch. The
spine between the tile rows reaches 12 to 14 mV, and the south edge 15.7 mV on
VSS, so the grid is near the 2% limit (14 mV) across the die as well. The
average drop is 5.8 mV (0.83%). The fix is a denser grid above M6 over the
spine and the west edge, or bumps at a finer pitch, with a new layout.

Mutants
-------

At the top the draw spans the top's and the tile's RTL, and a mutant in the
tile is built into all eight copies. Two survivors are in the top (the APB
start condition while a transfer is busy, and bit 18 of the line-address
product in the eviction path) and four in the tile (a tag bit, the update
flag of function 0 with the plane's write bit, and two evaluator bits).

Levels
------

``levels`` is open because the tile's last whole run (run 014) ended SIGNOFF
OPEN on its mutants. The tile's testbench has since caught 29 of 30 of its
draw (commit d40876e), which a new whole run of the tile would put on record.
