012 Top on the tile's new outline
=================================

The tile was built again on 2026-12-21 from its RTL of commit 3f08356, through
routing, its three timing views and its GDS, on the 95.04 x 68.04 um outline
of run 011. The top was then synthesized, placed, clocked, routed and repaired
four times on the 468.288 x 299.16 um die, with the tile's new views. Each
build was judged by sign-off's ``slack`` and ``electrical`` checks on the
routed top (``signoff run signoff/zrop.toml --only slack,electrical``).

First build
-----------

The first build (RTL of commit 3f08356) ended the ECO at -23.6 ps, and
sign-off read::

   zcull_ready -> clockgate$_929 (clock gating check)    -26.9 ps
   u_tile0 (rs_valid) -> u_results.res_qy[25]            -14.9 ps

``zcull_ready`` arrives 578 ps into the cycle and loads the bound port's
output and skid registers. Synthesis had put their enable into an
``ICGx8DC`` gate, whose clock pin sat 123 ps ahead of the registers in the
tree, and whose setup at SS is 87 ps. Synthesis now leaves those registers
out of clock gating, so their enable stays a multiplexer ahead of each
register (commit 71e2d8a).

Second build
------------

The second build ended the ECO at -12.7 ps, on ``scan_en`` paths into the
tiles that the flow times in func and sign-off times only in shift. Sign-off
read -1.7 ps on the bound merger's group stage, and -1.1 ps after an ECO that
aimed 20 ps past zero and could swap thresholds (commit 0e63298)::

   u_bounds.pair_stage_min[97] -> u_bounds.group_stage_min[11]   -1.1 ps

That stage compared two pair minima and then the two winners, two 32-bit
compares in series with 36 cells between the registers. The six compares of
the four pairs now run side by side, and a one-hot select takes the value
(commit 6f3b251).

Third build
-----------

=====================  ============  ============  ============  ============
Top (flow, SS)         place         clock         route         ECO
=====================  ============  ============  ============  ============
first build            -27.1 ps      -61.2 ps      -44.1 ps      -23.6 ps
second build           -15.7 ps      -82.4 ps      -77.5 ps      -12.7 ps
third build            +5.4 ps       -54.3 ps      -25.3 ps      +2.7 ps
=====================  ============  ============  ============  ============

==========================  =============  =============  =============
Sign-off, routed top        first build    second build   third build
==========================  =============  =============  =============
setup slack, func SS        -26.9 ps       -1.1 ps        +9.0 ps
setup slack, func FF        --             --             +116.8 ps
hold slack, func FF         +10.3 ps       +10.0 ps       +10.3 ps
setup slack, shift SS       --             --             +7,819 ps
cells (ECO)                 70,930         73,182         72,347
utilization (ECO)           54.55%         54.53%         54.46%
SLVT share (ECO)            13.2%          13.8%          12.3%
==========================  =============  =============  =============

The third build's layout is the one that the whole sign-off of the top takes.
The top placed at 54.1 to 54.6% of its core in these builds, against the plan's
52%, because its own logic grew beyond the plan's 17,000 cells (37,034 at
synthesis). A core of 138,440 um2 at 54.46% holds 75,391 um2 of cells,
SRAMs and tiles, which 52% would fit into 144,983 um2 of core, 4.7% more
area: a core of about 477.0 x 303.9 um and a die of about 479.2 x 306.1 um at
the same 1.57:1.
