010 First whole sign-off of the top
===================================

The top was signed off on 2026-12-21 from a clean clone of commit d70f65e, with
the routed top of run 009 (its ECO stage), the tile's views and GDS of run 008,
and the tile's report of that run. The RTL of the layout is that of commit
e80497a. ``signoff run signoff/zrop.toml --out build/signoff-top`` took 55
minutes, most of it in the deck (282 of 1,410 windows) and the clock checks,
and ended::

   SIGNOFF FAIL zrop (not signed off): 3 passed; failed: equiv, rtl, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; open: bench, coverage, mutants, gatesim, structure, crossings, ir, levels, record

Every check in the failed list failed only on its own pending row, under which
nothing failed. The layout, timing and logic checks pass on their items:

==================  ===========================================================
Figure              Value
==================  ===========================================================
setup slack (func)  +0.6 ps at SS, +100.3 ps at TT, +132.4 ps at FF
hold slack (func)   +30.0 ps at SS, +17.2 ps at TT, +10.2 ps at FF
clock               latency 379 ps at SS, skew 38.4 ps, slew 31.1 ps, port
                    skew 23.2 ps
placement           73,004 cells, 53.99% of a 468.288 x 292.68 um die
routing             0 router violations, 1.26 m of wire
DRC, LVS            0 markers beyond the 15 rules that stock blocks break
power               77.3 mW on the workload, 59.3 mW of it in the SRAMs and
                    the eight tiles
equivalence, RTL    pass; 30 of 45,437 compare points rest on random cycles
goals               bench_samples_per_cycle 16.0, bench_max_hit_latency_cycles
                    15
==================  ===========================================================

The top is timed here by the tile's slow view, so the slack leaves out paths
inside the tiles. The flow's own timing of the same database read -11.1 ps at
SS (run 009); sign-off's extraction and its mean-arrival port budgets read
+0.6 ps.

What failed on its own items:

================================  ==============================================
Item                              Figure and cause
================================  ==============================================
bench, coverage, mutants          functions, backpressure and random (seed 1)
                                  fail the hit latency check, 17 to 18 cycles
                                  against 16
gatesim                           every run from every start: the tile's
                                  ``result_credit_range`` assertion fires on the
                                  start state before the reset reaches the tile
structure: unread_input           ``apb_wdata[10:2]``, bits that no register
                                  takes
crossings                         ``u_apb.wdata_seen[0]`` (pclk) to
                                  ``scan_out[1]``, which was timed on clk; and
                                  an entry for the shift mode that matched
                                  nothing
ir                                the supply points lay on no M9 strap, so no
                                  drop was computed
levels                            the tile has no passing run on its current GDS
record                            no row in ``runs/signoff.csv``
================================  ==============================================

Fixes that followed, in commits 21d9e5f and 52f1ea1: ``scan_in[1]`` and
``scan_out[1]`` are timed on pclk alone, the reserved APB bits are listed with
their reason, the shift entry is gone, and the supply points follow the straps
(VDD at 7.68 um plus multiples of 21.6 um). On the same database,
``--only structure`` and ``--only crossings`` then passed every item (9
listed unread inputs; 6 of 7 crossing items, the seventh being the pending row
that nothing failed under any more, now removed), and the early run passed with
the new constraints (sdc 21/21, constrained 19/19, exceptions 3/3). The drop has
not been computed again, because power takes half an hour of a whole run.
