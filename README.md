# douro-zrop

douro-zrop is the reversed-Z depth test array of one GPU memory channel, in
ASAP7 at 1.125 GHz (889 ps). It takes four quads of one primitive per cycle,
evaluates every covered sample's depth from the primitive's plane in exact
arithmetic with one rounding, tests it against a write-back depth cache and
returns a pass mask for each quad. The top level `zrop` holds the ten SRAMs,
the input stage and feeder, the memory unit, the result collector, the bound
merger and the APB registers over eight copies of one hardened tile,
`zrop_tile`, each with its queue, 16 tags, two evaluator lanes and the compare
and update stage.

![Routed top level: eight tiles in two rows, the cache SRAMs in the spine](doc/images/zrop_routed.png)

The picture is the routed top of runs 009 and 010 (`make build/zrop/final/zrop.png`,
drawn by `scripts/layout_picture.tcl` and scaled down).

**Status: not signed off.** Both levels have had a whole `signoff run` (runs 008
and 010). Each ended SIGNOFF FAIL, with every layout, timing, deck and
equivalence check passing on its own items and the misses listed in
`signoff/pending`. The figures below come from commits 52f1ea1 and 5a1926f and
the runs named beside them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on hits | 16 samples per cycle | 16.0 | sign-off of the top, run 010 (testbench `+test=workload`) |
| Hit latency | at most 16 cycles | 15 in the passing runs; 17 to 20 in three runs (missed) | run 010, testbench of commit 9dfd1ce |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | met | tile +26.9 ps, top +0.6 ps | sign-off, runs 008 and 010 |
| Hold at SS and FF, 8 ps uncertainty | met | tile +8.1 ps, top +10.2 ps | sign-off, runs 008 and 010 |
| Tile outline at 58% | 58% | 95.04 x 64.8 um reached 61.7% with tree and repair (run 008); the outline is now 95.04 x 68.04 um, 58.2% placed | runs 008, 011 |
| Top outline about 1.6:1 at 52% | 52% | 468.288 x 292.68 um (1.60:1), 54.0% (run 010); now 468.288 x 299.16 um (1.57:1) for the taller tile, not yet placed | run 010 |
| Channels between tiles | at most 10 um | 8.64 um | run 004 |
| Layers | tile M1 to M6, top signals to M7, power M8 and M9 | as specified | runs 008, 010 |
| SLVT share | at most 28% | 13.5% over both levels | own check on placed netlists |
| Flops behind clock gates | at least 90% | 97.0% | own check on placed netlists |
| Idle power | at most 15% of full load | 14.8% (estimate, placed netlists without parasitics) | own check |
| Quarter-rate power | at most 40% of full load | 43.4% (estimate, missed) | own check |
| Static IR drop | tile 1%, top 2%, 3% in all | tile 0.34%; top not computed yet | run 008 |
| Cells | about 209,000 | tile 25,564 placed, top 73,004 of its own, 277,516 in all | runs 008, 010 |

Figures that rest on the SRAMs' typical-only views are estimates. The top is
timed by the tile's slow view; flat timing across both levels has not run on the
final layouts.

## Open items

- Three testbench runs (`functions`, `planes`, `backpressure`) miss the
  16-cycle hit latency check, while every mask, memory image and bound matches
  the model. Coverage and mutants are not measured until they pass.
- Gate-level simulation fails from every start state, on a tile assertion that
  fires before reset reaches the tile and on a write beat taken before reset.
- The top's IR drop waits for its next whole run: the first run's supply
  points lay off the M9 straps. Its structure and crossing misses were fixed
  and pass with `--only` on the same database.
- Flat timing across both levels has not run on the final layouts, and
  `runs/signoff.csv` has no recorded rows yet.
- Quarter-rate power is 43.4% of full load against 40%.
- The top's own logic is 36,873 cells at synthesis against the plan's 17,000,
  mostly result, bound and eviction storage.
- The RTL is not frozen.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` (about 20 minutes): testbench at both levels, synthesis, the tile through routing and views, the floorplan check and its failing case, early sign-off of both levels and the tile's equivalence proof |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff run` at both levels, then the project's own checks |
| `make model` | The Murphi models of the cache protocol (outside CI) |
| `make own-checks` | Vt mix and gating, power ratios, four-state reset check, scan shift and flat timing |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make model` needs Debian's `rumur`.

The specification is in [doc/](doc/index.rst), the run records in [runs/](runs/README.rst).
