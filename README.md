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

The picture is the routed top of run 009 (`make build/zrop/final/zrop.png`,
drawn by `scripts/layout_picture.tcl` and scaled down).

**Status: not signed off.** No level has given SIGNOFF PASS yet. The open items
and their figures are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on hits | 16 samples per cycle | 16.000 | testbench `+test=workload`, RTL of commit e80497a |
| Hit latency | at most 16 cycles | 14 (workload), 15 (latency run) | same |
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 889 ps | tile +26.9 ps (sign-off), top -11.1 ps (flow, after ECO) | runs 008, 009 |
| Hold at SS and FF, 8 ps uncertainty | met | tile +8.1 ps (sign-off), top +10.5 ps (flow) | runs 008, 009 |
| Tile outline at 58% of placed area | 58% | 95.04 x 64.8 um, 61.5% routed | run 008 |
| Top outline about 1.6:1 at 52% | 52% | 468.288 x 292.68 um (1.6:1), 54.0% routed | run 009 |
| Channels between tiles | at most 10 um | 8.64 um | run 004 |
| SLVT share | at most 28% | 13.5% over both levels | own check, placed netlists |
| Flops behind clock gates | at least 90% | 97.0% | own check, placed netlists |
| Idle power | at most 15% of full load | 14.8% (estimate, no parasitics) | own check on placed netlists |
| Quarter-rate power | at most 40% of full load | 43.4% (estimate, missed) | own check on placed netlists |
| Static IR drop | 1% tile, 2% top, 3% in all | tile 0.34%; top not run yet | run 008 |
| Cells | about 209,000 | tile 25,564 placed; top 73,004 own placed cells; about 277,500 in all | runs 008, 009 |

Figures that rest on the SRAMs' typical-only views are estimates.

## Open items

- The testbench fails three of its twelve runs (`functions`, `backpressure`,
  `random`) on its hit latency check; coverage and mutants are not measured
  until it passes.
- Gate-level simulation from random start states stops before reset has acted.
- The top misses setup by 11.1 ps after its ECO, and has no whole sign-off run
  on record.
- Quarter-rate power is 43.4% of full load against 40%.
- The top's own logic is 36,900 cells at synthesis against the plan's 17,000.
- The RTL is not frozen.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: testbench at both levels, synthesis, tile placement and floorplan check, early sign-off of both levels and the tile's equivalence proof |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff run` at both levels, then the project's own checks |
| `make model` | The Murphi models of the cache protocol (outside CI) |
| `make own-checks` | Vt mix and gating, power ratios, four-state reset check, scan shift and flat timing |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make model` needs Debian's `rumur`.

The specification is in [doc/](doc/index.rst), the run records in [runs/](runs/README.rst).
