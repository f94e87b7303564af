033 Scan enable at the top
===========================

Since commit 8cc8ac3 the top's flow kept ``scan_en`` under the case analysis
of sign-off's modes (0 in ``func``, 1 in ``shift``), so no stage timed the net
from the pin to the top's 13,805 scan flops, their clock gates and the eight
tile pins. It was buffered for slew and load only. The tile closes its own
scan enable tree against 550 ps at its pin, taken as the top's 300 ps port
delay and 250 ps of wire, and nothing held the top to that. This run built
the top of the folded sources four times on 2026-12-23, each from synthesis
with the same tile (final netlist MD5 ``e18b89bf182f``), and read the flat
timing of the first and the last with ``scan_en`` freed.

Builds
------

======  =======================================================  =========  =====  =======  =========
build   ``scan_en`` in the flow                                  WNS (eco)  Hold   Buffers  Cell area
======  =======================================================  =========  =====  =======  =========
A       held constant (313cba8)                                  +5.6 ps    +10.7  9,960    9,033.1
B       freed, timed from ``clk`` into every register            -24.4 ps   +10.6  11,294   9,122.7
C       as B, ``pclk`` registers bounded to 889 ps with latency  -13.5 ps   +13.2  10,793   8,984.5
D       as B, ``pclk`` registers timed from ``pclk`` (7796729)   +30.8 ps   +11.5  10,376   9,008.2
======  =======================================================  =========  =====  =======  =========

WNS and hold are the flow's own figures after its ECO stage (slow corner for
setup, both corners for hold), and the buffers include the clock tree.

B failed on ``scan_en`` into the 108 ``pclk`` registers of chain 1. The port
is clocked by ``clk`` and the crossing bound from ``clk`` to ``pclk`` ignores
clock latency, but the port's input delay counts from the mean ``clk``
arrival, so the whole ``clk`` tree fell into the launch and none into the
capture::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_apb.addr_seen[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
                         300.0  780.5 v input external delay
                         889.0  889.0   max_delay
                         -59.8  829.2   library setup time
                                -24.4   slack (VIOLATED)

Setup repair spent itself on those paths, which no buffer could mend, and the
``zcull_ready`` load enables, the top's tight paths, ended at -15.2 ps. C
counted both trees, which still left ``pclk`` registers (about 27 ps of
latency) about 430 ps behind the ``clk`` launch (``clockgate$_348``, -10.7
ps), and ``zcull_ready`` ended at -13.5 ps. D times the ``pclk`` registers'
scan enable from ``pclk`` with the same 300 ps (``constraints/zrop_flow.sdc``,
which sign-off does not read), and closed with margin. Its ``scan_en`` path to
``u_tile6`` through the tile's timing view had +31.7 ps in the flow.

``scripts/buffer_classes.py`` counts 305 buffers on the ``scan_en`` tree of A
and 634 on that of D, 252 of them from setup repair, and 9,015 and 8,695
buffers outside the clock tree in all. The tree builder placed 1,671 clock
buffers in D against 935 in A. A clock stage run from D's placement with
``scan_en`` held and without the flow SDC built the same 1,647 ``clk``
buffers, and one from A's placement with D's settings built 1,024, so the
difference comes with the placement, not with the tree builder's view of
``scan_en``.

Flat timing
-----------

``make check-flat-timing`` on A and D (both levels' final netlists,
extracted SPEF), ``func`` mode, with the checks of ``scan_en`` that
``scripts/flat_timing.tcl`` gained in this change:

=====================================  ============================  =====================
check                                  A (``scan_en`` held in flow)  D
=====================================  ============================  =====================
setup at SS                            +31.8 ps                      +31.8 ps
hold at SS / FF                        +11.1 / -6.5 ps (70 ends)     +25.6 / +6.9 ps
``scan_en`` setup at SS                -1,404.8 ps (35,546 ends)     +50.1 ps
``scan_en`` hold at SS / FF            +11.0 / -8.6 ps (12 ends)     +44.9 / +12.6 ps
``scan_en`` to the tiles, limit 250    462.3 to 1,049.5 ps           192.3 to 219.2 ps
verdict                                FAIL                          PASS
=====================================  ============================  =====================

A's figures show what the check gives on a tree that no stage timed, and they
are the failing input that the new check must reject: every tile pin, the
setup and the FF hold of ``scan_en`` fail. A's ``func`` hold at FF also failed
on ``zcull_ready`` into ``u_bounds.skid_*`` (-6.5 ps), a miss of that build
alone. The tile delay is measured from the port to the first cell inside each
tile (``input1546/A``), since the tile pin is not a leaf of the flat netlist.

The sign-off build of D's sources is run 034.
