035 Survivors 9 and 104 of the top's draw
==========================================

Folding release 1.2's patch into the top's RTL moved sign-off's draw of
mutants, and run 034 left two new survivors at the top beside survivor 1,
which ``tests/proofs/survivor_bit42.py`` proves unobservable. Both change
what the block does at its ports under legal traffic, so each got a
testbench check rather than a proof. The testbench changes are commits
bcb535f and 4e434f9, tried on 2026-12-24.

Survivor 9
----------

``rtl/tile/zrop_tile_tags.sv:39``, bit 6 of ``line_tag[i]`` inverted in
``u_tile3.u_tags.line_match``. The inversion sits in the compare of one line
of tile 3, and tag bit 6 is ``qy[9]``, so that line never matches the tag it
holds. A quad whose line is filled into it misses again after the fill, and
the tile reads the same line a second time into the next victim. Results,
memory and bound reports stay right, because the blind line is never marked
dirty, and no check counted reads against the victim rule (the lowest
invalid line first). ``misses`` now ends with sixteen new random tags in
every tile after its last invalidate, looked up twice, and requires exactly
sixteen read requests from each tile::

   ERROR at 105450.513 ns: misses: tile 3 read 18 lines for 16 new lines after an invalidate (pass 1)

Survivor 104
------------

``rtl/top/zrop_evict_buffer.sv:155``, ``u_evict.wr_full`` stuck at 1 in
``~wr_full``. ``wr_enable`` becomes ``mem_wr_ready`` alone, so the eviction
buffer raises ``mem_wr_valid`` only after an edge at which ready was already
high. The bench's memory controller raised ready without regard to valid, so
the mutant only delayed write beats, which no rule spaces. A controller that
waits for valid before it raises ready, as the valid/ready convention
allows, never sees a beat, and the write link, the eviction and the miss
stop. The interface specification's Conventions now state that the block
raises every valid without waiting for ready (every port register loads as
``ready | ~full``). ``backpressure`` gains a stretch in which ``res_ready``,
``zcull_ready``, ``mem_rq_ready`` and ``mem_wr_ready`` each rise only for one
cycle after an edge that saw their valid without ready, over a walk that
writes back 32 dirty lines::

   ERROR at 83742.911 ns: ready after valid: 118 beats unsent and 32 results missing after 60001 cycles

Evidence
--------

Each mutation was planted by hand in a copy of ``rtl/`` (survivor 9 in tile 3
only) and the bench built as ``scripts/bench_seeds.py`` builds it. At
sign-off's plusargs and seeds 1 to 3, at 0.889 and 0.8 ns, each new check
failed 8 of 8 runs with its mutation and passed 8 of 8 without; the same held
with random initial values (Verilator's ``--x-initial unique``, reset seeds
1 and 2). All twelve runs passed at sign-off's plusargs and seeds 1 to 3 at
both periods (96 of 96). The ten runs other than ``misses`` and
``backpressure`` gave the same logs as before, and ``workload``'s figures are
unchanged (16.000 samples per cycle, 14 cycles, window 2,990.151 to 5,720.270
ns). ``misses`` grows by 2.0 us of simulated time and ``backpressure`` by 1.0
us.

Sign-off's own judgement, ``signoff run signoff/zrop.toml --only
design,bench,mutants`` at commit 5fe099f (the draw of run 034, since the RTL
is unchanged)::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Survivor 1 is the only one left at the top. The same run of the tile's
configuration gave 29 of 30 and 16 of 20, its survivors as in release 1.1.
``scripts/bench_seeds.py`` then ran ``misses`` and ``backpressure`` at
sign-off's plusargs and seeds 1 to 20 at both periods: 84 of 84 pass.

Not tried: the same stretch of ``backpressure`` should also catch ``~full``
mutants of the read unit, the result collector and the bound merger; none
was planted.
