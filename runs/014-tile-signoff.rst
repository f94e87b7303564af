014 Whole sign-off of the tile on its new outline
================================================

The tile was signed off on 2026-12-21 from commit 6f3b251, with the routed
tile of run 012 (95.04 x 68.04 um) and the testbench that holds hit latency to
the bound-port condition. ``signoff run signoff/zrop_tile.toml --record --out
build/signoff-tile`` took 28 minutes and ended::

   SIGNOFF OPEN zrop_tile (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every check but the mutants passed, the testbench, coverage and the gate-level
runs among them. The run wrote the tile's figures to ``runs/signoff.csv``.

==================  ==========================================================
Figure              Value
==================  ==========================================================
setup slack         +28.8 ps at SS, +162.4 ps at TT, +199.4 ps at FF (func)
hold slack          +12.2 ps at SS, +10.6 ps at TT, +9.5 ps at FF
clock               latency 146 ps at SS, skew 12.9 ps, slew 25.2 ps
placement           25,689 cells, 58.73% of a 95.04 x 68.04 um die
routing             0 router violations, 0 DRC markers beyond stock rules
power, IR drop      4.06 mW on the workload, drop 1.88 mV (0.27%)
testbench           12 of 12 runs, 16.0 samples per cycle, hit latency 14
coverage            98.6% of lines, 95.9% of branches
gate-level runs     24 of 24 (synthesis and final netlists, four starts)
mutants             control draw 17 of 20 (85%); all-module draw 23 of 30
                    (76.7%, 26 needed)
==================  ==========================================================

The seven survivors of the all-module draw are corner cases of the evaluator
lanes (a NaN in coefficient c, subnormal and leading-zero positions, the sign
of a term in lane 1, the survivor of the three-term sum) and the replacement
step under a pending invalidate. Each needs a directed case in the testbench,
and the miss stands in ``signoff/pending`` until those cases catch them.
