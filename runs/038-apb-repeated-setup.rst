038 A second set-up phase on APB, and the mend against the flat reference
==========================================================================

A master that starts a second set-up phase before its first transfer has
reached the access phase must get the first transfer's answer, and the
second transfer must not be carried out (interface specification, APB). Two
faults of ``zrop_apb`` broke that rule.

- Refused at once. At the rated clocks, with the registers at their reset
  values, a read of the unmapped offset 0x38 was refused at the edge that
  sampled a second set-up phase, a write of 0 to ``CONTROL``. The next edge
  cleared the ``done`` flag, because it had seen ``apb_enable`` low, and took
  the second set-up phase as the start of a new access. The core carried out
  the write, and its answer ended the master's next access, a write of
  ``BASE``, at the edge after its access phase was first sampled. ``BASE``
  then read 0 and ``CONTROL`` 0. A refusal during a core reset did the same.
- Held before it is raised. An access that waited in ``WAIT_LOW`` for the
  last acknowledge to fall, or for the core's ``blocked`` flag after a core
  reset, was raised with the address, direction and data of the second
  set-up phase, because the fields were loaded at every sample with
  ``apb_sel`` high. The testbench's probe found it at ``pclk`` 5 ns at the
  third edge after ``rst_n`` rose, and at 1.013 ns behind any read.

Cause and fix
-------------

A set-up phase that follows a set-up phase now belongs to the access that
the first one started: it keeps that access's ``done`` flag and starts
nothing (commit 3b456ad). The fields stay as the first set-up phase left them
from the start of an access until it is raised or refused (commit f4dcf3d).
The survivor proof of the error register follows its line, and its miter
starts both copies with the new set-up sample flag equal (commit f251fb4).

The ``apb`` run checks both (commits 623a0d1 to 71b6d27), at ``pclk`` 5 ns
and 1.013 ns. A read of 0x38 and a write of 0x26 refused at once, and a
write of ``PITCH`` refused during a core reset, each with a second set-up
phase that writes ``CONTROL`` or reads it; a write of ``PITCH`` and a read
of ``BASE`` held behind the last acknowledge and by the ``blocked`` flag at
edges 3 to 6 after the rise, with the same second set-up phases. Each is
followed at once by a write of ``BASE`` or a read of ``STATUS`` and by reads
of every register, and every access must end on its own answer, no earlier
than the section Samples passed allows, with its own register's data. Every
run also fails on an ``apb_ready`` outside an access phase.

==========================  ======================================================
RTL of ``zrop_apb``         ``+test=apb +then=apb_core_reset``, 889 and 800 ps
==========================  ======================================================
before both changes         fails, 33 errors; first: the write of ``BASE`` ended
                            on an ``apb_ready`` launched 0.000 ns after its access
                            phase was first sampled
3b456ad (refusal only)      fails, 15 errors; first: ``CONTROL`` read 0, expected
                            1, after a held write of ``PITCH`` at edge 3
f4dcf3d                     passes; seeds 1 to 20 at both periods 42 of 42, all
                            twelve runs at seeds 1 to 20 504 of 504
==========================  ======================================================

The ``apb`` run takes 176 us of simulated time (175 us before), and the
twelve sign-off runs 19.4 s of wall time at 889 ps. The exchange proof passes
on f4dcf3d (67 s). The specification leaves open which sample of a repeated
set-up phase counts for the refusal window of a core reset; the test lets a
second set-up phase at the second ``pclk`` edge after the rise end either way,
as long as ``PITCH`` matches the outcome.

Layout
------

The change was laid out by a new run through the flow, on the tile of run 037
(unchanged, final netlist MD5 ``e18b89bf182f``). Four builds of the top, with
sign-off's timing checks (``signoff run --only timing``) and the project's
flat timing check on each:

=====  ===========  ======================  ===================  ===================
Build  RTL          Last stage              Sign-off, SS / FF    Flat, SS / FF
=====  ===========  ======================  ===================  ===================
a      3b456ad      mend of 70e4cee (idle)  met / +11.9 ps       +31.8 / +4.1 ps
b      f4dcf3d      ECO                     -0.5 / +8.6 ps       +9.8 / **-1.5** ps
c      f4dcf3d      mend, zcull steps       -0.5 / --            +9.7 / +3.7 ps
d      f4dcf3d      mend of cdfeb31         +7.6 / +10.5 ps      +9.7 / +3.7 ps
=====  ===========  ======================  ===================  ===================

Build a, on the first change alone, met every timing check, and the old mend
stage found nothing to do. Build b, on the second change, ended the ECO with
setup at SS 0.5 ps short from ``u_input.entry_plane[112]`` into
``u_tile7/fd_plane[112]``, a chain of six RVT cells that the flow read at
+8.6 ps, and flat hold at FF 1.5 ps short on ``zcull_valid`` and
``zcull_zmin[18]``, whose sign-off hold was +8.6 ps.

The flat check counts the port budgets from the mean clock arrival of both
levels, which at FF lies before the top's own reference, so on the registers
behind ``zcull_ready`` it reads hold about 8 ps worse than sign-off, and the
flow reads it about 4 ps better than sign-off (run 037). The mend stage now
runs its guarded repairs on every layout with ``zcull_ready`` taken 10 ps
earlier for hold (commit cdfeb31):

- Taking the offset into the ECO stage instead failed: its setup repair keeps
  hold, and with the earlier input it left the skid registers 32 to 95 ps
  short of setup in the flow's figures.
- The guarded repair left ``zcull_zmin[18]`` 0.7 ps short, because the select
  net into its last gate is kept from the repair and its data pin had no
  setup to spare. A BUFx2 in front of the gate's select pin delays only the
  paths from ``zcull_ready``; the step puts one where the pin keeps 30 ps of
  setup (three cells in build d). A first try with a delay cell and 70 ps
  found no pin (the select pin had 46.4 ps).
- Letting the setup repair spend more area per period changed nothing, since
  it took the entry paths as met. Cells on paths into the tiles within 20 ps
  of setup now swap from RVT to LVT of the same size (97 cells in build d).

Build d, the flow at commit cdfeb31, is the layout that run 039 rebuilt; its
top failed sign-off's port skew check there, which these runs did not time. Its flat check passed in mode ``func`` (+9.7 ps setup at SS,
+3.7 ps hold at FF on ``u_bounds.zcull_zmin[20]``, +14.1 ps hold at SS); the
run was stopped in mode ``shift``, which run 039 checks. The flow's cell area
of the top rose from 9,160.5 um2 after the ECO to 9,165.8 um2.
