026 Sign-off record of release 1.1
===================================

The flow of run 025's build K2, with the unit clock gates taken out again,
was signed off in the working tree at commit bfa1cc7 on 2026-12-22. ``make
signoff SIGNOFF_FLAGS=--record`` ran from 19:56 to 20:53 (57 minutes), with
``make ci`` in a clean clone beside it. The tile had been rebuilt from the
changed flow scripts and its final netlist was byte for byte that of release
1.0 (MD5 ``e18b89bf182f``). The top's final netlist equals build K2's (MD5
``707bf5ed4467``).

Sign-off
--------

::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures to ``runs/signoff.csv`` (commit cf9dd96) and
compared none, so ``record`` stands as not applicable. The tile changes only
in its power figure, 7.528 mW over the all-hit stretch against 3.565 mW over
the whole workload run. The top's changed figures:

====================  ===========  ===========
figure                release 1.0  this run
====================  ===========  ===========
die_area_um2          146,836      142,227
core_area_um2         145,140      140,558
cell_area_um2         11,801       8,987
setup_slack_ns        0.006687     0.006391
hold_slack_ns         0.009435     0.010863
wire_length_um        1.2498e+06   1.2994e+06
power_mw              106.25       138.29
====================  ===========  ===========

Setup at SS in mode ``func`` is 0.3 ps below release 1.0's. Hold at FF, the
flat timing across both levels (+12.4 ps setup at SS, +6.9 ps hold at FF in
both modes, against +7.0 and +2.7) and the share of SLVT cells (13.0% over
both levels against 12.9%) are as good or better.

IR drop and power
-----------------

Both levels now take power over the workload's all-hit stretch, 2,990.15 to
5,720.27 ns, and the top loads each tile with the 7.528 mW of the tile's own
run, where it had a hand-copied 4.06 mW before.

=====  ========  ========  =======
level  VDD       VSS       limit
=====  ========  ========  =======
tile   0.28%     0.27%     0.5%
top    1.11%     1.12%     2.5%
=====  ========  ========  =======

The worst drops were 1.99 mV and 1.91 mV in the tile and 7.77 mV and 7.84 mV in
the top, 1.40% over both levels at most. The top's sign-off power of
138.29 mW holds its own cells (15.47 mW), the eight tiles (60.23 mW) and the
ten SRAMs (62.58 mW, from their typical Liberty alone). The own power check
(``scripts/power_ratios.tcl``, below) gives the top's own cells 14.37 mW and
the SRAMs 31.67 mW over the same stretch. The two SRAM figures differ by a
factor of two, and the cause was not looked into. Both rest on typical-only
views and are estimates, and the grid was judged with the higher one.

The own check on the final netlists with extracted parasitics, typical
corner, standard cells:

===============  ======  ============  =========  ===========  ==============
level            idle    quarter rate  full load  idle / full  quarter / full
===============  ======  ============  =========  ===========  ==============
release 1.0      5.896   28.878        77.729     7.6%         37.2%
this run         6.021   27.922        74.155     8.1%         37.7%
===============  ======  ============  =========  ===========  ==============

The limits of 15% and 40% hold. Full load fell by 3.6 mW with the buffers, but
idle rose by 0.13 mW, almost all in the clock (4.076 mW), so both ratios rose
and miss the aims of 5% and 35%. The unit clock gates that were to cut the
idle clock are not in this release (run 025).

Own checks
----------

Every own check passed: Vt mix and gating (SLVT 13.03% of 252,260 cells, flops
behind gates 97.88% of 37,226), the four-state reset check on RTL and
netlists (88 of 88 each), the scan shift through every chain (tile 2,934
flops; top chains of 4,126, 108 and 8 x 4,124), flat timing in both modes and
the power ratios. The assertion bench passed its twelve tests with no failed
assertion, and the three survivor proofs passed (31, 36 and 72 s).

CI
--

``.ci/run`` in a clean clone of commit 7062f5d, with an empty HOME and
``CI=true``, passed in 564 s (9.4 minutes) beside this run.
