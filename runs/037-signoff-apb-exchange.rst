037 Sign-off of the APB exchange mend
=====================================

Commit c35b173 was cloned into a fresh folder beside the shared lock, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there on
2026-12-24 from 04:10 to 05:22 (72 minutes). It rebuilt the tile and the top
from the sources through the project's flow, the top with the new mend stage
after its ECO (run 036, build n), and signed off both levels. The target
ended with an error, because the project's flat timing check and one proof
failed (below).

Verdicts
--------

::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures to ``runs/signoff.csv`` and compared none. The
tile's final netlist has MD5 ``e18b89bf182f``, as in releases 1.0 to 1.2 and
run 034, and its figures are unchanged (setup +26.9 ps, hold +8.4 ps). The
top's final netlist has MD5 ``a082142d7550``, and the top's flow gave the
same figures as build n of run 036.

============================  ==========================  ==========================
figure (top)                  run 034 (101e4a2)           this run (c35b173)
============================  ==========================  ==========================
setup, ``func``, SS           +32.2 ps                    +7.1 ps
setup, ``shift``, SS          +7,797.2 ps                 +7,803.7 ps
hold at FF, both modes        +11.7 ps                    +3.5 ps
cell area                     9,008.2 um2                 9,143.7 um2
wire length                   1.2986e+06 um               1.2928e+06 um
sign-off power                137.74 mW                   139.34 mW
IR drop, VDD / VSS            1.11% / 1.12%               1.11% / 1.12%
clock skew, latency at SS     --                          53.5 ps, 466.6 ps
mutants, all / control        28 of 30 / 19 of 20         29 of 30 / 20 of 20
coverage, lines / branches    99.8% / 99.6%               99.8% / 99.6%
============================  ==========================  ==========================

Setup and hold at the top are set by ``zcull_ready`` into the bound merger's
skid and report registers (run 036). The top's draw of mutants moved with its
RTL and leaves survivor 1 alone (bit 42 of the evaluator's field mux, proved
unobservable by ``tests/proofs/survivor_bit42.py``).

Own checks
----------

Beside sign-off, on both levels' final netlists:

- Vt mix and gating: SLVT 15.06% of 253,327 cells (limit 28%), 98.26% of
  37,277 flops behind clock gates (limit 90%).
- Four-state reset check: 88 passed on the RTL and on the netlists.
- Scan shift through every chain: chain 0 4,177 flops, chain 1 108, chains 2
  to 9 4,124 each, all shifted out after exactly their length.
- Flat timing: **failed**. ``func`` setup +28.3 ps at SS, hold +2.8 ps at SS
  and **-4.8 ps at FF, 63 failing endpoints** (total -151.3 ps); ``shift``
  setup +7,804.2 ps, hold -4.8 ps at FF on the same endpoints. The tile pins
  facing the SRAMs and the feeder pass (+29.7 and +34.4 ps at FF). With
  ``scan_en`` freed: setup +59.0 ps at SS, hold +38.1 ps at SS and +13.9 ps
  at FF, and 168.4 to 193.5 ps from the port to each tile against 250 ps.
- Power ratios at the typical corner, standard cells: idle 7.014 mW, quarter
  rate 28.968 mW, full load 75.319 mW, so 9.3% and 38.5% against the limits
  of 15% and 40% (run 034: 7.3% and 37.1%). The top's own logic draws 5.851
  mW at idle against 4.194 mW in run 034, 5.159 mW of the block's idle being
  clock power against 3.605 mW.
- The assertion bench passed its twelve runs with no assertion failure.
  Fourteen of the fifteen proofs of ``make survivor-proofs`` passed, the
  exchange proof among them. ``survivor_passed_enable`` **failed**: the
  refusal up to edge L + 7 had moved its text from line 241 to 246 of
  ``zrop_registers.sv``, so its controls could not be planted and the miter
  proved nothing. Commit 543c6fd points it at line 246, and it passes there.

Every failing flat endpoint is a hold path from ``zcull_ready`` into
``u_bounds`` (worst ``u_bounds.skid_block[10]``). Flat timing reads the top's
constraints on both levels' netlists, so its port budgets count from the mean
clock arrival of the flat design, tiles included. That reference
(``u_read.miss_tag[8]``, 239.9 ps at FF) comes 23.2 ps before sign-off's
(``u_read.entry_data[10]``, 263.1 ps), so every input path starts earlier
there, while sign-off passes every hold at FF with at least +3.5 ps. The
window between setup at SS and hold at FF on these registers is about 10 ps
in sign-off (+7.1 and +3.5 ps), so the mend stage can't add the flat check's
5 ps of hold without breaking setup. The miss stands open; the clock tree of
these registers was not changed.

The idle power rose with the clock tree of this placement: 5.159 mW of clock
power at idle against 3.605 mW in run 034, from a tree of 1,097 buffers
against 1,671. The cause was not traced.

After the run, ``make views`` built the hand-off views in the same clone, and
``make views-check`` passed: setup at SS and the tile's hold at FF equal to
sign-off's in both modes, and the top's hold at FF +2.7 ps in the views
against sign-off's +3.5 ps, within the check's tolerance of 1 ps.

Not run
-------

- ``--release``, whose bars would compare with the figures that this run
  recorded.
