030 Release 1.2
===============

Commit 43bc3ce was cloned into a fresh folder beside the shared lock, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there on
2026-12-23 from 03:21 to 04:22 (61 minutes). It rebuilt the tile and release 1.1's top
to GDS, ran the ECO stage, and signed off both levels with the release bars.

Verdicts
--------

::

   SIGNOFF PASS zrop_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zrop_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock passed at both levels, and ``record`` compared 19 figures of the
ECO'd top and those of the tile with ``runs/signoff.csv`` and found them
within its bar. The builds were byte for byte those of run 029: the tile's
final netlist has MD5 ``e18b89bf182f``, release 1.1's top ``707bf5ed4467``
(the ECO's start check passed) and the ECO'd top ``53a31bca2530``.

Beside sign-off:

- ``make equiv-eco``: ``EQUIVALENT`` (exit 0), the ECO's final netlist
  against the patched RTL, scan held off.
- ``make eco-link-check-fails``: the link check passed on all 13,803 links of
  the ECO'd top and failed, as it must, on the copy with one ``pclk`` flop
  feeding a ``clk`` flop.
- The assertion bench passed its twelve runs on the patched copy with no
  assertion failure, and the three survivor proofs passed.
- The own checks on the tile and the ECO'd top: Vt mix and gating (SLVT
  13.00% of 253,031 cells, 97.86% of 37,277 flops behind gates), the
  four-state reset check (88 passed on the RTL and on the netlists), scan
  shift through every chain (chain 0 4,177 flops, chain 1 108, chains 2 to 9
  4,124 each), flat timing (``func`` setup +12.3 ps at SS and hold +6.9 ps at
  FF, ``shift`` setup +7,800.5 ps and hold +6.9 ps) and power ratios
  (standard cells at idle 6.098 mW, quarter rate 28.078 mW, full load 74.430
  mW, so 8.2% and 37.7% against limits of 15% and 40%; the top's own cells
  14.639 mW at full load; SRAMs 31.55 to 31.67 mW, estimates).

Sign-off's figures of the ECO'd top: setup +6.9 ps at SS and hold +12.0 ps
at FF in both modes, static drop 1.11% on VDD and 1.12% on VSS, 1,013 cells
added, 242 removed, none resized or moved, 2,189 nets rerouted.

Views
-----

``make views`` and ``make views-check``, called alone in the release clone
after the run, wrote the hand-off views of the tile and of the ECO'd top (the
top from ``build/eco/final``) and matched sign-off's worst slacks in all eight
cases, the top at +6.9 ps setup at SS and +12.0 ps hold at FF in ``func``, the
tile at +26.9 and +8.4 ps.

CI
--

``.ci/run`` in a clean clone of 43bc3ce with an empty HOME failed after 429 s:
``make bench-eco`` could not read ``signoff/zrop_eco.toml``, whose second
include, the ECO's list of frozen exceptions, only the ECO stage writes, and
CI never runs the stage. Every other step passed. Commit 4f64ff8 lets
``bench-eco`` write an empty list where none exists; it changes no step of
``make signoff``, which writes the list before sign-off, so the release run
stands. ``.ci/run`` then passed in a clean clone of 4f64ff8 in 536 s (8.9
minutes).
