020 Sign-off of both levels from one build
==========================================

Both levels were built from a fresh clone of commit 2674b4e with ``make
signoff``, which holds the tile's root clock gate and merged gates (run 018),
the top's new grid and outline (run 019) and the testbench's wake-up and
APB cases. The flow took the tile through routing in under two minutes and the
top through its ECO in about 13 minutes, and gave the same figures in a second
clone of the same sources.

Flow
----

=====================  =======  ===========  ========  =======
Stage                  cells    utilization  WNS       WHS
=====================  =======  ===========  ========  =======
tile placement         24,470   55.94%       -3.1 ps   --
tile routing           25,361   57.95%       +22.6 ps  +8.9 ps
top placement          65,669   51.80%       +6.6 ps   --
top clock tree         71,293   51.76%       -62.0 ps  --
top routing            74,717   52.13%       -51.9 ps  +2.2 ps
top ECO                78,305   52.32%       -15.0 ps  +9.8 ps
=====================  =======  ===========  ========  =======

The flow's worst paths after the ECO start at ``scan_en``, which the flow
leaves free so that shift paths get hold repair, and end at tile ``scan_en``
pins (-15.0 and -11.7 ps at the 889 ps period). Sign-off holds ``scan_en`` at 0
in func and times shift at 10 ns, so no such path exists there. Behind them,
three paths from ``zcull_ready`` into the bound port's registers end at -4.8
to -3.1 ps in the flow; sign-off read +6.7 ps of setup on this layout
(``signoff run --only slack`` on the identical build of the first clone).

Sign-off
--------

The first tile run of ``make signoff`` passed 27 checks and failed ``record``
alone: its power (3.56 mW against 4.06), timed endpoints and wire length
differ by more than 2% from run 017's row of ``runs/signoff.csv``, since the
layout changed. Both levels were then signed off again on the same build with
``--record``.

The tile's run with ``--record`` ended::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +26.9 ps at SS, hold +8.4 ps at FF, 3.56 mW, and a static drop of
0.15% on VDD and 0.20% on VSS against its 0.5%. Its mutants check caught 29
of 30 drawn over all modules and 16 of 20 in control logic. Three of the
control survivors hold a clock gate's enable at 1 (``port_event``, the second
lane's ``gate_enable``, and ``update_pending`` among the root gate's busy
terms), which changes power and nothing at the ports.

The top's run with ``--record`` started while the tile's was still running,
to save time, and ended::

   SIGNOFF FAIL zrop (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its power, ir and levels checks read the tile's report, which the tile's
record run had removed when it emptied its folder at its start
(``macro.report: there is no file build/signoff-tile/report.json``). That is
a fault of the order in which the two runs were started here, which ``make
signoff`` does not share. Every other check passed on the new grid and
outline: DRC, LVS, routing, macros, slack at every corner (setup +6.7 ps at
SS, hold +9.4 ps at FF), electrical rules, mutants (28 of 30, 20 of 20 in
control, the survivors being bit 42 of the survivor field, proved
unobservable, and an exponent bit of the survivor normalizer), coverage
(99.7% of lines, 99.6% of branches) and gate-level simulation. The run wrote
the top's figures to ``runs/signoff.csv`` without its power. A run of the
three checks alone on the same build (``--only power,ir,levels``) passed power
(4 of 4 items) and solved VDD at 7.53 mV, 1.08%, against the top's 2.5%; the
session ended while it solved VSS.

Own checks
----------

The own checks ran on the final netlists of this build. Flat timing in shift
mode failed at first with no ``ram_`` paths: every tile register now sits
behind the root gate, and OpenSTA passes no clock through a gate whose test
enable is held at 1. With the sequential Liberty copies that ``make views``
uses (commit 30085b8) it passed on the same netlists and parasitics.

================================  ==========================================
Check                             Result
================================  ==========================================
Vt mix and gating                 SLVT 12.9%, flops behind gates 97.9%: pass
four-state reset check            RTL and netlist, 88 outputs each: pass
scan shift                        tile 2,934 flops; top ten chains: pass
flat timing, func                 setup +7.0 ps (SS), hold +2.7 ps (FF): pass
flat timing, shift                hold +2.7 ps (FF), ram_ +62.5, fd_ +63.4 ps: pass
power ratios                      idle 7.6%, quarter rate 37.2%: pass
================================  ==========================================

The power ratios come from the final netlists with the parasitics extracted
from their layouts. Quarter rate is 0.2 points above the 37% that closure aimed
at and 2.8 points under the limit. Of the idle power, the eight tiles now draw
1.16 mW and the top's own logic 4.73 mW.

Views
-----

``make views`` built the hand-off views from this build, and ``make
views-check`` read each level's stand-alone SDC with its netlist and SPEF in a
fresh timing session: worst setup at SS and hold at FF equalled the sign-off
runs' in both modes at both levels (tile func +26.9 and +8.4 ps, top func +6.7
and +9.4 ps).

Not run here
------------

The CI run of commit c393b79, in a clean clone beside these runs and at low
priority, passed in 51 minutes. The testbench's build, one generated file of
11 MB compiled on one core, took about 36 minutes in each of its builds.
