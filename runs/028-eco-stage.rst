028 The samples-passed ECO stage
================================

Release 1.2 adds ``SAMPLES_PASSED`` to release 1.1's routed top by a
functional ECO (``make eco``, scripts in ``eco/``). This run built the stage
and judged each version of it with sign-off's ``frozen``, ``slack``,
``electrical`` and ``clocks`` checks on the ECO'd top (``signoff run
signoff/zrop_eco.toml --only ...``), on 2026-12-22 and 23. The start is the
ECO stage of release 1.1 rebuilt from commit 5040da1, whose final netlist has
MD5 ``707bf5ed4467``, release 1.1's. The figures at the end are those of
commit 43bc3ce, whose sign-off record is run 029.

Plan of the change
------------------

``eco/eco_plan.py`` reads the patched top's synthesis, release 1.1's
synthesis and the start's netlist. Synthesis restructures the whole top after
even this small change, so a structural comparison called 12,112 registers
changed. The plan therefore compares next states: a register whose next state
(with its clock gate's enable as a hold) differs on random states, biased both
ways so that wide AND terms open, is changed, and a SAT proof on the two
netlists settles the rest. Random states alone missed ``STATUS.idle``, whose
next state is an AND of about 30 terms, and gave a different list on each
seed. The final plan:

====================================  =====
registers added                       51
registers changed                     99
clock gates added                     2
gate enables changed                  2
gates shared with added registers     1
gates copied from the synthesis       522
====================================  =====

The changed registers are the 32 ``response_data`` bits, ``STATUS.idle`` and
66 registers of the APB unit that read the decode. One gate of the APB unit
changed its enable. Every other register was proved unchanged.

Trials
------

Each row is a version of the RTL patch or the stage, judged at its own
repair step (the flow's figures, SS setup and FF hold) and then by sign-off
where it got that far.

=====  ============================================  ==============  =============================================
trial  change                                        flow (ps)       sign-off
=====  ============================================  ==============  =============================================
A      one 16-bit count before ``passed``, a plain   -437 / +12      not run: the count took 1,360 ps of FAx1 chain
       32-bit adder after it
B      A with a count per lane, summed at the next   -126 / +12      not run: ``passed`` to the adder's top bit
       edge
C      B with the counter's upper bits chosen by     +2.4 / +12.2    ``electrical`` failed: the copied gate of the
       the low bits' carry                                           collector, an ICGx1 by its original, drove
                                                                     the wire to its 13 flops with 347 ps of slew
D      C with a BUFx8 beside the copied gate         -4.6 / +12.2    ``clocks`` failed: 88.7 ps of slew at TT on
                                                                     ``sent_phase``. ``slack`` failed: -5.0 ps of
                                                                     hold on the scan link ``sent_lanes[11]`` to
                                                                     ``counted_phase``, which the flow does not time
E      D with a trunk buffer and a buffer among the  -6.3 / +12.2    all four pass, setup +4.0 ps: ``quads[0]`` now
       flops, scan flops spliced by clock net, hold                  also drives the copied read multiplexer
       repair in mode ``shift`` too
F      E with a buffer beside each start register    +2.3 / +12.2    all four pass, setup +5.8 ps, hold +12.0 ps.
       that the copied cones read                                    The full run then failed ``parasitics`` on 109
                                                                     nets and stopped ``power`` and ``ir``
G      F with a whole global route after the logic   +2.5 / +12.2    every check of the record run passes, setup
       step, and the new registers named with                        +6.9 ps, hold +12.0 ps (run 029)
       escaped brackets
=====  ============================================  ==============  =============================================

Trial F had two faults that the four checks did not show. Global routing
begun in the session after the logic step gave the edited nets no guides,
and the router left 109 of them without wires and without a message; the
routing step now runs a whole global route, and every step stops on a signal
net without wire. The new registers were also created with bare brackets in
their names, where the database escapes those of the netlist that it read,
so sign-off's extraction and power could not match them; they now take the
escaped form.

In one version the repair step shifted a start cell, ``hold82926``, by one
site, and ``frozen`` failed on it. The repair now holds every start cell and
puts back any that moves. Fill and decap under new cells are removed and the
gaps refilled, but sign-off's ``frozen`` check does not judge fill, so its
first list of exceptions named 1,124 fill cells that matched no change. The
list now holds only what the check judges.

Figures of the stage (trial G)
------------------------------

Sign-off's ``frozen`` check against release 1.1's routed top:

=========================  =====
cells added                1,013 (goal at most 2,000)
cells removed              242
cells resized              0
cells moved                0
nets rerouted              2,189
=========================  =====

The added cells are 522 copied gates, 51 scan flops, 355 buffers on start
register outputs and 8 clock cells from the logic step (936), and 77 buffers
from the repair step (4 for slew and 73 for hold). Its setup repair, which
aims 35 ps past zero, added no buffer and moved 20 new cells to another
threshold. The stage also removed 1,123 fill and decap
cells under new cells and added 1,617 to fill the gaps, which the check does
not count.

The ``except`` list of ``[frozen]`` (``build/eco/final/frozen_except.toml``)
holds 301 names: 242 gates swept as dead, 8 clock gates and buffers, and the
51 new flops, which are new sinks of the clock tree. No start cell was
resized.

Timing at sign-off, before (release 1.1, run 026) and after (trial G, run
029):

==========================  ==============  ==============
check                       release 1.1     release 1.2
==========================  ==============  ==============
setup, ``func``, SS         +6.4 ps         +6.9 ps
setup, ``func``, FF         +124.0 ps       +123.8 ps
hold, ``func``, SS          +29.3 ps        +29.5 ps
hold, ``func``, FF          +10.9 ps        +12.0 ps
setup, ``shift``, SS        +7,803.9 ps     +7,799.9 ps
setup, ``shift``, FF        +7,888.7 ps     +7,888.8 ps
hold, ``shift``, SS         +29.3 ps        +29.5 ps
hold, ``shift``, FF         +10.9 ps        +12.0 ps
==========================  ==============  ==============

The worst setup path is again a ``zcull_ready`` path of release 1.1. The
buffers on the start registers took the new read multiplexer's load off
``quads``, whose path to ``hits`` had fallen to +4.0 ps in trial E. The ECO's
own paths have more slack. The new flops are spliced into chain 0 between
``u_read.miss_tag[21]`` and ``u_read.miss_tag[20]``, which grows from 4,126
to 4,177 flops. ``make equiv-eco`` proved the final netlist of trial F equal to
the patched RTL (``EQUIVALENT``), and the link check passed on all 13,803
links and failed, as it must, on a copy with one ``pclk`` flop feeding a
``clk`` flop. Both run again in the release run.

Not checked here
----------------

The full sign-off of the ECO'd top, power, drop, DRC and LVS included, is run
029. The hold fix of trial E rests on the repair of the new scan links in mode
``shift``. The SAT proof of the plan judges each register's next state from
the same start state in both netlists, so it does not prove the change
sequentially, which ``make equiv-eco`` does.
