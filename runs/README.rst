Runs
====

Each run that decided something has a record of its own in this folder,
``NNN-name.rst``, with the lines of the reports that mattered, the cause, the
fix and the figures before and after. The table lists every recorded run.

Until a level is placed, WNS is the synthesis estimate of the layout (negative
is a miss) and TNS is synthesis's own timing with ideal clocks and unbuffered
fan-outs. Area is the cell area of the level without macros and tiles. A dash
marks a figure that the stage reached does not have.

=====  ==========  ===============  ==================  =======  =========  ====  ========  =========  ==========
Run    Date        Commit           Stage reached       WNS      TNS        Hold  Overflow  DRC count  Area (um2)
=====  ==========  ===============  ==================  =======  =========  ====  ========  =========  ==========
001a   2026-12-21  901a8f7 + tree   tile synthesis      -19 ps   -20.9 ns   --    --        --         3,064.8
001b   2026-12-21  e1a6e1e + tree   tile synthesis      +1 ps    -0.87 ns   --    --        --         3,110.4
001c   2026-12-21  e1a6e1e + tree   top synthesis       +19 ps   -0.70 ns   --    --        --         4,620.4
002a   2026-12-21  169778a + tree   tile early check    +1 ps    -1.71 ns   --    --        --         3,120.1
002b   2026-12-21  e1a6e1e + tree   top early check     -54 ps   --         --    --        --         4,555.6
003a   2026-12-21  901a8f7 + tree   tile placement      +38 ps   0          --    --        --         3,354.4
003b   2026-12-21  901a8f7 + tree   tile placement      +38 ps   0          --    --        --         3,373.3
003c   2026-12-21  169778a + tree   tile placement      +44 ps   0          --    --        --         3,389.0
003d   2026-12-21  169778a + tree   tile routing        +24 ps   0          +10   0         0          3,438.9
004a   2026-12-21  901a8f7 + tree   top placement       -98 ps   -9.67 ns   --    --        --         8,617.9
004b   2026-12-21  901a8f7 + tree   top placement       -68 ps   -2.14 ns   --    --        --         8,495.6
004c   2026-12-21  169778a + tree   top placement       -182 ps  --         --    --        --         --
004d   2026-12-21  169778a + tree   top placement       -158 ps  -18.4 ns   --    --        --         10,482.1
004e   2026-12-21  169778a + tree   top placement       -136 ps  -87.7 ns   --    --        --         10,804.6
005a   2026-12-21  169778a + tree   top synthesis       -65 ps   -13.5 ns   --    --        --         6,516.2
005b   2026-12-21  169778a + tree   top synthesis       +1 ps    -27.5 ns   --    --        --         5,692.3
006a   2026-12-21  169778a + tree   tile clock tree     +21 ps   0          +10   --        --         3,431.6
006b   2026-12-21  169778a + tree   tile ECO, routed    +30 ps   0          +10   0         0          3,439.4
006c   2026-12-21  169778a + tree   top clock tree      -428 ps  --         -205  --        --         --
006d   2026-12-21  169778a + tree   top clock tree      -139 ps  -128.7 ns  +5    --        --         10,582.9
006e   2026-12-21  169778a + tree   top routing         -120 ps  -53.2 ns   +7    0         0          10,936.7
007a   2026-12-21  fe4416e + tree   tile routing        +19 ps   0          +10   0         0          3,576.3
007b   2026-12-21  fe4416e + tree   top routing         -128 ps  --         --    --        0          --
007c   2026-12-21  fe4416e + tree   top placement       -141 ps  -3.30 ns   --    --        --         --
007d   2026-12-21  fe4416e + tree   top global route    -105 ps  -6.61 ns   --    failed    --         --
007e   2026-12-21  fe4416e + tree   top routing         -15 ps   -0.015 ns  +10   0         0          9,946.5
008a   2026-12-21  fe4416e + tree   tile sign-off       +27 ps   0          +8    0         0          3,560.7
008b   2026-12-21  fe4416e + tree   tile routing        +26 ps   0          +8    0         0          3,549.7
009a   2026-12-21  fe4416e + tree   top routing         -11 ps   -0.18 ns   +4    0         0          11,286.1
009b   2026-12-21  fe4416e + tree   top routing         -40 ps   -0.52 ns   +5    0         0          11,366.5
009c   2026-12-21  fe4416e + tree   top ECO, routed     -11 ps   -0.031 ns  +11   0         0          11,476.8
010    2026-12-21  d70f65e          top sign-off        +0.6 ps  0          +10   0         0          11,476.8
011    2026-12-21  5a1926f          tile placement      +34 ps   0          --    --        --         3,531.6
012a   2026-12-21  3f08356          tile routing        +22 ps   0          +10   0         0          3,565.3
012b   2026-12-21  3f08356          top ECO, routed     -24 ps   -0.48 ns   +10   0         0          11,410.5
012c   2026-12-21  0e63298          top ECO, routed     -15 ps   -0.34 ns   +10   0         0          11,383.7
012d   2026-12-21  6f3b251          top ECO, routed     +3 ps    0          +11   0         0          11,277.6
013    2026-12-21  d4cb015          testbench           --       --         --    --        --         --
014    2026-12-21  6f3b251          tile sign-off       +29 ps   0          +9    0         0          3,565.3
015    2026-12-21  6f3b251          top sign-off        +9 ps    0          +10   0         0          11,277.6
016    2026-12-21  6f3b251          power ratios        --       --         --    --        --         --
017    2026-12-21  bf1cb2e          tile sign-off       +29 ps   0          +9    0         0          3,565.3
018    2026-12-21  eab1e2a          tile clock tree     +10 ps   0          +17   --        --         --
019    2026-12-21  131f267          top ECO, routed     +12 ps   0          +11   --        --         --
020a   2026-12-21  2674b4e          tile sign-off       +27 ps   0          +8    0         0          3,517.3
020b   2026-12-21  2674b4e          top ECO, routed     -15 ps   -0.066 ns  +10   0         --         --
020c   2026-12-21  2674b4e          top sign-off        +7 ps    0          +9    0         0          11,801.0
021a   2026-12-22  f907e50          tile sign-off       +27 ps   0          +8    0         0          3,517.3
021b   2026-12-22  f907e50          top sign-off        +7 ps    0          +9    0         0          11,801.0
022a   2026-12-22  2a50037          tile sign-off       +27 ps   0          +8    0         0          3,517.3
022b   2026-12-22  2a50037          top sign-off        +7 ps    0          +9    0         0          11,801.0
023    2026-12-22  e89254a          mutant survivors    --       --         --    --        --         --
024a   2026-12-22  07c1293          tile sign-off       +27 ps   0          +8    0         0          3,517.3
024b   2026-12-22  07c1293          top sign-off        +7 ps    0          +9    0         0          11,801.0
025a   2026-12-22  8cc8ac3 + tree   top ECO, routed     +20 ps   0          +11   --        --         8,896.2
025b   2026-12-22  7062f5d + tree   top sign-off        +6 ps    0          +11   --        --         8,986.9
026a   2026-12-22  bfa1cc7          tile sign-off       +27 ps   0          +8    0         0          3,517.3
026b   2026-12-22  bfa1cc7          top sign-off        +6 ps    0          +11   0         0          8,986.9
027a   2026-12-22  cf9dd96          tile sign-off       +27 ps   0          +8    0         0          3,517.3
027b   2026-12-22  cf9dd96          top sign-off        +6 ps    0          +11   0         0          8,986.9
028    2026-12-23  d0bd75e + tree   ECO'd top sign-off  +6 ps    0          +12   --        --         --
029    2026-12-23  43bc3ce          ECO'd top sign-off  +7 ps    0          +12   0         0          9,059.9
030a   2026-12-23  43bc3ce          tile sign-off       +27 ps   0          +8    0         0          3,517.3
030b   2026-12-23  43bc3ce          ECO'd top sign-off  +7 ps    0          +12   0         0          9,059.9
031    2026-12-23  5873dee          testbench seeds     --       --         --    --        --         --
032    2026-12-23  aa84e58          mutant draws        --       --         --    --        --         --
033a   2026-12-23  313cba8          top ECO, routed     +6 ps    0          +11   --        --         9,033.1
033b   2026-12-23  313cba8 + tree   top ECO, routed     -24 ps   -1.77 ns   +11   --        --         9,122.7
033c   2026-12-23  313cba8 + tree   top ECO, routed     -14 ps   -0.46 ns   +13   --        --         8,984.5
033d   2026-12-23  313cba8 + tree   top ECO, routed     +31 ps   0          +12   --        --         9,008.2
034a   2026-12-23  101e4a2          tile sign-off       +27 ps   0          +8    0         0          3,517.3
034b   2026-12-23  101e4a2          top sign-off        +32 ps   0          +12   0         0          9,008.2
035    2026-12-24  5fe099f          top mutants         --       --         --    --        --         --
036a   2026-12-24  a3257e6 + tree   top ECO, routed     -6 ps    -0.14 ns   +10   --        --         9,163.2
036g   2026-12-24  a3257e6 + tree   top mend, routed    +11 ps   0          +7    --        --         9,163.2
036h   2026-12-24  44e59f6 + tree   top mend, routed    -23 ps   -1.38 ns   +12   --        --         --
036n   2026-12-24  70e4cee          top mend, routed    -9 ps    -0.04 ns   +8    --        --         9,143.7
037a   2026-12-24  c35b173          tile sign-off       +27 ps   0          +8    0         0          3,517.3
037b   2026-12-24  c35b173          top sign-off        +7 ps    0          +3    0         0          9,143.7
038a   2026-12-24  3b456ad          top mend, routed    +28 ps   0          +12   --        --         9,009.6
038b   2026-12-24  f4dcf3d          top ECO, routed     -3 ps    -0.01 ns   +9    --        --         9,160.5
038d   2026-12-24  cdfeb31          top mend, routed    +1 ps    0          +11   --        --         9,165.8
039a   2026-12-24  a53a871          tile sign-off       +27 ps   0          +8    0         0          3,517.3
039b   2026-12-24  a53a871          top sign-off        +8 ps    0          +11   0         0          9,165.8
039c   2026-12-24  b31871d          top mend, routed    +2 ps    0          +8    --        --         9,103.6
040a   2026-12-28  703385f          tile sign-off       +27 ps   0          +8    0         0          3,517.3
040b   2026-12-28  703385f          top sign-off        +4 ps    0          +12   0         0          9,103.6
041a   2026-12-28  034b81f          tile sign-off       +27 ps   0          +8    0         0          3,517.3
041b   2026-12-28  034b81f          top sign-off        +4 ps    0          +12   0         0          9,103.6
=====  ==========  ===============  ==================  =======  =========  ====  ========  =========  ==========

"+ tree" marks a run on RTL or flow files that were not yet committed. Rows
008a, 008b, 010, 014, 015, 017, 020a, 020c, 021a, 021b, 022a, 022b, 024a, 024b, 025b, 026a, 026b, 027a, 027b, 028, 029, 030a, 030b, 034a, 034b, 037a, 037b, 039a, 039b, 040a, 040b, 041a and 041b give sign-off's own figures (008b, 025b, 028 and 029 from ``--only``), and 007d
stopped in global routing with its placement's figures.

The lane count study (``make lanes``) writes its own table to ``lanes.rst``.
