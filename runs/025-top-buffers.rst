025 Buffers of the top
======================

The build of commit 81c8620 places 78,305 cells in the top, 42,038 of them
buffers: 26,717 from setup repair (``rebuffer``), 12,029 from hold repair,
1,265 from wire-length repair, 218 from slew and load repair, 910 at ports and
899 in the clock tree. This run classified them and tried the fix of each
cause in a trial build of the top from the same placement start (floorplan
and synthesis of 81c8620, the tile unchanged), each in a build folder of its
own, on 2026-12-22.

Classes
-------

``scripts/buffer_classes.py NETLIST TILE_LIBERTY`` follows each buffer back
through repeaters to the cell or port that drives it and forward to the pins
that it reaches, and puts it in the first class that fits: ``scan_en``, a scan
link, an SRAM pin, a tile pin, another input port, an output port, a net of 32
loads or more, the eviction buffer's registers, other logic. The origin comes
from the instance name that the repair step gave it. Before, on the ECO
netlist of 81c8620:

===============  ============  ===========  ==================  ====================  ============  =====  =====
class            setup repair  hold repair  wire-length repair  slew and load repair  port buffers  other  all  
===============  ============  ===========  ==================  ====================  ============  =====  =====
scan enable      1444          3            0                   1                     0             0      1448 
scan path        1836          9075         0                   0                     9             0      10920
SRAM pins        4548          0            1213                7                     0             0      5768 
tile ports       9153          402          39                  185                   0             0      9779 
input ports      731           1600         13                  8                     298           0      2650 
output ports     1399          9            0                   0                     603           0      2011 
broadcast        587           5            0                   0                     0             0      592  
eviction buffer  449           355          0                   0                     0             0      804  
other logic      6570          580          0                   17                    0             0      7167 
all              26717         12029        1265                218                   910           0      41139
===============  ============  ===========  ==================  ====================  ============  =====  =====

The clock tree holds 899 more. The causes, read from the logs, the paths and
the netlists:

- Timing-driven placement runs two passes of repair of its own and keeps them
  (``GPL-0107``, 2,600 um2, +35% of the cells). Those are most of the setup
  repair column.
- The router's repair cures nets that switching neighbours could disturb:
  resets, inputs of blocks (the tiles and SRAMs) and wires over blocks. No limit
  of the specification or of sign-off asks for it. With kept placement repairs
  off, it still put in 12,390 buffers in 4,462 nets at placement (``RSZ-0037``
  found 4,296 long wires).
- The flow freed ``scan_en`` from its case analysis and timed it at 889 ps
  with 300 ps of input delay into 13,754 scan enables and the eight tiles. The
  worst path of the ECO stage (``scan_en`` to ``u_tile4/scan_en``, -15.0 ps)
  ran through nine SLVT BUFx12f. Sign-off holds ``scan_en`` at 0 or 1 and never
  times it.
- Chains stitched by location cross from one leaf of the clock tree to the
  next at almost every link, and 6,275 of 13,754 links needed hold buffers. A
  typical link: launch behind ``clockgate$_251`` at 269 ps, capture behind
  ``clockgate$_254`` at 309 ps (FF), 17 ps of slack only with one buffer.
- ``mem_rd_data`` enters with a minimum delay of 0 at the mean clock arrival,
  and its 512 register bits sit behind inferred gates 35 ps later, so each bit
  took four BUFx4 of 16 ps.

Trials
------

Each row adds its fix to the one above it, except A and C, which keep the
placement repairs. Figures are the flow's own at the ECO stage (SS setup, FF
hold, estimated against extraction).

=====  ===========================================  =======  =====  ============  ===========
build  change                                       buffers  hold   setup (ps)    hold (ps)
=====  ===========================================  =======  =====  ============  ===========
base   release 1.0 flow (81c8620)                   42,038   12,029 -15.0         +9.8
A      ``scan_en`` keeps its case analysis          41,700   10,784 +1.0          +10.2
B      A, placement repairs not kept, scan links    31,110   4,179  +10.0         +11.5
       reordered by clock leaf
C      B with placement repairs kept                33,461   3,249  +8.0          +10.2
D      B without noise cures (reorder stopped at    20,166   14,038 +20.2         +10.5
       an inverter pair)
E      D with the reorder walking repeaters         9,240    3,042  +10.6         +10.1
F      E with a 15 ps skew limit                    11,055   3,896  +19.9         +12.0
G      E with the balanced scan chains              10,655   4,040  +10.5         +10.9
H      G, hold repair may use HB delay cells        9,183    2,963  +20.0         +10.6
=====  ===========================================  =======  =====  ============  ===========

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on builds G
and H (``signoff run signoff/zrop.toml --only slack,electrical,clocks``, 36,
13 and 16 items; H at +26.6 ps setup and +9.7 ps hold). H is the flow of
commit 8cc8ac3. Its buffers:

===============  ============  ===========  ==================  ====================  ============  =====  ====
class            setup repair  hold repair  wire-length repair  slew and load repair  port buffers  other  all 
===============  ============  ===========  ==================  ====================  ============  =====  ====
scan enable      26            0            0                   267                   0             0      293 
scan path        115           685          0                   104                   10            0      914 
SRAM pins        128           0            0                   2                     0             0      130 
tile ports       921           327          0                   535                   0             0      1783
input ports      211           1002         0                   1                     561           0      1775
output ports     22            0            0                   44                    611           0      677 
broadcast        54            1            0                   273                   0             0      328 
eviction buffer  13            108          0                   46                    0             0      167 
other logic      557           840          0                   897                   0             0      2294
all              2047          2963         0                   2169                  1182          0      8361
===============  ============  ===========  ==================  ====================  ============  =====  ====

What remains is explained by the floorplan and the budgets. The 1,002 hold
buffers on input ports are mostly ``mem_rd_data``, whose minimum delay of 0
needs about 24 ps of path (8 ps uncertainty, 10 ps margin, the register's
hold) and the gated registers' later clock on top. The 2,169 of slew and load
repair sit on the long nets between the spine and the tiles and on the
``scan_en`` tree (267), which now exists for load alone. The 1,182 port
buffers are one a port, as sign-off's electrical check asks. The tile
netlist stayed byte for byte the same in every build (MD5 ``e18b89bf182f``).

Not tried: register copies for the fan-out of ``u_input.capture`` and of the
feeder's plane words, and planned repeaters on the tile buses. Once the
noise cures were off, neither class was large enough to pay for them.

Unit clock gates and outline
----------------------------

The same flow then took the top with the four unit clock gates (commit
98be6b6, merged in 208b08a), and the outline derived from H's placed area of
73,028 um2 at 52% and 1.6:1 (476.28 x 298.62 um against 483.84 x 303.48 um).
Sign-off's ``slack`` check, or the flow where no sign-off run is named:

=====  ====================================================  ==========  =========  ==================
build  change from H                                          buffers     hold       setup at SS (ps)
=====  ====================================================  ==========  =========  ==================
I      unit gates                                            11,094      4,237      -17.0 (flow)
I2     unit gates, 15 ps skew limit                          12,139      4,513      -3.0 (sign-off)
I4     I2, ECO aiming 35 ps past zero                        12,139      4,513      -1.2 (sign-off)
J      I4 on the smaller outline                             13,095      --         -18.4 (flow)
K      smaller outline                                       --          --         -9.8 (sign-off)
K2     K, ECO aiming 35 ps past zero                         9,749       --         +6.4 (sign-off)
=====  ====================================================  ==========  =========  ==================

Every miss was on the ``zcull_ready`` load enables of the bound port's
output stage (``zcull_ready`` to ``u_bounds.skid_max[5]``, -3.0 ps in I2).
With the unit gates most registers sit a gate deeper, and the mean clock
arrival that the port budgets count from moved 80 ps later (541.6 ps against
462.9 in H, 30 ps skew limit), while the free-running ``zcull_`` registers
stayed where they were. Hold repair then put buffers on the shared
``zcull_ready`` net for the gated registers behind it. The own power check on
I2 gave 4.474 mW of cells at idle against H's 5.358 mW (clock 2.510 against
3.429 mW). The unit gates were taken out of release 1.1 (commit 6142e96),
and K2's flow became that of the release: the ECO aims 35 ps past zero and
the outline is the smaller one. Its final netlist is byte for byte the one
that the release flow built in the working tree (MD5 ``707bf5ed4467``).
