031 Testbench failures over seeds and periods
=============================================

The testbench is to be held fixed for release 2.0 at 800 ps, so every failure
that it shows at other seeds was traced to its cause first. The runs below were
made on release 1.2's design, with the samples-passed patch folded into the
sources (commit 17b52f6). ``scripts/bench_seeds.py`` builds the bench as
sign-off does and runs each of its twelve runs as sign-off gives it (column
``s``) and with ``+seed=1`` to ``+seed=20``, at ``+period_ns=0.889`` and
``+period_ns=0.8``: 504 runs, about two minutes on eight cores.
``scripts/seed_table.py`` wrote the tables from the script's CSV.

Before
------

At commit 5ae2cc6 (the folded sources, the bench as it was), 456 of 504 runs
passed. The bench of release 1.1 (commit 47bcda7) failed the same seeds of
``functions`` and ``planes`` and a similar set of ``apb_reset``, ``random`` and
``core_reset``. ``random`` fails at sign-off's own seed at 800 ps::

   ERROR at 13001.200 ns: hit latency 21 cycles exceeds 16: quad (3258,1643) tile 2 taken at edge 16230, tile quiet since edge 15676

.. include:: 031-seeds-before.txt

Causes
------

Each failure was traced edge by edge, with probes bound into a scratch copy
of the bench that print the tiles' queue heads, credits and hold reasons, the
bound merger's queues and takes, and the bench's own count at each edge. None
of the failures is a fault of the design. The RTL is unchanged.

**Bound reports split by the merger (specification incomplete).** Every
hit-latency failure in ``functions``, ``planes``, ``apb_reset`` and ``random``
was a quad held by the bound path while the bench's count of waiting reports
was 0. The failing tile's head was a hit that may update, with every issue
condition met except its bound credits (all eight out), and the merger took an
update at every edge with ``zcull_ready`` high. The specification counted one
report per 8x8-pixel block for each beat, but the merger merges only the
updates of a block that reach it together. Once one tile serves a quad late,
its update arrives apart from those of the other three quads of its beat and is
reported on its own, and the uneven merger queues then keep the tiles out of
step. In ``apb_reset`` seed 16 at 889 ps, over edges 2400 to 2790, 81 beats
gave a count of 62 reports where the port sent 118, and one block of the beat
at edge 2430 was taken at edges 2443, 2485, 2519 and 2567. The quad that
failed in ``planes`` seed 10::

   SB E5148 wait=0 add=1                                   the bench counts no wait
   T1 E5153 head=1(1061,529) hit=1 mu=1 rd=1 bc=0/0 why=BOUND
   T1 E5155 head=1(1061,529) bc=0/1 why=BOUND
   T1 E5157 iss=1 bc=1/0 why=go                            issued four edges late

**Held bound port counted as sending (bench misread).** The bench emptied its
count at every edge, with ``zcull_ready`` low too, and set aside only the 32
edges after a low. In ``random`` seed 1 at 800 ps the port was held most of the
time until edge 16196, with every merger queue full, and the quad taken at edge
16230 was held for bound credits at edges 16238 to 16242, giving 21 cycles.

**Wait ended too early (specification incomplete).** The count sent a beat's
reports from the beat's own edge, but they reach the merger 12 to 16 edges
later, and held tile queues drain after that. ``functions`` seed 11 failed on a
quad taken one edge after the count had fallen to zero, while its tile still
had no bound credit.

**Wake test stimulus (bench fault).** ``apb_reset +then=wake`` at seed 5 and
800 ps failed "nothing waited for credits while the port was held": the test
held ``res_ready`` for eight cycles before offering its quads, by which time the
busy tiles had stopped the quad link, so no quad of tile 5 got in.

**Core reset bookkeeping (bench fault).** The bench cleared its scoreboard when
``rst_n`` rose. The block goes on for four edges after the first edge that
samples ``rst_n`` low, so a reset low at three edges or fewer rises before the
block has emptied. In ``core_reset`` seed 3 (a two-edge reset, low at edges 4555
and 4556) the bound port sent a report of the state before the reset at edge
4557, after the bench had dropped its blocks::

   ERROR at 4051.617 ns: bound report for block (11,1), which had no update

and seed 20 (low at edges 5365 to 5367) took a result of a quad from before the
reset at edge 5368. The specification said only that the ports are 0 while the
reset lasts, and nothing of a short reset.

**Results held by the result port (specification incomplete).** The bench set
aside every quad taken within 32 edges after ``res_ready`` was low, which the
specification did not state. With that margin at 0, 18 runs of
``backpressure`` and ``random`` failed. While ``res_ready`` is low the
collector stores up to six results a tile, the tiles run out of result credits
and hold their queues, and the feeder fills. After the release the collector
sends at most four results an edge, one a tile, stored results first and the
lowest tile first, while eight tiles at one quad every two cycles bring four an
edge, so a quad taken just after the release waits behind its tile's held
quads. ``backpressure`` seed 6 at 889 ps, quad (2111,1101) in tile 4, taken at
edge 22211 after ``res_ready`` was low at edges 22204 to 22209::

   E22209 4:H(2117,1103) Wr rc0 cq3                       held for a result credit
   E22215 sel=000f 4:H(2117,1103) Wr rc0 cq6              tiles 0 to 3 served first
   E22223 4:F(2111,1101)                                  reaches its tile 12 edges after it was taken
   E22232 S(2111,1101)                                    loaded, 21 cycles

**Quads held behind a miss (specification incomplete).** The bench set aside
every quad taken within 48 edges after its tile's last fill beat or a command's
end, which the specification did not state either. With that margin at 0, 110
runs failed by up to six cycles. As a fill arrives, the freed input stage takes
more beats, and their quads for that tile queue behind the miss quad, which
still waits for the last fill word. In ``workload`` seed 17 at 889 ps, tile 0
took four quads at edges 1977 to 1983, the last read beat came at 1982, the miss
quad issued at 1987 and was loaded at 1995, and the four held quads were loaded
at 1997, 1999, 2001 and 2003, so quad (1086,531) took 20 cycles. No failure came
from a command: the bench ends one only once ``STATUS`` shows the block idle.

Fixes
-----

The interface specification, section Latency, now counts the bound port as a
queue that sends one report at each edge with ``zcull_ready`` high. An updating
quad that its tile comes to more than two edges after its beat, and every
updating quad of a beat taken while reports wait, adds a report of its own, and
quads stay beyond the bound until the wait has been zero for 16 edges (commit
a954e08). The bench follows it exactly, and a ``zcull_ready`` low sets aside only
the quads taken before it, as the condition says (fe3e879). The wake test offers
its quads as it holds the port.

The section Resets now numbers the edges of a core reset: transfers go on at
edges 1 to 4, every port is idle from 5 to L + 6, and the block runs again from
L + 7, for any L of 1 or more. A hold of two ``clk`` cycles is sure to be
sampled, and the integration notes ask for that (f2a77a4). The bench does its
reset bookkeeping at edge 5, checks the ports idle from edge 5 through the sixth
edge after the rise and the offers standing through edge 4, and adds resets
held low at exactly 1 to 4 edges at full rate and in mid-traffic (19a6a53), and
a sweep of one- and two-edge resets over eight phases of a steady stream
(d714d95).

The same section now requires the result port to have been empty
(``res_valid`` = 0) at some edge since it last held a result back, before the
beat's edge, because the collector sends a stored result at every edge while it
holds one, so an empty port means empty buffers (1561014). A miss is ahead of
every quad that its tile takes after the miss quad, up to the edge at which the
result link takes the miss quad's result, and the quads that it held then load
two cycles apart: the k-th quad taken after that edge L, with n results of the
tile still due, has its result by L + 2(n + k) or within its bound. A flush or
invalidate is ahead of quads from the ``COMMAND`` write to the ``STATUS`` read
that shows idle (2ee698c). The bench follows both rules in place of its two
margins (f0df9d5, 653127d), and a read request that matches no waiting quad is
now an error.

Planted faults
--------------

Each mended check was seen to fail on a fault planted in a scratch copy of the
RTL, with the design as written passing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Planted fault
     - Result
   * - Merger takes only the lead tile at each edge
     - workload, latency, apb_reset seed 1 and random seed 1 at 800 ps fail (17 to 23 cycles)
   * - Tile starts with 5 bound credits, not 8
     - workload, latency and apb_reset seed 1 fail (17 to 19 cycles), random seed 1 at 800 ps passes
   * - Top leaves reset one edge early
     - core_reset fails at all 40 seeds and periods
   * - Result mask inverted on the edge-4 result
     - core_reset fails 40 of 40
   * - ``res_valid`` and ``zcull_valid`` dropped at edge 4
     - core_reset fails 40 of 40
   * - Tile ignores a reset that lasts one edge
     - core_reset fails 40 of 40 (26 of 40 before the full-rate directed step)
   * - One result credit fewer in each tile
     - backpressure seed 18 and random seed 15 at 800 ps fail (17 and 19 cycles)
   * - Collector idles one edge after its skid drains
     - 11 of 84 backpressure and random runs fail (up to 22 cycles)
   * - Tile loses one issue slot after each miss replay
     - random seed 7 at 889 ps and seeds s and 1 at 800 ps fail; the 48-edge margin caught none of 42
   * - Tile holds quads 31 cycles after a command
     - random seed 13 at 800 ps fails (the only run)
   * - Read request one line off
     - workload and misses fail on the request check

Checked quads
-------------

The bound port's correction sets aside more quads, because traffic that the
old count called free really made the tiles wait. The rules that replace the
two margins set aside fewer: over the 504 runs, the miss rule raised the
results judged from 3,959,850 to 4,108,488, and the result-port rule raised
those of backpressure, random and apb_reset by 3% to 23%. The table sums the final bench's figures over the 21 runs of
each test at 889 ps (800 ps is within 2%): results taken, results judged
against their limit, and results set aside for a wait of the bound or the
result port.

================  =========  =========  ==========
Run               Results    Judged     Set aside
================  =========  =========  ==========
workload          344,064    332,403    0
quarter           172,032    160,371    0
misses            246,729    175,586    0
functions         283,795    84,027     185,209
planes            234,070    90,507     117,071
apb               430,080    365,028    0
core_reset        622,730    510,912    1
apb_reset +then   102,846    83,982     6,843
backpressure      365,589    117,684    13,449
random            241,072    17,547     14,478
latency           264,250    216,529    36,060
================  =========  =========  ==========

``random`` judges only 7% of its results, since most of its traffic reaches
several blocks a beat. ``FIGURE hit_latency_cycles`` is at most 15 in every
run.

After
-----

At commit 5873dee all 504 runs pass. The bench was also run at seeds 21 to
100 at both periods at commit aa84e58, whose bench differs from 5873dee only in
the width of one index: 1,941 of 1,944 runs passed. Three failures remain,
and they stay listed:

* ``planes`` seed 99 at 889 and 800 ps, ``hit latency 17 cycles exceeds 16:
  quad (1048,527) tile 7``. With ``zcull_ready`` high throughout, tile 7's
  merger queue stays deeper than the others (2 to 7 entries against 0 to 3),
  its quads are served one or two edges late, and blocks that the count
  takes as one report are taken two to four times. Over edges 3825 to 3874,
  39 beats added 34 reports to the count where the merger made 50 takes.
* ``random`` seed 58 at 800 ps, ``hit latency 20 cycles exceeds 16: quad
  (4566,3192) tile 6``. Quads held by a low ``res_ready`` (edges 55850 to
  55890) reach the merger one tile at a time at edges 55895 to 55912, as the
  next walk arrives, and tile 6's merger queue climbs to five to seven
  entries. The count sent those beats' reports at their beats.

Both are the bound port's count again: the merger takes one lead block an
edge, and its per-tile queues become uneven in ways that the ports do not
show. Two narrower counts were tried on a scratch copy (a report of its own
for every quad served late, and one at the result's edge for quads held by a
miss or the result port). Both passed seeds 58 and 99 but set aside so much
that ``workload``, ``latency`` and ``backpressure`` failed their own checks of
how many quads were judged, so they were dropped. The design is not at fault:
the merger takes an update at every edge while it holds one, and a tile stops
only with all eight bound credits out. A count that follows the per-tile
merger queues, or a merger that waits a cycle for a tile whose head is older,
are the ways on.

.. include:: 031-seeds-after.txt

Not checked
-----------

The three failures beyond seed 20 above are not mended. The 16 edges after
the bound port's wait were measured on the traces (the path
from the quad link to the merger), not derived from the RTL. The seed table
runs the bench on the RTL only; sign-off's gate-level runs take the twelve runs
at seed 1. ``make signoff`` was not run on the folded sources.
