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

The picture is the routed top of release 1.2 (run 029), drawn at commit
43bc3ce. The ECO's cells are drawn in red in
[doc/images/eco_top.png](doc/images/eco_top.png) and in the pictures of the
specification's section on the ECO.

**Status: between releases 1.2 and 2.0.** Release 1.2 is commit 43bc3ce,
signed off at the tile and at the ECO'd top: from a fresh clone with an empty
build folder, `make signoff SIGNOFF_FLAGS=--release` ended SIGNOFF PASS for
`zrop_tile` (28 checks) and `zrop_eco` (31 checks) with the release bars, and
every own check passed (run 030). Release 1.1 is commit cf9dd96 (run 027) and
release 1.0 commit 2a50037 (run 022). To rebuild any of them, clone its commit
beside the lock with an empty build folder and run `make signoff
SIGNOFF_FLAGS=--release`; each commit's `runs/signoff.csv` holds the figures
that its release bars compare with. The figures below are release 1.2's.

Release 1.2 added `SAMPLES_PASSED` (APB offset 0x24), the number of samples
that passed the depth test, for occlusion queries, as a functional ECO on the
routed top of release 1.1. From commit 17b52f6 on, the sources hold release
1.2's design: the ECO's patch stands in `rtl/`, `model/` and `tb/`, and the ECO
stage, its configuration `zrop_eco` and their make targets have left the
checkout. `make signoff` signs off both levels from these sources through the
project's own flow at 889 ps. It has not been run on them, so this checkout
has no sign-off figures of its own, and the top that it builds is not the
ECO'd top of release 1.2 (its placement, clock tree and scan order are the
flow's). Nothing stands in `signoff/pending`.

The next release, 2.0, is the block at 1.25 GHz (800 ps). Its testbench will
be held fixed while the design is pushed, so it was made sound first (run
031). Every run that sign-off takes was run as sign-off gives it and at seeds
1 to 20, at 889 and at 800 ps: 456 of those 504 runs passed before, among
them `random` at sign-off's own seed at 800 ps, and all 504 pass at commit
5873dee. At seeds 21 to 100, 1,941 of 1,944 pass, and the three that fail
(`planes` seed 99 at both periods, `random` seed 58 at 800 ps) are listed
under Open items. No failure was a fault of the
design, and the RTL is unchanged. The interface specification's sections
Latency and Resets were corrected where their counts and timing were
incomplete, with the reasons, and the testbench follows them. Draws of mutants
at other seeds, and the counter's proofs, are in run 032.

`.ci/run` passed on a clean clone of commit 5873dee with an empty HOME in
475 s (7.9 minutes), with the folded testbench as the bench and the fourteen
proofs of `make survivor-proofs`. Commits after 5873dee add records and
documents only.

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

- The folded sources are not signed off. `make signoff` rebuilds both levels
  from them through the project's flow and has not been run in this checkout.
  Release 1.2 is signed off only as built at 43bc3ce.
- Release 1.2 was an ECO on release 1.1, so the aims that release 1.1 missed
  stand as they were, while every limit of the specification holds. Idle
  power is 8.2% of full load against the aim of 5%, quarter rate 37.7%
  against 35%, and hold repair of release 1.1 left 3,306 buffers against
  3,000. The top's unit clock gates (merged in 208b08a and taken out in
  6142e96, review findings U1 to U4) missed setup on the `zcull_ready` load
  enables in every layout tried (run 025). U1, the `mem_` port stages' gates
  enabled from ready and valid inputs, stands as in release 1.0.
- The ECO of release 1.2 was not a minimal patch. It copied the whole fan-in
  cones of the 99 changed registers, 522 gates, and put 355 buffers on the
  start registers that those cones read, where the function changed only one
  leg of the read multiplexer, the APB decode and the `STATUS.idle` term. It
  met its goal of at most 2,000 added cells with 1,013. No release has spare
  cells, so a metal-only change was never open to it.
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
- Draws at other seeds (run 032): before this work the draws at seed 2 and 3
  caught 23 and 25 of 30 at the top and 28 and 21 at the tile (bar 26); after
  it they catch 26 and 27 at the top and 29 and 24 at the tile, with every
  other survivor closed by a test or a proof. Two survivors are open:
  top s2 4 (`pick_known` at 0 delays the next memory read request by up to
  two cycles, which no specification bounds) and tile s3 90 (lane 1's
  `operand_valid` not reset, seen to change no output after a one-edge reset,
  unproved). Top s2 93 (`apb_slverr` between transfers) is proved to change
  nothing that APB samples, and tile s3 96 is proved only under the top's
  grant rule. Survivors caught by `make bench-assertions` or proved outside
  sign-off still count in sign-off's tally, so the tile's draw at seed 3
  stays below its bar (24 of 30).
- The hit-latency rule now sets aside more quads than before, because
  traffic that the old count called free made the tiles wait. `random`
  judges 17,547 of its 241,072 results against their limit over seeds 1 to
  20 at 889 ps, and `functions` and `planes` about a third. The 16 edges after the bound port's wait were measured on traces, not
  derived from the RTL.
- Three runs beyond seed 20 fail the hit-latency check (`planes` seed 99 at
  889 and 800 ps, 17 cycles; `random` seed 58 at 800 ps, 20 cycles). The
  cause is the bound port's count again: the merger takes one lead block an
  edge, its per-tile queues become uneven in ways the ports do not show, and
  blocks that the count takes as one report are taken two to four times. Two
  narrower counts were tried and dropped, because they set aside so much that
  `workload`, `latency` and `backpressure` failed their own checks. The design
  is not at fault (run 031).
- The fraction counts of a and c may be dead as a whole (not proved; five of
  their mutants are proved unobservable in run 032), and fourteen of the root
  gate's busy terms are redundant with `ctl_idle` (G8).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: testbench, coverage and mutants at both levels, synthesis of both levels, the tile's placement, the floorplan check and its failing case, early sign-off of both levels, the tile's equivalence proof, the assertion bench and the survivor and counter proofs, each step starting once its inputs exist. The top is synthesized and judged early against views of the placed tile |
| `make signoff` | Rebuilds the tile and the top to GDS through the project's flow, and runs `signoff run` on `zrop_tile` and `zrop` with the project's own checks, the assertion bench and the proofs; the target fails if any step fails. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare the figures with that file |
| `python3 scripts/bench_seeds.py` | The twelve runs that sign-off takes, as sign-off gives them and at seeds 1 to 20, at 889 and 800 ps, side by side (`--jobs`, `--tests`, `--seeds`, `--periods`); writes a CSV, and `scripts/seed_table.py` turns it into the table of run 031 |
| `make views` | The hand-off views of both levels into `build/views/`, after `make signoff` |
| `make views-check` | Reads each stand-alone SDC with the delivered netlist and SPEF and compares worst setup and hold with the sign-off run's |
| `make own-checks` | Vt mix and gating, power ratios, four-state reset check, scan shift and flat timing |
| `make bench-lockstep` | The testbench with the tiles' root clock gates as built and held open, compared port by port in every cycle |
| `make bench-assertions` | The testbench with the assertion files of `BENCH_ASSERTIONS_FILES` bound in (the tile's clock-gate checks) |
| `make survivor-proofs` | The proofs that mutant survivors change no output and the counter's proofs, each run after the control changes that it must refute, with the Python of `build/proof-venv`, which the target makes on first use from `tests/proofs/requirements.txt` (python-sat from PyPI) |
| `make model` | The Murphi models of the cache protocol (outside CI) |

`make views` writes the hand-off views into `build/views/LEVEL/` (never
committed). For release 1.2 they were built at commit 43bc3ce from the release
build of run 030, and `make views-check` matched sign-off's worst setup at SS
and hold at FF in both modes at both levels, to 0.1 ps (top +6.9 and +12.0 ps
in `func`).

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
