023 Tests and proofs for the mutant survivors
=============================================

Runs 020 and 021 left five tile survivors (27, 94, 96, 101, 106) and two top
survivors (1, 15) in the sign-off draw. Both levels met their bars with them,
but each needed a better test or a proof. This record covers the three
answers added in commits f933abb, 6577561 (both in release 2a50037) and
e89254a (after it).

Top mutant 15
-------------

Bit 9 of ``11'(base_exponent) + 11'(TOP)`` in the survivor normalizer, held
at 1 in ``u_tile4``'s second lane, matters only when the cut term's exponent
gives a sum of 0 to 28 and the survivor is below one. The lane then returns
1.0. The corner planes of the ``planes`` run went to tile 0 alone and seldom
reached that range. The run now ends with 28 planes in each tile, both lanes,
in which a at half a pixel cancels c exactly and b, from 2^-15 to 2^-2, is
the result. In the release run (022) the top's mutants check caught it::

   15,all,caught,test=planes,"rtl/tile/zrop_eval_normalize.sv:61: bit 9 of ..."
   ERROR at 9140.253 ns: bound report block (1200,200) zmin 3f800000 zmax 3f800000 is no set of its 10 updates (9 reports before)
   BENCH FAIL

The ``planes`` run takes 0.63 s at the tile's sign-off against 0.51 s before,
and all twelve runs 8.4 s.

Tile mutants 96, 101 and 106
----------------------------

Each holds a clock gate's enable at 1 (``port_event``, the second lane's
``gate_enable``, and ``update_pending`` in the root gate's busy term), which
changes power and no port. A check inside the design sees them, but
sign-off's bench may not reach inside the design (its design check failed a
``bind`` in the bench with ``bench/inside``). The check therefore went into
``make bench-assertions``: the idle run raises ``gate_watch`` after its first
600 cycles, and an assertion bound to every ``ICGx1_ASAP7_75t_L`` fails if its
enable is not 0 while the flag is up. Built with the assertions over the
sign-off's mutated tile and run as ``+test=idle``:

==========  ==============================================================================================
Mutant      Result
==========  ==============================================================================================
none        ``idle: 24 clock gates stayed closed``, BENCH PASS
96          ``Assertion failed in zrop_tb.dut.u_tile0.u_root_gate.u_icg.u_checks.closed_at_idle``
101         ``Assertion failed in zrop_tb.dut.u_tile0.g_lane1.u_lane1.u_clock_gate.u_icg.u_checks.closed_at_idle``
106         ``Assertion failed in zrop_tb.dut.u_tile0.u_root_gate.u_icg.u_checks.closed_at_idle``
==========  ==============================================================================================

They remain survivors in sign-off's draw. ``make bench-assertions`` runs on
RTL only and is in neither CI nor ``make signoff``.

Tile mutant 94
--------------

It holds the select of queue entry 0 at 1. Later selects override it, so the
head changes only at read pointer 3, which the pointer never takes after
reset. ``tests/proofs/survivor_queue_pointer.py`` builds a miter of the queue
as written against the changed copy and proves by k-induction (yices, depth 3)
that its nine outputs are equal in every cycle after reset for any inputs.
It first refutes two changes of the same select that do reach the head::

   survivor_queue_pointer: entry1-at-1 is refuted at the ports, as a control must be
   survivor_queue_pointer: entry0-at-0 is refuted at the ports, as a control must be
   survivor_queue_pointer: 94: sby PASS in 12.8 s
   survivor_queue_pointer: PASS, the select of entry 0 held at 1 changes no output of the queue after reset

Lane 1's ``in_a``, where sign-off names the mutant, is the queue's
``head_plane[31:0]`` with no logic between, which was read in the tile RTL and
is not part of the proof. The proof starts both copies from one arbitrary
state. Sign-off's own proof of 94 stays undecided, so it remains a survivor.

Not changed
-----------

Tile 27 rests on the SAT miter of run 017, which has no script. Top 1 has
``tests/proofs/survivor_bit42.py``.
