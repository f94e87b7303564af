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

The picture is the routed top of runs 012 and 015 (`make readme-picture`, which
draws `build/zrop/final/zrop.png` with `scripts/layout_picture.tcl` and scales it
down).

**Status: the tile is signed off, the top is not.** Both levels have had a
whole `signoff run` on their current layouts. The tile's last one, run 017,
ended SIGNOFF PASS. The top's, run 015, ended SIGNOFF FAIL on its static IR
drop, with mutants and levels open, which have passed since (the CI run of
commit ef94f0c and `--only levels`). The figures come from commit 6f3b251 and
the runs named beside them. The RTL is frozen at commit 6f3b251.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on hits | 16 samples per cycle | 16.0 | sign-off, runs 015 and 017 (testbench `+test=workload`) |
| Hit latency | at most 16 cycles | 15 at most in every run, 14 in the workload | runs 015 and 017 |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty | met | tile +28.8 ps, top +9.0 ps | sign-off, runs 015 and 017 |
| Hold at SS and FF, 8 ps uncertainty | met | tile +9.5 ps, top +10.3 ps | sign-off, runs 015 and 017 |
| Flat timing across both levels | met | func: setup +19.9 ps at SS, hold +7.9 ps at FF; shift: hold +11.6 ps at FF | own check on the final layouts |
| Tile outline at 58% | 58% | 95.04 x 68.04 um, 58.2% placed, 58.7% routed | runs 011, 017 |
| Top outline about 1.6:1 at 52% | 52% | 468.288 x 299.16 um (1.57:1), 54.1% placed, 54.5% routed | runs 012, 015 |
| Channels between tiles | at most 10 um | 8.64 um | floorplan check |
| Layers | tile M1 to M6, top signals to M7, power M8 and M9 | as specified | runs 015, 017 |
| SLVT share | at most 28% | 12.9% over both levels | own check on the final netlists |
| Flops behind clock gates | at least 90% | 96.9% over both levels | own check on the final netlists |
| Idle power | at most 15% of full load | 20.9% (missed) | own check on the final netlists, run 016 |
| Quarter-rate power | at most 40% of full load | 45.8% (missed) | own check on the final netlists, run 016 |
| Static IR drop | tile 1%, top 2%, 3% in all | tile 0.27%; top 2.86% (VDD) and 3.12% (VSS), missed | runs 015, 017 |
| Coverage | 90% of lines and branches | tile 98.6% and 95.9%, top 99.7% and 98.5% | runs 015, 017 |
| Mutants | 26 of 30, and 14 of 20 in control | tile 29 of 30 and 17 of 20; top 27 of 30 and 19 of 20 | CI run of commit ef94f0c |
| Cells | about 209,000 | tile 25,689, top 72,347 of its own, 277,859 in all | runs 015, 017 |

Figures that rest on the SRAMs' typical-only views are estimates. The top is
timed by the tile's slow view in sign-off, and flat across both levels by the
own check.

## Open items

- The top's static IR drop is 2.86% on VDD and 3.12% on VSS against its 2%
  (run 015). The worst drop (20 to 22 mV) lies at the two plane-buffer SRAMs
  on the west edge, where the grid is fed from one column of bumps, and the
  spine and the south edge reach 1.7 to 2.2%. The top's grid needs denser
  straps above M6 or more bumps, and a new layout.
- Idle and quarter-rate power miss on the final netlists (run 016), because
  the clock tree above the clock gates runs at every load. Clock gates of at
  most 64 register bits gave 14.2% and 38.6% through the clock tree stage in
  an experiment; both levels need a new layout and sign-off with them.
- The top's own logic is 37,332 cells at synthesis against the plan's 17,000,
  mostly result, bound and eviction storage, and the top places at 54.1%
  rather than 52%: a die of about 479.2 x 306.1 um would give 52% (run 012).
- `make ci` took 36 minutes in a clean clone of commit 8d862a6 and 43 minutes
  for commit ef94f0c, each beside other work on the machine, against the aim
  of 20 minutes. Most of it went to building the testbench, which each level's
  bench, coverage and mutants checks compile once each (7 to 18 minutes a
  build, depending on the load), and the tile's third build did not start
  until another had ended. CI now runs its steps side by side and routes no tile, and is
  expected to take 17 to 21 minutes on an idle machine. That is not measured
  yet.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: testbench, coverage and mutants at both levels, synthesis of both levels, the tile's placement, the floorplan check and its failing case, early sign-off of both levels and the tile's equivalence proof, each step starting once its inputs exist. The top is synthesized and judged early against views of the placed tile |
| `make signoff` | Rebuilds both levels to GDS and runs `signoff run` at both levels and the project's own checks, the tile's sign-off beside the top's flow and the own checks beside the top's sign-off |
| `make model` | The Murphi models of the cache protocol (outside CI) |
| `make own-checks` | Vt mix and gating, power ratios, four-state reset check, scan shift and flat timing |
| `make bench-assertions` | The testbench with the tile's assertions bound in |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make model` needs Debian's `rumur`.

The specification is in [doc/](doc/index.rst), the run records in [runs/](runs/README.rst).
