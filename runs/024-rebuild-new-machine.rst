024 Clean rebuild on a new machine
===================================

The build machine was replaced after release 1.0, so the release had to be
shown to rebuild there. From a fresh clone of commit 07c1293, with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--record`` ran from 11:23 to 12:23
on 2026-12-22 (60 minutes). It used sign-off 1.6d. Beside it, ``.ci/run`` ran in
a second clean clone with an empty HOME.

Commit 07c1293 changes no RTL, testbench, constraint or flow file after the
release commit 2a50037, so the run had to give the release figures.

Sign-off
--------

::

   SIGNOFF PASS zrop_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zrop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` writes the figures to ``runs/signoff.csv`` and does not compare
them, so ``record`` stands as not applicable. The file came out unchanged in
the clone (``git status`` clean), which means that every figure equals the
release run's. The lock check was not applicable because the clone had no
lock folder beside it. ``signoff lock`` in the working tree gave LOCK PASS.

Both final netlists are byte for byte those of runs 020 to 022 (MD5 of the
tile's ``e18b89bf182f``, of the top's ``418485839b99``).

Own checks
----------

Every own check passed with run 022's figures: SLVT 12.9%, flops behind gates
97.9%, the four-state check on RTL and netlist, scan shift through every
chain (tile 1, top 10), flat timing (func setup +7.0 ps at SS, hold +2.7 ps
at FF in both modes), and power at idle 5.896 mW, quarter rate 28.878 mW and
full load 77.729 mW of standard cells (7.6% and 37.2%).

CI
--

``.ci/run`` passed in 8 minutes 19 seconds (498 s), with the sign-off build
using other cores at the same time.

Views
-----

``make views`` then wrote the 18 views of both levels on the same build
(14:28 to 14:37), and ``make views-check`` passed all eight comparisons, each
view slack equal to sign-off's::

   views_check: zrop func SS setup         views 6.7 ps, sign-off 6.7 ps
   views_check: zrop func FF hold          views 9.4 ps, sign-off 9.4 ps

The tile's timing views carry each corner's own delays, since every corner is
written in a session of its own. Clock-to-output in the first table entries
reads 279 to 376 ps in the SS view and 155 to 212 ps in the FF view.

Not run
-------

The release run (``--release``) was not repeated, since no design file changed.
