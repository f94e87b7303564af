# douro-zrop

douro-zrop is the reversed-Z depth test array of one GPU memory channel, in
ASAP7 at 1.125 GHz (889 ps). It takes four quads of one primitive per cycle,
evaluates every covered sample's depth from the primitive's plane in exact
arithmetic with one rounding, tests it against a write-back depth cache and
returns a pass mask for each quad. The top level `zrop` holds the ten SRAMs,
the input stage and feeder, the memory unit, the result collector, the bound
merger and the APB registers over eight copies of one hardened tile,
`zrop_tile`, each with its queue, 16 tags, two evaluator lanes and the compare
and update stage. Each tile's clock stops at its root while the tile has
nothing to do.

![Routed top level of release 1.2: eight tiles in two rows, the cache SRAMs in the spine](doc/images/zrop_eco_routed.png)

The picture is the routed top of release 1.2 (run 029), drawn by `make
readme-picture-eco`. The ECO's cells are drawn in red in
[doc/images/eco_top.png](doc/images/eco_top.png) and, at a finer scale, in the
pictures of the specification's section on the ECO (`make eco-pictures`).

**Status: release 1.2 at commit 43bc3ce, signed off at the tile and at the
ECO'd top.** From a fresh clone of 43bc3ce with an empty build folder, `make
signoff SIGNOFF_FLAGS=--release` rebuilt the tile and release 1.1's top, ran the ECO
and ended SIGNOFF PASS for `zrop_tile` (28 checks) and `zrop_eco` (31 checks)
with the release bars, and every own check, the ECO's equivalence proof and
link check, the assertion bench and the survivor proofs passed (run 030). The
figures below come from the record run of the same build (run 029) and from
the release run. Commits after 43bc3ce add records and documents, and 4f64ff8
mends `make bench-eco` for CI (see Open items). Nothing stands in
`signoff/pending`.

Release 1.2 adds `SAMPLES_PASSED` (APB offset 0x24), the number of samples
that passed the depth test, for occlusion queries. It is added by a functional
ECO on the routed top of release 1.1, as a chip team changes a block whose
database is frozen. The RTL, testbench, constraints and flow of release 1.1
stay in the checkout unchanged. The change is the patch
`eco/samples_passed.patch` (RTL, model and testbench), which make applies to a
copy in `build/eco/tree`, and the scripted stage `make eco`, which copies the
changed logic into release 1.1's routed database with every start cell
locked. The tile is not touched. The specification's section "Release 1.2:
samples-passed ECO" and run 028 describe the stage.

Release 1.1 is commit cf9dd96 (run 027) and release 1.0 commit 2a50037 (run
022). To rebuild either, check out its commit in a fresh clone with an empty
build folder and run `make signoff SIGNOFF_FLAGS=--release`; each commit's own
`runs/signoff.csv` holds the figures that its release bars compare with. In
this checkout, `make zrop-final` still builds release 1.1's top, and `signoff
run signoff/zrop.toml --out build/signoff-top` signs it off after `make
signoff` has run the tile's sign-off.

## Targets and results

Release 1.2 keeps the tile and the outline of release 1.1, so the tile's
figures and the die are unchanged. Its top's figures come from the ECO'd
top.

| Target | Specification | Release 1.1 (run 026) | Release 1.2 (runs 029 and 030) |
|---|---|---|---|
| Throughput on hits | 16 samples per cycle | 16.0 | 16.0 |
| Hit latency | at most 16 cycles | 13 to 15 cycles, the longest of each run | 13 to 15 cycles |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty, mode `func` | met | tile +26.9 ps, top +6.4 ps | tile +26.9 ps, top +6.9 ps |
| Setup at SS, mode `shift` (10 ns) | met | tile +9,137.9 ps, top +7,803.9 ps | tile +9,137.9 ps, top +7,799.9 ps |
| Hold at FF, 8 ps uncertainty, both modes | met | tile +8.4 ps, top +10.9 ps | tile +8.4 ps, top +12.0 ps |
| Flat timing across both levels | met | setup +12.4 ps at SS, hold +6.9 ps at FF, both modes | setup +12.3 ps at SS, hold +6.9 ps at FF, both modes |
| Tile outline at 58% | 6,300 to 6,650 um2 | 95.04 x 68.04 um (6,466.5 um2), 58.0% routed | the same |
| Top outline about 1.6:1 at 52% | 140,000 to 149,500 um2 | 476.28 x 298.62 um (142,227 um2, 1.59:1), 52.0% routed | the same outline, kept by `[frozen]`, 52.1% routed |
| Cells added by the ECO | at most 2,000 | -- | 1,013 (242 removed, none resized or moved, 2,189 nets rerouted) |
| Channels between tiles | at most 10 um | 8.64 um | 8.64 um |
| Layers | tile M1 to M6, top signals to M7, power M8 and M9 | as specified | as specified |
| SLVT share | at most 28% | 13.0% over both levels | 13.0% over both levels |
| Flops behind clock gates | at least 90% | 97.9% | 97.9% |
| Idle power | at most 15% of full load | 8.1% | 8.2% |
| Quarter-rate power | at most 40% of full load | 37.7% | 37.7% |
| Static IR drop | tile 0.5%, top 2.5%, 3% in all | tile 0.28% / 0.27%, top 1.11% / 1.12% (VDD / VSS) | tile the same, top 1.11% / 1.12% |
| Coverage | 90% of lines and branches | tile 98.6% and 98.6%, top 99.7% and 99.6% | top 99.8% and 99.6% |
| Mutants | 26 of 30, and 14 of 20 in control | tile 29 and 16, top 29 and 20 | tile 29 and 16, top 29 and 20 |
| Longest scan chain | | 4,126 flops | 4,177 flops (chain 0) |

Power and IR figures come from both levels' final netlists with extracted
wires. Setup and hold are sign-off's, flat timing, SLVT, gating and the power
ratios are the project's own checks. Figures that rest on the SRAMs'
typical-only views (SRAM power and the paths that touch the SRAMs) are
estimates.

Power by level at the typical corner, standard cells, over each run's window
(runs 026 and 030, generated by `scripts/power_ratios.tcl`):

| Level | Idle (mW) | Quarter rate (mW) | Full load (mW) | SRAMs, estimate (mW) | Idle / full | Quarter / full |
|---|---|---|---|---|---|---|
| One tile (mean) | 0.145 | 2.548 | 7.474 | none | 1.9% | 34.1% |
| Eight tiles | 1.163 | 20.386 | 59.791 | none | 1.9% | 34.1% |
| Top's own logic | 4.858 | 7.536 | 14.365 | 31.5 to 31.7 | 33.8% | 52.5% |
| Whole block, release 1.1 | 6.021 | 27.922 | 74.155 | 31.5 to 31.7 | 8.1% (limit 15%) | 37.7% (limit 40%) |
| Whole block, release 1.0 | 5.896 | 28.878 | 77.729 | 31.5 to 31.7 | 7.6% | 37.2% |
| Top's own logic, release 1.2 | 4.935 | 7.692 | 14.639 | 31.5 to 31.7 | 33.7% | 52.5% |
| Whole block, release 1.2 (run 030) | 6.098 | 28.078 | 74.430 | 31.5 to 31.7 | 8.2% (limit 15%) | 37.7% (limit 40%) |

Cells of each level (final netlists; cells count without taps, fill and
decap):

| Level | Taps | Buffers | Flops | Other logic | Cells |
|---|---|---|---|---|---|
| Tile (each of eight) | 980 | 2,004 | 2,934 | 20,423 | 25,361 |
| Top's own, release 1.0 | 15,171 | 42,038 | 13,754 | 22,513 | 78,305 |
| Top's own, release 1.1 | 14,797 | 9,749 | 13,754 | 25,869 | 49,372 |
| All, release 1.1 | 22,637 | 25,781 | 37,226 | 189,253 | 252,260 |
| Top's own, release 1.2 | 14,797 | 10,166 | 13,805 | 26,172 | 50,143 |
| All, release 1.2 | 22,637 | 26,198 | 37,277 | 189,556 | 253,031 |

The plan's 209,000 counts the synthesized netlists (8 x 22,982 + 36,000 =
219,856). Buffers of the top by cause, before and after, are in run 025: the
router's noise cures, the repairs that timing-driven placement kept, the
`scan_en` tree timed at 889 ps and scan links across the leaves of the clock
tree made most of them. Of the 9,749 left, 3,306 come from hold repair, 1,182
are port buffers and 985 are in the clock tree. The ECO of release 1.2 adds 437 buffers (355 beside start
registers that its copied logic reads, 77 from its repair and 5 in its clock
subtrees) and sweeps 20, so the top holds 10,166.

## Open items

- Release 1.2 is an ECO on release 1.1, so the aims that release 1.1 missed
  stand as they were, while every limit of the specification holds. Idle
  power is 8.2% of full load against the aim of 5%, quarter rate
  37.7% against 35%, and hold repair of release 1.1 left 3,306 buffers
  against 3,000. The top's unit clock gates (merged in 208b08a and taken out
  in 6142e96, review findings U1 to U4) missed setup on the `zcull_ready`
  load enables in every layout tried (run 025). U1, the `mem_` port stages'
  gates enabled from ready and valid inputs, stands as in release 1.0.
- The SRAMs draw 31.7 mW by the project's own power check and 35.6 mW by
  sign-off's. The 3.9 mW difference is switching on their 1,152 read-data
  nets, which only sign-off counts: the own check's timer leaves those pins
  at no activity, and its simulation records them as unknown. The drop
  analysis then adds the specification's 27 mW on top, so it loads the grid
  with 62.6 mW of SRAMs, more than twice the specification's figures, and the
  drop was signed off with that higher load. The SRAMs' clocks run at idle
  (31.55 mW against 31.67 mW at full load); the specification's ratios count
  standard cells only. All SRAM figures rest on typical-only views and are
  estimates.
- Mutant survivors in sign-off's draw, as in release 1.1: tile 27 and 94
  (proved unobservable by `tests/proofs/`), 96, 101 and 106 (caught by `make
  bench-assertions`), top 1 (proved by `tests/proofs/survivor_bit42.py`).
  None lies in the ECO's logic. A draw with another seed put two mutants in
  the new logic: `passed != 0` held at 1 on the counter's enable, which only
  adds zero and was left undecided by sign-off's proof, and `out_enable` held
  at 1 on the lane counts, proved equivalent. The same draw left nine
  survivors in release 1.1's logic, which were not taken further. The
  fraction counts of a and c may be dead (not proved), and fourteen of the
  root gate's busy terms are redundant with `ctl_idle` (G8).
- Weaknesses of release 1.1's testbench, found while writing the counter's
  cases and left as they were, since that testbench is frozen: the hit
  latency check fails on some seeds of `apb_reset` (13, 15, 16) and `random`
  (2, 4, 10), where the bound port sent more reports than the specification's
  count allows while tiles waited for credit, and `core_reset` mishandles
  resets of 2 to 4 cycles, which its random draw allows (seeds 3 and 5). The
  twelve runs that sign-off takes use seed 1 and pass.
- Two of the counter's faults are invisible at the ports: without the
  `passed` term, `STATUS.idle` still rises no earlier than the count, and
  without the collector's phase term it rises one edge early, which no APB
  access can see. Bits 16 to 31 of the counter are never set by the
  testbench (the largest count is 40,269).
- CI of the release commit 43bc3ce failed in `make bench-eco`, which could
  not read the ECO's configuration before the ECO had written its list of
  frozen exceptions (CI never runs the ECO). Commit 4f64ff8 mends the bench
  target only; `make signoff` is unchanged, so the release run stands, and
  `.ci/run` passed in a clean clone of 4f64ff8 with an empty HOME in 536 s
  (8.9 minutes). The CI run of the landing gives the figure for the commit
  at hand.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: testbench, coverage and mutants at both levels and of the patched top, synthesis of both levels, the tile's placement, the floorplan check and its failing case, early sign-off of both levels, the tile's equivalence proof, the assertion bench and the survivor proofs, each step starting once its inputs exist. The top is synthesized and judged early against views of the placed tile |
| `make signoff` | Release 1.2's sign-off. Rebuilds the tile and release 1.1's top to GDS, runs the ECO stage, and runs `signoff run` on `zrop_tile` and `zrop_eco`, with the project's own checks, the assertion bench and the survivor proofs on the patched copy, and the ECO's equivalence proof and link check beside them; the target fails if any step fails. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare the figures with that file. This recipe replaces the frozen flow's, so make warns that it overrides it |
| `make eco` | The ECO stage: patches a copy of the sources (`make eco-tree`), synthesizes it, plans the edits, and runs the logic, routing and repair steps on release 1.1's routed top into `build/eco/final/` |
| `make equiv-eco` | Proves the ECO's final netlist equal to the patched RTL |
| `make eco-link-check-fails` | Shows the ECO's scan link check failing on a netlist with one link from a `pclk` flop into a `clk` flop |
| `make bench-eco` | Testbench, coverage and mutants of the patched top |
| `make eco-pictures`, `make readme-picture-eco` | Pictures of the ECO'd top with the ECO's cells in red, and the README's picture |
| `make views` | The hand-off views of the tile and the ECO'd top into `build/views/`, after `make signoff`, called alone |
| `make views-check` | Reads each stand-alone SDC with the delivered netlist and SPEF and compares worst setup and hold with the sign-off run's, called alone |
| `make own-checks` | Vt mix and gating, power ratios, four-state reset check, scan shift and flat timing |
| `make bench-lockstep` | The testbench with the tiles' root clock gates as built and held open, compared port by port in every cycle |
| `make bench-assertions` | The testbench with the assertion files of `BENCH_ASSERTIONS_FILES` bound in (the tile's) |
| `make survivor-proofs` | The proofs that mutant survivors change no output, each run after a control change that it must refute, with the Python of `build/proof-venv`, which the target makes on first use from `tests/proofs/requirements.txt` (python-sat from PyPI) |
| `make model` | The Murphi models of the cache protocol (outside CI) |

`make views` writes the hand-off views of the tile and the ECO'd top into
`build/views/LEVEL/` (never committed). For release 1.2 they were built from
the release build of run 030, and `make views-check` matched sign-off's worst
setup at SS and hold at FF in both modes at both levels, to 0.1 ps (top +6.9
and +12.0 ps in `func`). `make views` and `make views-check` must be called
without other goals, since they take the top from `build/eco`.

| View | Files | Notes |
|---|---|---|
| Layout | `LEVEL.gds` | the top merged with the tile's GDS; the SRAMs are empty, since the kit has no layout for them |
| Abstract | `LEVEL.lef` | pins and blockages |
| Timing | `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` | one session a corner, from constraints without a driving cell |
| Netlist | `LEVEL.v` | with the scan chains |
| Parasitics | `LEVEL.spef` | one file, since the kit's extraction rules have one corner |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | written out resolved, with no helper file; `make views-check` compares their slacks with sign-off's |

The project needs the sign-off command `signoff`, OpenROAD, OpenSTA, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make model` needs Debian's `rumur`. The proofs under `tests/proofs/` need Yosys,
sby with Yices and Icarus Verilog on the PATH, and a proof fails if one is
missing; `make survivor-proofs` installs python-sat itself.

The specification is in [doc/](doc/index.rst), the run records in [runs/](runs/README.rst).
