029 Sign-off record of release 1.2
===================================

The ECO'd top of trial G of run 028 was recorded in the working tree on
2026-12-23, from the build that commit 43bc3ce gives (the stage's scripts
of 43bc3ce, release 1.1's top with final netlist MD5 ``707bf5ed4467``, and
the tile of release 1.1, final netlist MD5 ``e18b89bf182f``).

The run
-------

``signoff run signoff/zrop_eco.toml --record --only
bench,size,placement,routing,parasitics,power,ir,slack,exceptions,constrained,frozen,goals``
renewed the level's figures in ``runs/signoff.csv`` (commit 43bc3ce). It ran
the checks that give the recorded figures, and every one passed::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PARTIAL zrop_eco (not signed off): 12 passed

The other checks (lock, design, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, macros, grid, DRC, LVS, corners, clocks, electrical,
sdc, levels) were not run here; they ran on the previous builds as listed
in run 028 and on this one in the release run, run 030. A ``make signoff
SIGNOFF_FLAGS=--record`` of the whole set on the previous build was stopped
once its ``parasitics`` check had failed (trial F). The tile's figures in
``runs/signoff.csv`` are unchanged, since its design is release 1.1's.

Figures of the ECO'd top against release 1.1's top (run 026):

====================  ===========  ===========
figure                release 1.1  release 1.2
====================  ===========  ===========
synth_cells           36,000       36,349
die_area_um2          142,227      142,227
cell_area_um2         8,987        9,060
wire_length_um        1.2994e+06   1.3118e+06
power_mw              138.29       138.56
setup_slack_ns        0.006391     0.006929
hold_slack_ns         0.010863     0.011969
timed_endpoints       64,294       64,504
====================  ===========  ===========

The ECO adds 1,013 cells, removes 242, resizes and moves none and reroutes
2,189 nets (goal at most 2,000 added cells). The static drop of the top is
1.11% on VDD and 1.12% on VSS (7.77 and 7.84 mV, at ``u_plane.u_ram_lo``), as
in release 1.1. Sign-off's power of the top, 138.6 mW, holds 122.8 mW of
macros: the eight tiles (60.2 mW) and the ten SRAMs (62.6 mW, 35.6 mW from
their typical Liberty and the specification's 27 mW, which sign-off adds).
