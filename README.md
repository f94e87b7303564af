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

![Routed top level of the folded sources: eight tiles in two rows, the cache SRAMs in the spine](doc/images/zrop_routed.png)

The picture is the routed top of runs 040 and 041, drawn by `make
readme-picture`. Release 1.2's ECO'd top is in
[doc/images/zrop_eco_routed.png](doc/images/zrop_eco_routed.png), with the
ECO's cells in red in [doc/images/eco_top.png](doc/images/eco_top.png).

**Status: between releases 1.2 and 2.0; the sources are signed off at commit
034b81f (run 041).** From a fresh clone with an empty build folder, `make
signoff SIGNOFF_FLAGS=--record` rebuilt both levels from the sources through
the project's flow and ended SIGNOFF PASS for `zrop_tile` (27 checks) and
`zrop` (29 checks), and every own check, the assertion bench and all fifteen
proofs passed (run 041, 66 minutes). Run 040, on commit 703385f, made the
same layout with the same verdicts and figures. Nothing stands in
`signoff/pending`. The figures below are run 041's unless a column says
otherwise. The run recorded its figures in `runs/signoff.csv`; the release
bars (`--release`) were not applied, so it is no release. Commits after
034b81f change the README and run records only.

The sources hold release 1.2's design, `SAMPLES_PASSED` at APB offset 0x24
included, with the APB exchange mended: only the core decides an access that
reaches it, so an access that ends with `apb_slverr` = 1 has no effect and
every other access returns its own register's data, for any ratio of the
clocks. A second set-up phase that a master starts before its first transfer
reaches the access phase is never carried out, and an access that waits to be
raised keeps the fields of its own set-up phase. The interface specification's
APB and Resets sections give the rules. `tests/proofs/apb_exchange.py` proves
the exchange for every ratio and phase of the clocks, and the testbench's
`apb` run checks it at `pclk` 5 ns and 1.013 ns, repeated set-up phases
included, while every run bounds each access's end from both sides.

Release 1.2 itself is commit 43bc3ce, signed off at the tile and at the ECO'd
top with the release bars (run 030); release 1.1 is commit cf9dd96 (run 027)
and release 1.0 commit 2a50037 (run 022). To rebuild any of them, clone its
commit beside the lock with an empty build folder and run `make signoff
SIGNOFF_FLAGS=--release`. The top built here is not release 1.2's ECO'd top:
its placement, clock tree and scan order are the flow's.

The top's flow ends with a mend stage after its timing ECO
(`flow/zrop/mend.tcl`). It swaps hold buffers on paths that miss setup to
SLVT, repairs hold from `zcull_ready` with every net of a path within 25 ps of
setup left alone and as if the port came 10 ps earlier, because the flat
timing check reads those registers against an earlier reference than
sign-off, and puts a buffer in front of the last gate where that repair falls
short. The clock stage hangs the SRAMs' early clock buffers on the tree's
BUFx12f buffers only, so that their wires delay no group of port registers.
The flow frees `scan_en` from the case analysis of sign-off's modes and
closes its tree at 889 ps: 300 ps at the port, each tile pin within the
tile's 550 ps, and the `pclk` registers timed from `pclk`
(`constraints/zrop_flow.sdc`). Sign-off holds `scan_en` constant in both
modes, so the flat timing check reports it (figures below).

Two trees of scripts stay outside every make file and CI. `eco/` keeps the
scripts and patch of release 1.2's ECO, which ran on release 1.1's routed top;
they run at commit 43bc3ce, whose Makefile does. `flow/zrop/retired/` keeps
two steps of the mend stage that the current layout does without, since they
changed no cell there: moving hold buffers that still miss setup off the
trunks, and swapping the feeds into the tiles from RVT to LVT. They run at
commit 703385f, whose mend stage runs them in place (run 040).

The next release, 2.0, is the block at 1.25 GHz (800 ps). Its testbench is
held fixed while the design is pushed. All twelve sign-off runs pass at seeds
1 to 20 at 889 and 800 ps on this RTL (504 of 504, run 038), and 1,941
of 1,944 at seeds 21 to 100 on the sources before the APB mend (run 031; the
three misses are under Open items).

`.ci/run` passed on a clean clone of commit 25839bc with an empty HOME in 645
s (10.8 minutes). Commits after 25839bc change the README only.

## Targets and results

The tile is that of releases 1.0 to 1.2 (final netlist MD5 `e18b89bf182f`),
and the top keeps release 1.1's outline. The column of release 1.2 gives its
ECO'd top.

| Target | Specification | Release 1.2 (runs 029 and 030) | Sources at 034b81f (run 041) |
|---|---|---|---|
| Throughput on hits | 16 samples per cycle | 16.0 | 16.0 |
| Hit latency | at most 16 cycles | 13 to 15 cycles, the longest of each run | 13 to 15 cycles |
| Setup at SS, 889 ps, 5% OCV, 27 ps uncertainty, mode `func` | met | tile +26.9 ps, top +6.9 ps | tile +26.9 ps, top +4.2 ps |
| Setup at SS, mode `shift` (10 ns) | met | tile +9,137.9 ps, top +7,799.9 ps | tile +9,137.9 ps, top +7,811.2 ps |
| Hold at FF, 8 ps uncertainty, both modes | met | tile +8.4 ps, top +12.0 ps | tile +8.4 ps, top +11.6 ps |
| Port skew of `clk` at the top, mode `func` | at most 44.45 ps | passed | 33.2 ps at SS, 31.5 ps at TT, 30.0 ps at FF, no port register over |
| Flat timing across both levels | met | setup +12.3 ps at SS, hold +6.9 ps at FF, both modes | setup +11.6 ps at SS, hold +6.9 ps at FF, both modes |
| `scan_en` at the top, flat timing with it freed | tile pins within 550 ps | not timed | setup +43.4 ps at SS, hold +15.7 ps at FF, port to tiles 205.2 to 217.2 ps (limit 250) |
| Tile outline at 58% | 6,300 to 6,650 um2 | 95.04 x 68.04 um (6,466.5 um2), 58.0% routed | the same |
| Top outline about 1.6:1 at 52% | 140,000 to 149,500 um2 | 476.28 x 298.62 um (142,227 um2, 1.59:1), 52.1% routed | the same outline, 52.1% routed |
| Cells added by the ECO | at most 2,000 | 1,013 (242 removed, none resized or moved, 2,189 nets rerouted) | -- |
| Channels between tiles | at most 10 um | 8.64 um | 8.64 um |
| Layers | tile M1 to M6, top signals to M7, power M8 and M9 | as specified | as specified |
| SLVT share | at most 28% | 13.0% over both levels | 13.0% over both levels |
| Flops behind clock gates | at least 90% | 97.9% | 98.3% |
| Idle power | at most 15% of full load | 8.2% | 7.0% |
| Quarter-rate power | at most 40% of full load | 37.7% | 36.9% |
| Static IR drop | tile 0.5%, top 2.5%, 3% in all | tile 0.28% / 0.27%, top 1.11% / 1.12% (VDD / VSS) | tile the same, top 1.11% / 1.12% |
| Coverage | 90% of lines and branches | tile 98.6% and 98.6%, top 99.8% and 99.6% | the same |
| Mutants | 26 of 30, and 14 of 20 in control | tile 29 and 16, top 29 and 20 | tile 29 and 16, top 29 and 20 |
| Longest scan chain | | 4,177 flops (chain 0) | 4,177 flops (chain 0) |

Power and IR figures come from both levels' final netlists with extracted
wires. Setup, hold and port skew are sign-off's, flat timing, SLVT, gating
and the power ratios are the project's own checks. Figures that rest on the
SRAMs' typical-only views (SRAM power and the paths that touch the SRAMs) are
estimates. Sign-off's power of the whole top at TT is 137.25 mW, its cell
area 9,103.6 um2.

Power by level at the typical corner, standard cells, over each run's window
(runs 030 and 041, generated by `scripts/power_ratios.tcl`):

| Level | Idle (mW) | Quarter rate (mW) | Full load (mW) | SRAMs, estimate (mW) | Idle / full | Quarter / full |
|---|---|---|---|---|---|---|
| One tile (mean) | 0.145 | 2.548 | 7.474 | none | 1.9% | 34.1% |
| Eight tiles | 1.163 | 20.387 | 59.795 | none | 1.9% | 34.1% |
| Top's own logic, release 1.2 | 4.935 | 7.692 | 14.639 | 31.5 to 31.7 | 33.7% | 52.5% |
| Whole block, release 1.2 (run 030) | 6.098 | 28.078 | 74.430 | 31.5 to 31.7 | 8.2% (limit 15%) | 37.7% (limit 40%) |
| Top's own logic, run 041 | 3.932 | 6.592 | 13.312 | 31.5 to 31.7 | 29.5% | 49.5% |
| Whole block, run 041 | 5.095 | 26.978 | 73.107 | 31.5 to 31.7 | 7.0% (limit 15%) | 36.9% (limit 40%) |

Cells of each level (final netlists; cells count without taps, fill and
decap):

| Level | Taps | Buffers | Flops | Other logic | Cells |
|---|---|---|---|---|---|
| Tile (each of eight) | 980 | 2,004 | 2,934 | 20,423 | 25,361 |
| Top's own, release 1.2 | 14,797 | 10,166 | 13,805 | 26,172 | 50,143 |
| All, release 1.2 | 22,637 | 26,198 | 37,277 | 189,556 | 253,031 |
| Top's own, run 041 | 14,797 | 12,673 | 13,806 | 25,690 | 52,169 |
| All, run 041 | 22,637 | 28,705 | 37,278 | 189,074 | 255,057 |

The plan's 209,000 counts the synthesized netlists (8 x 22,982 + 36,384 =
220,240). Buffers of the top by cause are in run 025 (release 1.0 held
42,038), run 033 and run 040's record. Of run 041's 12,673, 921 are in the
clock tree, 6,244 come from hold repair (`scripts/buffer_classes.py`) and
110 are the mend stage's delay cells.

## Open items

- Margins at the top are thin. Sign-off reads setup at SS +4.2 ps, from
  `zcull_ready` into the bound merger's skid registers, and the flat timing
  check reads hold at FF +6.9 ps. Flat timing takes the port budgets'
  reference from the mean clock arrival of both levels' netlists, earlier at
  FF than the top's own reference that sign-off uses, so the mend stage
  repairs hold from `zcull_ready` as if the port came 10 ps earlier and puts
  110 delay cells in front of gates behind it. The cause, registers behind
  `zcull_ready` clocked early at SS and late at FF against the reference,
  stands (runs 036 to 041).
- The clock stage's last round leaves an early SRAM clock pin 87.0 ps from
  its target (run 041), since only the tree's BUFx12f buffers serve as taps
  for the SRAMs' early clock buffers; sign-off passes every SRAM path, and
  those paths are estimates.
- Aims missed while every limit of the specification holds (run 041): idle
  power is 7.0% of full load against the aim of 5%, quarter rate 36.9%
  against 35%, and hold repair left 6,244 buffers against 3,000 (it put in
  1,964 in the clock stage, 3,138 in routing, 985 in the ECO and 168 in the
  mend stage). The README gave 3,188 for run 037 by a count whose method was not
  recorded, so the two are not compared. The top's unit clock gates (merged
  in 208b08a and taken out in 6142e96, review findings U1 to U4) missed setup
  on the `zcull_ready` load enables in every layout tried (run 025). U1, the
  `mem_` port stages' gates enabled from ready and valid inputs, stands as in
  release 1.0.
- Run 041 recorded its figures but did not apply the release bars
  (`--release`), so it is no release. The views delivered with a release are
  release 1.2's, from 43bc3ce.
- The exchange proof assumes a legal master and, as the interface
  specification requires, that both resets asserted together stay low
  together for four cycles of the slower clock. With an overlap shorter than
  three sampled edges the proof fails: one side clears a raised request that
  the other then takes. Repeated set-up phases are checked by the testbench
  only.
- The specification leaves open which sample of a repeated set-up phase
  counts for the refusal window of a core reset; the testbench lets a second
  set-up phase at the second `pclk` edge after the rise end either way (run
  038).
- The testbench's bound on the latest end of an APB access leaves out the
  first access after an APB reset and every access near a core reset, and
  counts the wait from the access before, refused or not. After an access
  that the block refused itself it therefore allows a later end than the
  interface specification's Resets section, which counts from the last access
  passed to the core.
- The ECO of release 1.2 was not a minimal patch. It copied the whole fan-in
  cones of the 99 changed registers, 522 gates, and put 355 buffers on the
  start registers that those cones read, where the function changed only one
  leg of the read multiplexer, the APB decode and the `STATUS.idle` term. It
  met its goal of at most 2,000 added cells with 1,013. No release has spare
  cells, so a metal-only change was never open to it.
- The SRAMs draw 31.7 mW by the project's own power check and 35.6 mW by
  sign-off's (release 1.2). The 3.9 mW difference is switching on their 1,152
  read-data nets, which only sign-off counts: the own check's timer leaves
  those pins at no activity, and its simulation records them as unknown. The
  drop analysis then adds the specification's 27 mW on top, so it loads the
  grid with more than twice the specification's SRAM figures, and the drop
  was signed off with that higher load. The SRAMs' clocks run at idle (31.55
  mW against 31.67 mW at full load); the specification's ratios count
  standard cells only. All SRAM figures rest on typical-only views and are
  estimates.
- Mutant survivors in sign-off's draw (run 041): tile 27 and 94 (proved
  unobservable by `tests/proofs/`), 96, 101 and 106 (caught by `make
  bench-assertions`), as in release 1.1; top 1 (proved by
  `tests/proofs/survivor_bit42.py`).
- Draws at other seeds (run 032, on the RTL before the APB mend, not run
  again): top s2 4 (`pick_known` at 0 delays the next memory read request by
  up to two cycles, which no specification bounds) and tile s3 90 (lane 1's
  `operand_valid` not reset, seen to change no output after a one-edge reset,
  unproved) are open. Top s2 93 (`apb_slverr` between transfers) is proved to
  change nothing that APB samples, and tile s3 96 is proved only under the
  top's grant rule. Survivors caught by `make bench-assertions` or proved
  outside sign-off still count in sign-off's tally, so the tile's draw at
  seed 3 stays below its bar (24 of 30).
- The hit-latency rule sets aside more quads than before, because traffic
  that the old count called free made the tiles wait. `random` judges 17,547
  of its 241,072 results against their limit over seeds 1 to 20 at 889 ps,
  and `functions` and `planes` about a third. The 16 edges after the bound
  port's wait were measured on traces, not derived from the RTL.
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
| `make ci` | The test command, run by `.ci/run`: testbench, coverage and mutants at both levels, synthesis of both levels, the tile's placement, the floorplan check and its failing case, early sign-off of both levels, the tile's equivalence proof, the assertion bench and the survivor, counter and APB exchange proofs, each step starting once its inputs exist. The top is synthesized and judged early against views of the placed tile |
| `make signoff` | Rebuilds the tile and the top to GDS through the project's flow, and runs `signoff run` on `zrop_tile` and `zrop` with the project's own checks, the assertion bench and the proofs; the target fails if any step fails. `SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare the figures with that file |
| `python3 scripts/bench_seeds.py` | The twelve runs that sign-off takes, as sign-off gives them and at seeds 1 to 20, at 889 and 800 ps, side by side (`--jobs`, `--tests`, `--seeds`, `--periods`); writes a CSV, and `scripts/seed_table.py` turns it into the table of run 031 |
| `make views` | The hand-off views of both levels into `build/views/`, after `make signoff` |
| `make views-check` | Reads each stand-alone SDC with the delivered netlist and SPEF and compares worst setup and hold with the sign-off run's |
| `make own-checks` | Vt mix and gating, power ratios, four-state reset check, scan shift and flat timing |
| `make bench-lockstep` | The testbench with the tiles' root clock gates as built and held open, compared port by port in every cycle |
| `make bench-assertions` | The testbench with the assertion files of `BENCH_ASSERTIONS_FILES` bound in (the tile's clock-gate checks) |
| `make survivor-proofs` | The proofs that mutant survivors change no output, the counter's proofs and the APB exchange proof, each run after the control changes that it must refute, with the Python of `build/proof-venv`, which the target makes on first use from `tests/proofs/requirements.txt` (python-sat from PyPI) |
| `make model` | The Murphi models of the cache protocol (outside CI) |

`make views` writes the hand-off views into `build/views/LEVEL/` (never
committed). For release 1.2 they were built at commit 43bc3ce from the release
build of run 030. From run 041's build they were built at commit 034b81f, and
`make views-check` matched sign-off's worst setup at SS and hold at FF in both
modes at both levels exactly (top +4.2 and +11.6 ps in `func`, tile +26.9 and
+8.4 ps).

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
