022 Release 1.0
===============

Release 1.0 is commit 2a50037. From a fresh clone of it, with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels to GDS,
ran ``signoff run --release`` at both levels and ran every own check, from
06:29 to 07:28 on 2026-12-22. ``make views`` and ``make views-check`` then ran
on the same build.

Beyond run 021's commit, 2a50037 holds the top's power in
``runs/signoff.csv`` and two testbench additions: the ``planes`` run sends
survivors just under one through both lanes of every tile, and the idle run
raises a flag for the clock gate assertions of ``make bench-assertions``. RTL,
constraints and flow settings are those of run 021, and the final netlists
are byte for byte the same.

Sign-off
--------

::

   SIGNOFF PASS zrop_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and no check left out. The record
check compared the figures with ``runs/signoff.csv`` and passed at both levels
(18 and 19 items). The figures are those of run 021 except the top's
mutants: the new ``planes`` stimulus catches top mutant 15 (bit 9 of the
survivor normalizer's exponent in ``u_tile4``'s second lane), so the top now
catches 29 of 30 over all modules and 20 of 20 in control.

==========================  =====================  =====================
Figure                      zrop_tile              zrop
==========================  =====================  =====================
Setup, func, SS             +26.9 ps               +6.7 ps
Hold, func and shift, FF    +8.4 ps                +9.4 ps
Setup, shift, SS (10 ns)    +9,137.9 ps            +7,798.8 ps
Static IR drop, VDD         0.150% (limit 0.5%)    1.075% (limit 2.5%)
Static IR drop, VSS         0.201% (limit 0.5%)    1.078% (limit 2.5%)
Mutants, all/control        29 of 30 / 16 of 20    29 of 30 / 20 of 20
Die                         95.04 x 68.04 um       483.84 x 303.48 um
Routed utilization          58.0%                  52.3%
==========================  =====================  =====================

Own checks
----------

Every own check passed, with the figures of run 021: SLVT 12.9%, flops behind
gates 97.9%, the four-state reset check on RTL and netlist, scan shift through
the tile's chain and the top's ten, flat timing (func setup +7.0 ps at SS,
hold +2.7 ps at FF in both modes), and power ratios of 7.6% at idle and 37.2%
at quarter rate. The power table from this build equals run 021's line for
line.

Views
-----

``make views`` wrote, for each level into ``build/views/LEVEL/``, the GDS
(the top merged with the tile), LEF, Liberty at SS, TT and FF, the netlist,
the SPEF and the SDC of modes ``func`` and ``shift``: 18 files, about 9
minutes with the check. ``make views-check`` read each stand-alone SDC with
the delivered netlist and SPEF in a fresh timing session::

   views_check: zrop_tile func SS setup    views 26.9 ps, sign-off 26.9 ps
   views_check: zrop_tile func FF hold     views 8.4 ps, sign-off 8.4 ps
   views_check: zrop func SS setup         views 6.7 ps, sign-off 6.7 ps
   views_check: zrop func FF hold          views 9.4 ps, sign-off 9.4 ps

and the same for mode ``shift`` (tile +9,137.9 and +8.4 ps, top +7,798.8 and
+9.4 ps), eight items, all PASS. ``make readme-picture`` drew the README
picture of run 020 again pixel for pixel.

Not run here
------------

The mutant survivors that stay in the release draw are tile 27, 94, 96, 101
and 106, and top 1. Tile 94 and top 1 have proofs under ``tests/proofs/``
(94's added after the release commit, run 023), and 96, 101 and 106 are
caught only by ``make bench-assertions`` (run 023), which is not part of
``make signoff``.
