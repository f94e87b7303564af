036 APB exchange at a core reset, and the top's mend stage
===========================================================

An APB access that ended with ``apb_slverr`` = 1 around a core reset could
still take effect, and with a fast ``pclk`` the acknowledge of a refused
access could end the next one. ``zrop_apb`` refused a raised request on the
synchronized ``blocked`` flag without knowing whether the core had taken it,
and the core armed on ``request_sync`` alone, so the two sides disagreed in
three ways:

- Rated clocks, L = 7: a write of 0 to ``CONTROL`` first sampled at the
  second ``pclk`` edge after ``rst_n`` fell entered ``u_request_sync`` at
  ``clk`` edge 12. The core left reset at edge 13 with ``request_sync`` still
  0, armed, and wrote ``CONTROL`` at edge 15, while the APB side saw
  ``blocked_sync`` before ``acknowledge_sync`` and ended the access with the
  error.
- Rated clocks, L = 2: a ``COMMAND`` flush sampled after edge 9 was started
  by the running core, and the rise of ``blocked`` from edge 4 reached
  ``pclk`` before the acknowledge did. The access ended with the error and
  the flush ran.
- ``pclk`` at 1.013 ns: the acknowledge of a refused ``CONTROL`` read came
  after the next access, a read of ``EVICTIONS``, had raised its request,
  which then returned ``CONTROL``'s 1.

Cause and fix
-------------

Only the core decides an access that reaches it (commit 44e59f6). It
carries the access out at the edge after its start, or refuses it while its
registers are in reset or still hold requests (edges 4 to L + 7), writing
nothing and answering with the error. The APB side refuses an access on its
own only before raising it, ends a raised request only on its own
acknowledge, and raises a new one only once the request and the last
acknowledge are low. The request and the core's side of the exchange see
only the reset of both sides, so neither reset alone breaks an exchange.
The first rework let the core carry out requests at edges L + 6 and L + 7;
the new test caught a ``STATUS`` read there that returned 0, because the
idle terms behind it are registered and not valid until L + 8, and the core
now refuses up to L + 7.

The exchange proof (``tests/proofs/apb_exchange.py``, commit 1622076)
drives both clocks from free enables, so every ratio and phase is covered,
with free resets held as the interface specification requires. Unbounded
(PDR), in about a minute:

::

   apb_exchange: design: RTL as written, unbounded proof by PDR
   apb_exchange: took 62 s
   apb_exchange: PASS

It refutes five planted faults first, and the RTL before the mend fails
every property but the register-write binding within 13 to 24 steps. With
the two resets asserted together for fewer than three sampled edges, the
mended RTL fails ``acknowledge_own``: the ``pclk`` side clears a raised
request that the core then takes. The interface specification now asks for
both resets low together for four cycles of the slower clock whenever they
are asserted together, as the count of owed beats already needed.

The testbench's ``apb`` run carries the new ``apb_core_reset`` test behind
it (commit d587ff3), at ``pclk`` 5 ns and 1.013 ns in one run, because
sign-off takes twelve runs at most. Over the twelve runs at sign-off's
arguments and seeds 1 to 5, at ``clk`` 889 and 800 ps:

==================================  =======  ====================
RTL                                 passed   ``apb`` run
==================================  =======  ====================
before the mend (a3257e6)           132/144  fails 12 of 12
first rework (L + 6 carried out)    --       fails 11 of 12
the mend (44e59f6)                  144/144  passes 12 of 12
==================================  =======  ====================

On the sources of run 037 (c35b173), all twelve runs pass at sign-off's
arguments and seeds 1 to 20 at both periods, 504 of 504
(``scripts/bench_seeds.py --seeds 1-20 --periods 0.889,0.8``).

Layout
------

The top was laid out again through the flow, since the change is a few
gates in two units and the RTL, tile and constraints are otherwise those of
run 034. Every build below ran from synthesis in one build folder, with the
tile of run 034 (final netlist MD5 ``e18b89bf182f``), on four threads. WNS
and hold are the flow's own figures after its last stage.

=====  ============  ================================================  ========  =====  ======  =======
build  RTL           flow                                              WNS       Hold   Cells   Buffers
=====  ============  ================================================  ========  =====  ======  =======
a      first rework  flow of a3257e6                                   -6.1 ps   +10.2  52,076  11,957
b      first rework  a, with an area price on the ECO's repair         -5.9 ps   --     52,077  --
c      first rework  a, the ECO removing 92 late hold buffers first    -10.2 ps  --     52,087  --
d      first rework  c, with a setup margin on the ECO's hold repair   -10.3 ps  +0.6   52,080  --
e      first rework  c, with a 4 ps hold margin in the ECO             -10.2 ps  +8.1   51,826  11,707
f      first rework  e, with that margin on its setup repair too       -10.2 ps  +8.1   51,826  11,707
g      first rework  a, then the mend stage's threshold swap           +11.0 ps  +6.7   52,076  11,957
h      44e59f6       g                                                 -22.5 ps  +12.1  48,688  9,600
i      44e59f6       h, the mend moving hold fixes off the trunks      -13.2 ps  +1.9   48,782  9,694
j      44e59f6       i, with setup repair after the hold repair        -2.4 ps   +1.9   48,786  9,698
k      44e59f6       j, with the trunks left alone in that repair too  -6.3 ps   +1.9   48,788  9,700
l      44e59f6       k, with the mend's hold repair aiming 4 ps        +8.7 ps   +2.9   50,063  10,793
m      44e59f6       l, aiming 8 ps                                    +1.4 ps   +2.9   50,179  10,913
n      44e59f6       m, with hold repair again after setup (70e4cee)   -9.3 ps   +7.9   50,439  11,234
=====  ============  ================================================  ========  =====  ======  =======

A dash marks a figure that was not kept. Builds b to f were taken back.

Build a missed on ``zcull_ready`` into the bound merger's skid registers.
The clock stage had put a hold buffer on the trunk behind the port, where it
serves the report registers, short of hold at FF, and the skid registers,
short of setup at SS::

   Startpoint: zcull_ready (input port clocked by clk)
   Endpoint: u_bounds.skid_min[29]$_DFFE_PP_
                         578.0 1065.5 v input external delay
        1    1.0   13.4    1.5 1067.0 v zcull_ready (in)
        1    2.4   19.1   43.7 1110.8 v hold81438/Y (BUFx4_ASAP7_75t_R)
        5    6.1   11.1   19.8 1130.6 v input57889/Y (BUFx12f_ASAP7_75t_SL)
       ...
                                 -6.1   slack (VIOLATED)

Both sets of registers are clocked early at SS and late at FF against the
ports' reference register, which sits behind a clock gate, so the window
between their hold at FF and their setup at SS is narrow. An area price, removing such buffers, or other margins in the
ECO (b to f) ended at -6 to -10 ps, because the ECO's setup repair puts a
hold buffer back on the same trunk whenever hold breaks. A threshold swap of
that one buffer after the ECO (g) gave +11.0 ps, and sign-off's timing check
passed on that build.

With the refusal up to L + 7 (h) the placement moved again, and four SLVT
hold buffers stood in a chain on the trunk (60 ps at SS), 119 of 176 failing
endpoints starting at ``zcull_ready``. The mend stage then took its present
form (i to n, commit 70e4cee): swap, remove what still misses, hold repair
with every net of a path within 25 ps of setup left alone, so that hold is
fixed on the last net before each register, setup repair with the same nets
left alone, and hold repair once more. The flow's own timing and sign-off's
disagree on these paths, because each picks its own reference register for
the port budgets (u_read.entry_data[10] at 263.1 ps at FF in sign-off,
against 267.1 ps in the flow)::

   build l   sign-off setup +24.8 ps at SS, hold -1.05 ps at FF (10 endpoints)
   build m   sign-off setup +18.7 ps at SS, hold -2.4 ps at FF (2 endpoints)
   build n   sign-off setup +7.1 ps at SS, hold +3.5 ps at FF, timing check PASS

Build n is the layout that run 037 signed off, where the project's flat
timing check reads the same holds 4.8 ps short (run 037).

Not done
--------

- The cause, the ports' registers clocked on branches whose delay scales
  differently from SS to FF than the gated branch of the reference, was not
  attacked in the clock tree. The margin it leaves on ``zcull_ready`` is a
  few picoseconds at both corners.
- The mend's figures were read from the flow's own timing, which reads these
  port paths 16 ps worse in setup and 4 ps better in hold than sign-off.
