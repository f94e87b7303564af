021 Clean sign-off of both levels
=================================

Both levels were built from a fresh clone of commit f907e50 with ``make
signoff SIGNOFF_FLAGS=--record``, in an empty build folder, on 2026-12-22.
Beyond run 020's sources the commit compiles each test of the testbench as a
function of its own, and carries no change to RTL, constraints or flow
settings. The whole target took 56 minutes (05:22 to 06:18): synthesis and
the tile's flow to its views, then the tile's sign-off beside the top's flow
to GDS, then the top's sign-off beside the own checks.

Flow
----

The final netlists are byte for byte those of run 020 (tile ``e18b89``, top
``418485``, first digits of their MD5 sums), so the flow table of run 020
stands for this build. The record check wrote the same figures as run 020 at
both levels, and added the top's power (106.25 mW), which run 020 had lost.

Sign-off
--------

The tile's run ended::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and the top's run, started once the tile's had ended, ended::

   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =====================  =====================
Figure                      zrop_tile              zrop
==========================  =====================  =====================
Setup, func, SS             +26.9 ps               +6.7 ps
Hold, func and shift, FF    +8.4 ps                +9.4 ps
Setup, shift, SS (10 ns)    +9,137.9 ps            +7,798.8 ps
Static IR drop, VDD         0.150% (limit 0.5%)    1.075% (limit 2.5%)
Static IR drop, VSS         0.201% (limit 0.5%)    1.078% (limit 2.5%)
Power (sign-off's own)      3.56 mW                106.25 mW
Coverage, lines/branches    98.6% / 98.6%          99.7% / 99.6%
Mutants, all/control        29 of 30 / 16 of 20    28 of 30 / 20 of 20
Die                         95.04 x 68.04 um       483.84 x 303.48 um
==========================  =====================  =====================

The top's ``ir`` and ``levels`` checks, which run 020 could not judge, passed.
Its worst drop on both rails lies at the upper plane-buffer SRAM on the west
edge (``u_plane.u_ram_hi``), 7.5 mV. The tile's and top's worst setup paths
are those of run 020 (``u_lane0.operand_dx`` into ``stage1_a_field``, and
``u_bounds.first_valid`` into ``u_bounds.turn``).

The longest checks of the top were DRC (1,832 s), mutants (1,637 s), routing
(1,446 s), the SDC group (1,229 s) and IR (1,179 s), which ran side by side.

Own checks
----------

================================  ==========================================
Check                             Result
================================  ==========================================
Vt mix and gating                 SLVT 12.9%, flops behind gates 97.9%: pass
four-state reset check            RTL and netlist, 88 outputs each: pass
scan shift                        tile 2,934 flops; top ten chains: pass
flat timing, func                 setup +7.0 ps (SS), hold +2.7 ps (FF): pass
flat timing, shift                hold +2.7 ps (FF), ram_ +62.5, fd_ +63.4 ps: pass
power ratios                      idle 7.6%, quarter rate 37.2%: pass
================================  ==========================================

Mutant survivors
----------------

The draw is that of run 020. Tile: 27 (unobservable, run 017), 94 (the
queue's read select of the second lane's operand A), and 96, 101 and 106,
which hold a clock gate's enable at 1. Top: 1 (proved unobservable) and 15
(bit 9 of the survivor normalizer's exponent in ``u_tile4``'s second lane).
Both levels meet their mutant bars with them.

Not run here
------------

``make views`` and the ``--release`` runs were not made on this build. CI was
not run in this clone.
