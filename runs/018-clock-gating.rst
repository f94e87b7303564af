018 Clock gating from the tile's data flow
==========================================

Run 016 left both power ratios failing on the final netlists: the clock tree
above the 4,171 small clock gates that synthesis had made runs at every load.
Read again with the SPEF extracted from those layouts, they gave 19.6% at idle
and 44.9% at quarter rate (16.47, 37.70 and 84.02 mW), so the wires do not
change the picture. This run merges the gates and adds a root clock gate to
each tile, which stops the whole tile tree while the tile has nothing in
flight and nothing arrives. The RTL and flow changes are commits ec86c37 and
eab1e2a.

Options tried
-------------

Besides the variants of run 016, one gate per pipeline stage of each lane was
tried in RTL (one ``zrop_clock_gate`` per stage enabled by that stage's valid,
in place of the lane's single gate). Built to the clock tree stage without
parasitics, it gave 22.4% at idle and 43.2% at quarter rate as synthesized by
default, and 16.4% and 38.7% with merged gates: the ten extra gates per tile
sit on the always-running trunk and cost more at idle than they save at
quarter rate. It was dropped. The root gate below was measured against the
best flow-only variant of run 016, merged gates with small gate cells.

Design
------

Each tile now has one clock gate (``u_root_gate``) at the root of its tree.
Its enable is high while ``fd_valid`` is asserted, while the registered reset
``rst_n_port`` is low, or while any of these registers shows work in flight
or owed:

==========================  ==============================================
Term                        Registers
==========================  ==============================================
queue not empty             ``u_queue.entry_valid``
credit to the feeder        ``u_queue.fd_credit``
issue step                  ``u_issue.step``
credit returned             ``u_issue.rs_credit_port``, ``bd_credit_port``
context pipeline            ``u_context.stage_valid``
lanes                       ``lane_busy`` of each lane
update and refund           ``u_compare.update_pending``, ``bound_refund``
result and bound outputs    ``u_compare.rs_valid``, ``u_bound.bd_valid``
SRAM port                   ``u_sram.ram_ce``
control                     ``u_control.state`` not RUN, commands pending,
                            the four port registers, ``mq_evict``,
                            ``mq_miss``, ``ctl_idle`` low
==========================  ==============================================

The gate is clocked ahead of every register behind it, so its enable takes
a single port. The command, grant, fill and credit inputs are registered on
the free clock (eight flops per tile, with ``rst_n_port`` and the slot phase
``phase``), and those registers open the gate in the next cycle. The slot
phase moved out of the SRAM sequencer for the same reason: every tile must
keep the same read edges while its clock is stopped. The parameter
``ROOT_GATE`` (default 1) ties the enable high when it is 0, and so does the
define ``ZROP_ROOT_GATE_OPEN``, which the testbench's lockstep comparison uses.

Synthesis merges the inferred gates to at most 64 bits each at both levels
(``set_clock_gating -max_bits 64``, the top keeping its exception for the
bound port), and the layout bars ICGx3 and larger so that the tree is
buffered behind each gate.

Results
-------

Both variants were taken through the floorplan, placement and clock tree
stages, globally routed, and their wires estimated from the global routes
(``estimate_parasitics -global_routing``), which also wrote the SPEF that the
power analysis read. The top is the same netlist in both, since the tile is a
black box there. Power is for the standard cells at the typical corner with
the testbench's activity (seed 1, 0 RTL and 0 netlist errors in every run).

========================  ========  ========  ========  =====  =======  ========  ======  ==========
Variant                   idle      quarter   full      idle   quarter  gates     gated   tile slack
                                                        share  share    tile/top  flops   (grt)
========================  ========  ========  ========  =====  =======  ========  ======  ==========
merged gates, small ICGs  9.26 mW   28.38 mW  77.90 mW  11.9%  36.4%    79/341    96.3%   +0.4 ps
the same, root gate       5.38 mW   28.86 mW  78.33 mW  6.9%   36.8%    80/341    97.7%   +9.5 ps
========================  ========  ========  ========  =====  =======  ========  ======  ==========

Some lines from the reports::

  power_ratios: idle, standard cells 5.380 mW (sequential 1.415, combinational 0.649, clock 3.316)
  power_ratios: quarter, standard cells 28.856 mW (sequential 8.992, combinational 9.238, clock 10.625)
  power_ratios: workload, standard cells 78.334 mW (sequential 27.890, combinational 31.463, clock 18.981)
  check_vt_gating: zrop_tile (all copies)  cells 200504  SLVT 30744 (15.3 %)  flops 23472  gated 23408 (99.7 %)

The root gates cut idle power by 3.9 mW, since the tile trees stop. At quarter
rate each tile receives a quad every eighth cycle and its pipeline is longer
than that, so its gate is open in 93% of cycles, and the extra gate level most likely accounts for its
0.5 mW at that load. Both variants meet the targets of 13% and 37%, and the root gate is
kept for its idle margin. In the idle run without parasitics the eight tiles
draw 1.1 mW of 4.6 mW, so the top's own tree is now the larger share.

Setup across the tile is +9.5 ps at the slow corner with global-route wires,
on a lane path. The SLVT share over both levels is 13.5% and the gated share
97.7%. A lockstep run of every tile against an ungated copy
(``ROOT_GATE = 0``) on the same inputs showed no difference at any tile output
in ten tests, and the testbench passes its twelve tests.

Timing of the enable
--------------------

The enable is one OR gate after ``fd_valid``'s input buffer. At the clock
stage with global-route wires it has 55.9 ps of slack at the slow corner: the
gate's clock arrives at 37 ps, against 187 to 262 ps at the flops, which the
path gives up. The worst register path (from the control state) has 142.6 ps.

=====================================  =========
Path to the root gate                  slack
=====================================  =========
``fd_valid`` to ENA                    +55.9 ps
``u_control.state[0]`` to ENA          +142.6 ps
``scan_en`` to SE                      +19.8 ps
=====================================  =========

What was not checked
--------------------

Only the tile was laid out again. The top is the clock-stage layout of the
merged-gate experiment, built from the same RTL and settings, with tile views
of an earlier routed tile, so the tile's new clock insertion is not in the
top's timing. No variant was routed in detail, extracted, ECO-repaired,
proved equivalent or signed off, and the activity used seed 1 alone. The wires
come from the global route, not from extraction, so the figures are closer to
the routed ones than placement estimates are, but they are not final.

The top's clock-stage slack is -57.6 ps in its own flow report and -72.8 ps
when the layout is reloaded with global-route wires, on the known path from
``zcull_ready`` into the bound port's registers. It is the same in both
variants. A gate for a large top-level unit was not tried: after the root
gates, the top's own tree is most of the idle power, and that is the next
step.
