027 Release 1.1
===============

Release 1.1 is commit cf9dd96, which adds run 026's figures in
``runs/signoff.csv`` to commit bfa1cc7. From a fresh clone of it beside the
project's lock folder, with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels to GDS, ran ``signoff run
--release`` at both levels, the own checks, the assertion bench and the
survivor proofs, from 20:57 to 21:54 on 2026-12-22 (57 minutes).

Sign-off
--------

::

   SIGNOFF PASS zrop_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at both levels, and the record check compared the
figures with ``runs/signoff.csv`` and passed (18 and 19 items). The final
netlists are byte for byte those of run 026 (MD5 of the tile's
``e18b89bf182f``, of the top's ``707bf5ed4467``), and ``runs/signoff.csv``
came out unchanged in the clone.

Own checks
----------

Every own check passed with run 026's figures: power at idle 6.021 mW,
quarter rate 27.922 mW and full load 74.155 mW of standard cells (8.1% and
37.7%), SLVT 13.0% and flops behind gates 97.9%, the four-state reset check,
the scan shift through every chain and flat timing in both modes. The
assertion bench passed its twelve tests with no failed assertion, and the
three survivor proofs passed.

Views
-----

``make views`` then wrote the 18 hand-off views of both levels from the same
build (22:00), and ``make views-check`` read each stand-alone SDC with the
delivered netlist and SPEF in fresh sessions. All eight comparisons passed,
equal to sign-off to 0.1 ps:

==========  =====  ======================  ====================
level       mode   setup at SS (ps)        hold at FF (ps)
==========  =====  ======================  ====================
zrop_tile   func   +26.9                   +8.4
zrop_tile   shift  +9,137.9                +8.4
zrop        func   +6.4                    +10.9
zrop        shift  +7,803.9                +10.9
==========  =====  ======================  ====================
