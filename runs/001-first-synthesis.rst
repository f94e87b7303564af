001 First synthesis
===================

Both levels were synthesized at the slow corner with ``make synth-tile`` and
``make synth-top`` from the RTL as it stood on 2026-12-21 (commits 901a8f7 and
e1a6e1e, with the tile and top RTL not yet committed). The top reads each tile
as a black box whose timing is guessed, because no tile view was named.

The first tile run missed the clock by 19 ps by the estimate of the layout, and
its own timing report showed the worst paths from ``rst_n``::

   Endpoint u_sram.ram_addr[4]$_SDFFE_PP0P_/D, slack -142.6498
   Startpoint rst_n, rising edge of clk
     500.0000   500.0000   input delay and latency
     168.3933   773.6573 v    102    76.5556   240.2899  _25613_/A -> Y (INVx3_ASAP7_75t_L) _05113_

Synthesis counted every port budget from the source of the clock, so an output
also lost the depth of the estimated tree (128 ps) that sign-off cancels with
its reference pin. The script now sets a zero clock latency after reading the
constraints, so that budgets count from the registers' edge as at sign-off, and
aims 5% beyond the sign-off derate as room for placement.

======================  ===========  ==========  ==========
Figure                  Tile before  Tile after  Top after
======================  ===========  ==========  ==========
cells                   22,504       23,048      29,382
area (um2)              3,064.8      3,110.4     4,620.4
SLVT share              9.4%         11.0%       1.9%
flops                   2,931        2,931       7,879
flops behind gates      97.4%        97.4%       62.9%
slack, estimate (ps)    -19          +1          +19
worst slack, raw (ps)   -142.6       -71.1       -66.1
TNS, raw (ps)           -20,902.8    -867.5      -695.7
======================  ===========  ==========  ==========

The raw figures take ideal clocks and wires by fan-out, with no buffers on
large fan-outs, so they are worse than the estimate. The top's worst raw path
runs from ``mem_wr_ready`` through an unbuffered enable to a clock gate.

The tile's ``rst_n`` still reaches about 2,900 flops through logic in what is
left of the cycle after its 500 ps budget. The estimate, which counts the reset
tree as built, leaves those paths 20 ps, so the tree is the first risk at
placement.

The top has 1.7 times its planned 17,000 cells, most of it in the eviction
buffer (2,048 bits) and the result and bound stores. Only 62.9% of the top's flops are gated, because the stores' write enables come
from the tiles, whose guessed outputs (at 0.4 of the period) make them late.
Synthesized against the tile's slow view from the first placement, the same top
gives 25,253 cells and 95.5% gated flops, met by 3 ps.

The tile's netlist was proved equal to its RTL (``make equiv-tile``,
EQUIVALENT, exit 0, 42 s). A copy with one XOR cell turned into an XNOR gave
NOT-EQUIVALENT (exit 1), and the target failed.
