032 Mutant draws with other seeds, and the counter's proofs
===========================================================

Sign-off's mutant draw, at its default seed, passes at both levels and stays
as it is. To find weaknesses that it does not reach, the draws at ``--seed 2``
and ``--seed 3`` were run at both levels on release 1.2's folded sources, with
``signoff run ... --only design,bench,mutants --seed N``. A draw of release 1.2
made earlier, whose seed was not recorded, had put two mutants in the counter.
Every survivor was then given a better test or, where it changes no output, a
proof in ``tests/proofs/`` that first refutes planted control changes beside
it. Mutants caught only by ``make bench-assertions`` or proved outside
sign-off still count as survivors in sign-off's tally.

Figures
-------

Caught of 30 drawn over all modules, and of 20 in control logic (bars 26 and
14). The tile's draw at seed 3 stays below its bar, because the survivors that
are closed there by proofs or by the assertion bench still count in
sign-off's tally. Before: the bench of commit 5ae2cc6 (top) and 5406d7b (tile). After:
the bench of commit aa84e58, which 5873dee keeps apart from the width of one index.

=========  ===============  ===============  ===============  ===============
Draw       All, before      All, after       Control, before  Control, after
=========  ===============  ===============  ===============  ===============
top s2     23 (fails)       26       18               18
top s3     25 (fails)       27       18               19
tile s2    28               29      17               18
tile s3    21 (fails)       24 (fails)      15               15
=========  ===============  ===============  ===============  ===============

Survivors of the top's draws
----------------------------

======  =============================================  ==================================================
Draw    Mutant                                         Closed by
======  =============================================  ==================================================
s2 4    ``u_read.pick_known`` at 0 in the pick stage   open: the next read request comes up to 2 cycles
                                                       later when the request register is held; address
                                                       and order are unchanged, and no specification
                                                       bounds the spacing of read requests
s2 5    ``u_sram.quad_read`` at 1 (tile 7)             ``make bench-assertions``: the SRAM is read at
                                                       every edge and the root gate never closes; the
                                                       gate watch at the end of every run fails
                                                       (``functions``, ``quarter``)
s2 9    found[15] at 1 in c's fraction count           ``survivor_eval_step.py`` (only a subnormal c's
                                                       bound changes, which never reaches the anchor)
s2 13   ``a_under_c[7]`` at 1                          ``planes``: new window-corner planes
s2 23   ``command_guard == 0`` at 1 (invalidate_busy)  ``apb``: an invalidate behind a flush over dirty
                                                       lines must read both busy bits
s2 24   ``fd_credit`` inverted in ``tile_busy``        ``make bench-assertions`` (root gate open at idle)
s2 26   sign-fill bit of small negative b at 0         ``planes``: new window-corner planes
s2 90   ``evict_word[0]`` at 0 on the hold path        ``survivor_evict_word.py``
s2 93   ``answered || refused`` at 1 (apb_slverr)      partly: ``survivor_apb_slverr.py`` proves that it
                                                       changes ``apb_slverr`` only in cycles without
                                                       ``apb_ready``, where APB does not sample it;
                                                       sign-off counts it
s3 0    found at 1 in the survivor's trailing count    ``survivor_eval_step.py``
s3 6    ``read_data[105]`` of the SRAM stage inverted  ``survivor_read_data.py`` (the compare reads the
                                                       register two edges after capture)
s3 13   constant 22 to 23 in a's ``msb_index``         ``survivor_eval_step.py``
s3 17   ``a_top[6]`` at 0 in ``a_over_b``              ``planes``: new window-corner planes
s3 18   ``u_align_a.cut`` at 0                         ``planes``: new window-corner planes
s3 99   ``victim_load`` inverted (victim_flush)        ``misses``: a flush behind misses waiting for the
                                                       eviction buffer
s3 108  ``credit_return`` at 1 (tile 3)                ``make bench-assertions`` (root gate open at idle)
======  =============================================  ==================================================

The two mutants of the earlier draw in the counter: ``passed != 0`` held at 1
on the counter's load enable only adds zero, which sign-off's proof left
undecided, and ``survivor_passed_enable.py`` proves it; ``out_enable`` held at
1 on the lane counts was proved equivalent by sign-off.

Survivors of the tile's draws
-----------------------------

======  =============================================  ==================================================
Draw    Mutant                                         Closed by
======  =============================================  ==================================================
s2 2    c's significand bit 13 inverted when negated   ``planes``: a negative c with a result in (0, 1)
s2 24   found[6] at 1 in b's fraction count            ``survivor_fraction_count.py``
s2 92   ``issue_busy`` dropped from ``tile_busy``      ``survivor_root_enable.py``
s2 94   ``u_issue.step`` not reset                     ``core_reset``: one- and two-edge resets swept
                                                       over a steady stream (queues stall)
s2 98   control ``busy`` at 1                          ``make bench-assertions`` (root gate open)
s3 2    constant bit in c's fraction count             ``survivor_fraction_count.py``
s3 4    constant 22 to 30 in c's ``msb_index``         ``survivor_fraction_count.py``
s3 5    ``tile_busy`` held at 1                        ``make bench-assertions``
s3 10   ``floor_index[3]`` at 1 in the floor mark      ``survivor_floor_mark.py``
s3 13   ``c_term_zero`` at 1 (c never anchors)         ``planes``: c above the window
s3 18   lane 0 gate's test pin at 1                    ``make bench-assertions``: the new
                                                       ``pulse_when_enabled`` assertion checks every gated
                                                       pulse against its enable
s3 22   bit 12 of the cut a term at 0                  ``planes``: a cut a term as the whole result
s3 26   constant bit in a's fraction count             ``survivor_fraction_count.py``
s3 27   ``is_high[3]`` at 1 in the bound maximum       ``planes``: a plane whose sample 3 sets exponent
                                                       bit 4 below the maximum
s3 90   lane 1's ``operand_valid`` not reset           open: after a one-edge reset the stray token is
                                                       overwritten before the compare; a probe saw every
                                                       tile output unchanged at both periods, unproved
s3 96   evict request in the grant state               ``survivor_evict_grant.py``, under the top's rule
                                                       that it grants only requests it has noted
s3 102  lane 1 gate enable at 1                        ``make bench-assertions``
s3 106  SRAM access at 1                               ``make bench-assertions``
s3 110  ``update_pending`` dropped from ``tile_busy``  ``survivor_root_enable.py``
======  =============================================  ==================================================

Each new test was seen to fail with its mutant at 889 and 800 ps and to pass
without it. Each proof refutes its planted controls before it proves the
survivor, and fails on a time-out or an undecided step.

Counter proofs
--------------

The testbench never sets the counter's bits 16 to 31 (its largest count is
40,269), and two faults of ``STATUS.idle`` are invisible at the ports. Two
proofs cover them, and run in CI with the survivor proofs.

``samples_passed_count.py`` proves by k-induction (depth 2) on the register
unit, with the count free, that each edge adds ``passed`` to
``SAMPLES_PASSED`` modulo 2^32 and that a core reset clears it, and on the
collector joined to the register unit (depth 4) that the count added at each
edge is the set bits of ``res_mask`` over the valid lanes taken two edges
before. It refutes a dropped carry into bit 16 (from 0x55f9fff0 plus 24), a
dropped carry into bit 31 (from 0x7fffffe8 plus 25), the upper part stepped by
2, a counter left by a reset, and a lane counted without its valid.

``samples_passed_idle.py`` proves that ``STATUS.idle`` is high only when every
sample taken at the port is in the counter, with the pipeline and a tracker of
samples in flight free (k-induction, depth 2). It refutes the collector's idle
without its phase term (step 4) and without its ``~out_full`` term (step 3).
Without the ``passed == 0`` term of ``status_idle`` the property still holds,
because ``status_idle`` is registered at the edge that adds ``passed``: idle
then rises at the edge at which the count arrives. The proof states that case
as proved rather than refuted.

``make survivor-proofs`` runs 14 proofs in 3 minutes 46 s on this machine.
