002 Early sign-off on the synthesized netlists
==============================================

The constraints of both levels were held to their limits with
``signoff run signoff/LEVEL.toml --early build/LEVEL/synth/synth.v`` on
2026-12-21, on the netlists of run 001, and both configurations were read with
``--only lock,design``.

==========  ============================  ===============================================
Level       Run                           Verdict
==========  ============================  ===============================================
zrop_tile   ``--only lock,design``        PARTIAL: lock 2/2, design 14/14
zrop        ``--only lock,design``        PARTIAL: lock 2/2, design 14/14
zrop_tile   ``--early``                   PARTIAL: sdc 20/20, constrained 19/19, exceptions 3/3
zrop        ``--early``, no tile views    PARTIAL: sdc 21/21, constrained 12/12, exceptions 3/3
zrop        ``--early``, ss and ff views  FAIL: sdc, constrained and exceptions cannot run
zrop        ``--only lock,design,bench``  FAIL: 11 of the 12 testbench runs fail
==========  ============================  ===============================================

The locked limits give the top's port budgets in mode ``func`` only, and give
neither drivers nor loads, and the tile's limits give no port budget at all. The
sdc check needs a ``[[timing.port]]`` entry for every port in every mode, so
both configurations carry their own entries: the tile's budgets as derived in
its constraints, and at the top the same budgets for mode ``shift``, 300 ps for
the scan ports and the driver and load of the specification.

Without tile views the top's early run leaves the paths through the tiles
unjudged::

   note: there is no Liberty yet for zrop_tile (build/zrop_tile/views/zrop_tile_ss.lib), so its paths, unconstrained endpoints and unclocked registers were not judged

Once the placed tile's slow and fast views existed, the run stopped at the
missing typical view, which the default ASAP7 corners need::

   error run: corner TT: there is no file build/zrop_tile/views/zrop_tile_tt.lib

With a scratch folder holding those views and a copy of the slow view as the
typical one (``-D tile_views=...``), constrained passed 19 of 19 with the tile's
arcs. Only sdc failed, on ``derate/func: u_tile0, u_tile1, u_tile2 and 5 more:
derated 5%, with a typical view only``, because the copied view made the tile
look typical-only. A real typical view removes both failures.

The testbench run fails on the RTL as it stood: ten runs report a hit latency
of 18 to 25 cycles against 16, ``core_reset`` trips the assertion
``fill_only_when_waiting`` in ``u_tile4.u_control``, and ``apb_reset`` times
out an access. Only ``idle`` passes. These stand in ``signoff/pending``.
