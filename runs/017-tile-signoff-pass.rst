017 Tile signed off
===================

The tile was signed off again on 2026-12-21 from commit bf1cb2e, whose
testbench adds the corner planes, the victim-order test and the top-level
mutant cases of commits d40876e and 83f1cbe to that of run 014. The layout,
RTL and constraints are those of run 014. ``signoff run
signoff/zrop_tile.toml --record -j 8 --out build/signoff-tile`` took about 70
minutes beside a CI run and ended::

   SIGNOFF PASS zrop_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure of run 014 came out the same, and ``runs/signoff.csv`` did not
change. The mutants check caught 29 of 30 drawn over all modules and 17 of 20
in control logic. The one survivor of the first draw changes a leading-zero
count of a subnormal b, which the anchor's floor of 157 keeps from every
output (a SAT miter of the unpack, product and anchor logic found no
difference, and found one for a deliberately wrong count).

With the tile's report at PASS, the top's ``levels`` check passes
(``signoff run signoff/zrop.toml --only levels``), which leaves the IR drop
as the top's only miss of run 015 not answered since.
