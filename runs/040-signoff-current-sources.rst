040 and 041 Sign-off of the current sources
===========================================

Both runs cloned a commit into a fresh folder beside the shared lock, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there on
2026-12-28. Each rebuilt the tile and the top from the sources through the
project's flow, with the clock stage of commit b31871d (the SRAMs' early clock
buffers hang on the tree's BUFx12f buffers only, run 039), and signed off
both levels.

- Run 040, commit 703385f, 15:03 to 16:29 (86 minutes, the last hour beside
  a first attempt of run 041).
- Run 041, commit 034b81f, 17:30 to 18:36 (66 minutes, alone). That commit
  takes the two steps of the mend stage that changed no cell in run 040 out
  of the build (below). Run 041 is the sign-off of the current sources; the
  README's figures are its own.

The first attempt of run 041 started at 15:31 beside run 040. With both
runs' checks at once the machine ran out of memory, and its kernel killed the
top's sign-off and the flat timing check of that attempt (both processes of
run 041; none of run 040). The attempt ended with an error and its results
were discarded; run 041 was then started again alone, from a fresh clone with
an empty build folder. Its flow gave the same final netlists as the attempt.

Verdicts
--------

Run 040 and run 041 gave the same lines, and the same figures in every field
of both levels' reports but the simulators' wall times::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the figures to ``runs/signoff.csv`` and compared none; the
file in this folder is run 041's. Both runs made the same final netlists and
layouts: the tile's netlist has MD5 ``e18b89bf182f`` (as in releases 1.0 to
1.2), and the top's netlist ``7d66740d14ca`` and its DEF ``6431b1481724`` are
the same in both runs. Every own check, the assertion bench and all fifteen
proofs passed in both, and the target ended without error.

Port skew
---------

Run 039 failed ``clocks`` on port skew at SS (74.1 ps against 44.45 ps, 256
of 1,991 port registers of ``clk`` over) and at TT (49.6 ps). Every
``port_skew`` item of this layout passes, in both modes and at every corner,
with no port register over::

   port_skew/func/SS/clk pass 0.033186 ns (at most 0.04445), u_read.entry_data[469]$_DFFE_PP_/CLK at 0.4808, mean 0.4477; 0 of 1991 port registers over
   port_skew/func/TT/clk pass 0.031488 ns (at most 0.04445), u_read.entry_data[469]$_DFFE_PP_/CLK at 0.3754, mean 0.3439; 0 of 1991 port registers over
   port_skew/func/FF/clk pass 0.030006 ns (at most 0.04445), u_read.entry_data[469]$_DFFE_PP_/CLK at 0.3154, mean 0.2854; 0 of 1991 port registers over
   port_skew/func/SS/pclk pass 0.0024952 ns (at most 0.25), u_apb.apb_slverr$_DFFE_PP_/CLK at 0.08785, mean 0.09034; 0 of 69 port registers over

``pclk`` reads 2.4 to 2.6 ps at every corner, and mode ``shift`` gives the
same figures against its 500 ps. Clock slew is 38.2 ps at TT (limit 60 ps).

The SRAM paths are still met: sign-off's slack check passes every endpoint
at every corner in both modes, the SRAM paths included (estimates, since the
SRAMs have typical views only), and the flat timing check reads hold into the
SRAMs +55.8 ps at SS and +27.3 ps at FF. The clock stage's last round left an
early SRAM clock pin 87.0 ps from its target (``build/zrop/logs/clock.log``).

Figures
-------

============================  ==========================  ==========================
figure (top)                  run 039 (a53a871)           runs 040 and 041
============================  ==========================  ==========================
port skew at SS, ``clk``      74.1 ps (failed)            33.2 ps
setup, ``func``, SS           +7.6 ps                     +4.2 ps
setup, ``shift``, SS          --                          +7,811.2 ps
hold at FF, both modes        +10.5 ps                    +11.6 ps
cell area                     9,165.8 um2                 9,103.6 um2
wire length                   --                          1.3078e+06 um
sign-off power                137.29 mW                   137.25 mW
IR drop, VDD / VSS            --                          1.11% / 1.12%
clock skew at SS              --                          58.7 ps
mutants, all / control        28 of 30 / 20 of 20         29 of 30 / 20 of 20
coverage, lines / branches    --                          99.8% / 99.6%
============================  ==========================  ==========================

A dash marks a figure of run 039 that was not kept. Setup at SS is
``zcull_ready`` into ``u_bounds.skid_valid``, and hold at FF is the scan path
from ``u_bounds.zcull_bx[10]`` to ``u_bounds.zcull_zmax[3]``. The tile is
unchanged: setup +26.9 ps, hold +8.4 ps, ``shift`` +9,137.9 ps, IR drop
0.28% / 0.27%, mutants 29 of 30 and 16 of 20, coverage 98.6% and 98.6%.

The top's draw of mutants leaves survivor 1 alone (bit 42 of the evaluator's
field mux, proved unobservable by ``tests/proofs/survivor_bit42.py``).
Survivor 6 of run 039 (``state == IDLE`` stuck at 0 in the raise term of
``zrop_apb``) is caught, by the bound on every APB access's end from above
(commit 59232db).

Own checks
----------

Beside sign-off, on both levels' final netlists:

- Vt mix and gating: SLVT 13.01% of 255,057 cells (limit 28%), 98.26% of
  37,278 flops behind clock gates (limit 90%).
- Four-state reset check: 88 passed on the RTL and on the netlists.
- Scan shift through every chain: chain 0 4,177 flops, chain 1 109, chains 2
  to 9 4,124 each, all shifted out after exactly their length.
- Flat timing, both levels: ``func`` setup +11.6 ps at SS, hold +21.9 ps at
  SS and +6.9 ps at FF; ``shift`` setup +7,811.4 ps, hold +6.9 ps at FF. With
  ``scan_en`` freed: setup +43.4 ps at SS, hold +41.6 ps at SS and +15.7 ps at
  FF, and 205.2 to 217.2 ps from the port to each tile against 250 ps.
- Power ratios at the typical corner, standard cells: idle 5.095 mW, quarter
  rate 26.978 mW, full load 73.107 mW, so 7.0% and 36.9% against the limits
  of 15% and 40% (run 037: 9.3% and 38.5%). The top's own logic draws 3.932
  mW at idle, 3.335 mW of the block's idle being clock power.
- The assertion bench passed its twelve runs with no assertion failure, and
  all fifteen proofs of ``make survivor-proofs`` passed, the exchange proof
  among them.

Mend stage
----------

The mend stage of run 040 (``build/zrop/logs/mend.log``)::

   mend: 3 hold buffers swapped to SLVT
   mend: 0 hold buffers on paths that still miss setup
   mend: 451 nets on paths within 25 ps of setup kept from hold repair
   mend: 0 cells on the feeds into the tiles swapped to LVT
   mend: 110 delay cells in front of gates behind zcull_ready

Its guarded hold repairs put 133 and 24 buffers in, and its setup repair was
taken back by the repair itself, since timed in full it ended worse than it
began. Two steps changed no cell: moving the hold buffers still on paths
that miss setup off the trunks, and the LVT swap of the feeds into the tiles.
Commit 034b81f moves both to ``flow/zrop/retired/mend_steps.tcl``, which no
make file sources; at commit 703385f ``flow/zrop/mend.tcl`` runs them in
place. Run 041's mend log has the other three lines with the same counts,
and its layout is run 040's.

Cells
-----

The top's own cells (``scripts/buffer_classes.py`` and the stage figures):
52,169 cells without taps and fill, of them 12,673 buffers, 13,806 flops and
25,690 other logic, with 14,797 taps. Of the buffers, 921 are in the clock
tree, 6,244 come from hold repair (1,964 inserted in the clock stage, 3,138
in routing, 985 in the ECO and 168 in the mend, 11 of them removed again),
2,206 from setup repair, 2,009 from slew and load repair, 1,183 at the ports
and 110 are the mend's delay cells. The count of run 037 in the README
(3,188 from hold repair) was not recorded with its method, so it is not
compared here.

Views
-----

``make views`` and ``make views-check`` ran on run 041's build, at commit
034b81f, after the run. The views matched sign-off's worst setup at SS and
hold at FF in both modes at both levels exactly: top +4.2 and +11.6 ps in
``func``, +7,811.2 and +11.6 ps in ``shift``; tile +26.9 and +8.4 ps, and
+9,137.9 and +8.4 ps.
