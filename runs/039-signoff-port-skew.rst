039 Sign-off of the APB set-up phase mend: port skew at the top
================================================================

Commit a53a871 was cloned into a fresh folder beside the shared lock, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there on
2026-12-24 from 08:18 to 09:22 (64 minutes). It rebuilt both levels through
the flow, the top with the mend stage of commit cdfeb31 (run 038, build d).
The tile signed off; the top failed one check.

::

   SIGNOFF PASS zrop_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL zrop (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  clocks       14 of 16 items passed, 1518 s
         fail port_skew/func/SS/clk: 0.074077 ns (at most 0.04445), u_input.entry_plane[7]$_DFFE_PP_/CLK at 0.5335, mean 0.4594; 256 of 1991 port registers over
         fail port_skew/func/TT/clk: 0.049563 ns (at most 0.04445), u_input.entry_plane[7]$_DFFE_PP_/CLK at 0.3998, mean 0.3502; 108 of 1991 port registers over

Every other check passed: setup +7.6 ps at SS and hold +10.5 ps at FF at the
top, the tile as in run 037 (+26.9 / +8.4 ps, final netlist MD5
``e18b89bf182f``), cell area 9,165.8 um2, sign-off power 137.29 mW. The top's
draw of mutants caught 28 of 30 and 20 of 20 in control. Besides survivor 1
(bit 42, proved), it left survivor 6: ``state == IDLE`` stuck at 0 in the
raise term of ``zrop_apb``, which raises every access one ``pclk`` edge later
through ``WAIT_LOW``. The testbench bounded an access's end from below only.

Every own check passed: flat timing in both modes (setup +9.7 ps at SS, hold
+3.7 ps at FF on ``u_bounds.zcull_zmin[20]``; ``shift`` setup +7,807.3 ps),
the four-state check (88 on RTL and netlists), scan shift through all ten
chains (chain 1 now 109 flops), the assertion bench and all fifteen proofs.
The run's figures were written to the clone's ``runs/signoff.csv`` and not
kept, since the top failed.

Cause
-----

The 256 late registers are the input stage's plane registers of one branch
of the tree: ``clkbuf_3_0__f_clk``, then three BUFx4 buffers
(``clkbuf_4_0_0_clk`` 87 ps at SS with a 100 ps slew, ``clkbuf_5_0_0_clk``
60 ps, ``clkbuf_6_0_0_clk`` 56 ps). Their mean arrival was 562 ps against
459 ps for all port registers of ``clk``. The clock stage had hung the early
clock buffers of ``u_plane.u_ram_lo``, ``u_plane.u_ram_hi`` and
``u_cache0.u_ram`` on these BUFx4 taps, each with up to 150 um of wire. It
tunes the SRAM pins' arrival over six rounds, but not that of the registers
below the taps it loads.

Two fixes were tried on the routed layout first. Upsizing the slowest buffer
on a late register's clock path, one at a time, brought every port register
within 35 ps of the mean after three buffers, but moved the reference of the
port budgets with the tree: sign-off then read setup -26.4 ps at SS on 168
paths from ``zcull_ready``. It was dropped.

Commit b31871d takes only the tree's BUFx12f buffers as taps for the early
SRAM buffers (109 taps instead of 231). The new tree, timed by sign-off alone
(``signoff run --only timing``):

=================================  ======================  ======================
figure (top)                       run 039 (a53a871)       b31871d
=================================  ======================  ======================
port skew at SS, clk               74.1 ps (limit 44.45)   passed (32.0 ps by the
                                                           timing reports)
setup at SS / hold at FF           +7.6 / +10.5 ps         +4.2 / +11.6 ps
flat timing, ``func``, SS / FF     +9.7 / +3.7 ps          +11.6 / +6.9 ps
worst SRAM clock pin off target    109.3 ps                73.0 ps
cell area (flow)                   9,165.8 um2             9,103.6 um2
=================================  ======================  ======================

The SRAMs' clock pins still end up to 73 ps from their targets, since fewer
taps lie within reach; sign-off's timing of the SRAM paths passes, and those
figures rest on typical-only views. The mend stage put 110 delay cells in
front of gates behind ``zcull_ready`` on this tree, against three before.
Run 040 signs the new layout off.
