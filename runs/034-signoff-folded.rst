034 Sign-off of the folded sources
===================================

Commit 101e4a2 was cloned into a fresh folder beside the shared lock, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there on
2026-12-23 from 23:06 to 00:14 (67 minutes). It rebuilt the tile and the top
from the sources, which hold release 1.2's design since 17b52f6, through the
project's flow with ``scan_en`` closed at the top (run 033), and signed off
both levels.

Verdicts
--------

::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures to ``runs/signoff.csv`` (commit c84e50f) and
compared none, so ``record`` stands as not applicable. The tile's final
netlist has MD5 ``e18b89bf182f``, as in releases 1.0 to 1.2, and its figures
are unchanged. The top's final netlist (MD5 ``f6048309174d``) is byte for byte
that of build D in run 033.

============================  ==========================  ==========================
figure                        release 1.2 (ECO'd top)     this run
============================  ==========================  ==========================
setup, ``func``, SS           +6.9 ps                     +32.2 ps
setup, ``shift``, SS          +7,799.9 ps                 +7,797.2 ps
hold at FF, both modes        +12.0 ps                    +11.7 ps
cell area                     9,059.9 um2                 9,008.2 um2
wire length                   1.3118e+06 um               1.2986e+06 um
sign-off power                138.57 mW                   137.74 mW
IR drop, VDD / VSS            1.11% / 1.12%               1.11% / 1.12%
mutants, all / control        29 of 30 / 20 of 20         28 of 30 / 19 of 20
coverage, lines / branches    99.8% / 99.6%               99.8% / 99.6%
============================  ==========================  ==========================

The top's draw of mutants moved with its RTL and left two new survivors: 9
(bit 6 of ``line_tag[i]`` inverted in ``u_tile3.u_tags.line_match``) and 104
(``u_evict.wr_full`` stuck at 1 in ``u_evict.wr_enable``), beside survivor 1,
which ``tests/proofs/survivor_bit42.py`` proves unobservable. Both bars pass
(26 of 30 and 14 of 20). The tile's survivors are those of release 1.1.

Own checks
----------

Beside sign-off, on both levels' final netlists:

- Vt mix and gating: SLVT 13.19% of 252,372 cells (limit 28%), 98.26% of
  37,277 flops behind clock gates (limit 90%).
- Four-state reset check: 88 passed on the RTL and on the netlists.
- Scan shift through every chain: chain 0 4,177 flops, chain 1 108, chains 2
  to 9 4,124 each, all shifted out after exactly their length.
- Flat timing: ``func`` setup +31.8 ps at SS, hold +25.6 ps at SS and +6.9 ps
  at FF; ``shift`` setup +7,797.6 ps, hold +6.9 ps at FF. With ``scan_en``
  freed: setup +50.1 ps at SS, hold +44.9 ps at SS and +12.6 ps at FF, and
  192.3 to 219.2 ps from the port to each tile against 250 ps.
- Power ratios at the typical corner, standard cells: idle 5.357 mW, quarter
  rate 27.255 mW, full load 73.494 mW, so 7.3% and 37.1% against the limits of
  15% and 40% (release 1.2: 8.2% and 37.7%). The top's own logic draws 4.194
  mW at idle against release 1.2's 4.935. The SRAMs' 31.5 to 31.7 mW are
  estimates.
- The assertion bench passed its twelve runs with no assertion failure, and
  the fourteen proofs of ``make survivor-proofs`` passed.

``.ci/run`` passed in a clean clone of 4a1d474 with an empty HOME in 536 s
beside the power check of this run. 4a1d474 differs from 101e4a2 in the
testbench's ``res_ready`` history index only, which now reads the same slots
under every simulator; Verilator's results, which sign-off uses, do not
change (random and latency at sign-off's seed and seeds 1 to 3 pass).

After the run, ``make views`` built the 18 hand-off views in the same clone,
and ``make views-check`` passed: setup at SS equal to sign-off's at both
levels in both modes, the tile's hold at FF equal, and the top's hold at FF
+12.6 ps in the views against sign-off's +11.7 ps in both modes, within the
check's tolerance of 1 ps.

Not run: ``--release``, whose bars would compare with the figures that this
run recorded.
