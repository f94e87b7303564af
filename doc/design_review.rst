Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Findings R1 to R12 come from that review, S1 to S5 from a second review of
the revised plan, G1 to G10 from a review of the tile's root clock gate
(commit eab1e2a), read against the RTL before the tile was built with it,
P1 to P5 from a review of the plan for release 1.1 before its work began, and
U1 to U4 from a review of the top's unit clock gates (commit 98be6b6), read
against the RTL before the top was built with them, E1 to E4 from a review
of the plan for the samples-passed ECO of release 1.2 before its work began,
E5 from the review of release 1.2 as built, and F1 to F5 from a review of the
plan for release 2.0, the 1.25 GHz grade, before its work began.
Each fix is part of the specification, and each row names the testbench run of
``zrop_tb`` or the flow or sign-off run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads A, B and C of one tile hit words W, V and W in a row. C reads W
       before A's write reaches the SRAM while forwarding holds only V, so A's
       update is lost.
     - serious
     - Forward from every update in flight between a quad's read and its
       compare, newest first, and never across a fill or invalidate of the
       slot.
     - ``+test=functions``, tile pipeline model of ``make model``
   * - R2
     - With the first interleave, 4x1 stamps at qx 0 to 3 and 4 to 7 both land
       on tiles 0, 1, 4 and 5, which then get a quad each cycle, and
       throughput falls to 8 samples per cycle.
     - serious
     - Tile = ``{qx[1]^qy[1], qy[0]^qx[2], qx[0]^qy[2]}``, so each stamp hits
       four tiles and its neighbours the other four.
     - ``+test=workload`` (``FIGURE samples_per_cycle``)
   * - R3
     - Plane loads took a beat of their own, so primitives of one stamp gave 8
       samples per cycle.
     - serious
     - The plane rides in the first beat of its primitive and is used
       directly, and later beats read the slot.
     - ``+test=workload`` (mixed primitive sizes), ``+test=planes``
   * - R4
     - At a serpentine turn one set of tiles gets two groups in a row, and the
       waits raise a hit latency to 17 cycles.
     - serious
     - A 10-cycle path without waits, up to 3 cycles of queue and read-slot
       wait, 1 of result-lane wait and 2 spare, with the traffic bound and the
       extra wait beyond it stated.
     - ``+test=latency``, ``+test=workload`` (``FIGURE hit_latency_cycles``)
   * - R5
     - ``rst_n`` falls between a read request and its first beat. After the
       release the controller's beats fill the next miss with the wrong
       line, and a write cut off mid-line is framed with the next eviction.
     - serious
     - Read ids with an epoch bit, stale beats dropped, and an address on
       every write beat.
     - ``+test=core_reset``, message model of ``make model``
   * - R6
     - With nothing allowed between a ``zcull_`` pin and its register, the
       output register cannot tell whether its report was taken, so reports
       are lost or sent twice under backpressure.
     - serious
     - A ready input drives the load enable of its output register and skid
       entry, about 150 ps of the 284 ps on ``zcull_``.
     - ``+test=backpressure``, port budgets in sign-off
   * - R7
     - An asynchronous reset assertion reaches synchronous-reset flops at any
       phase, so port flops reset on different edges or go metastable.
     - serious
     - Both edges of each reset are synchronized, and ports drop valid and
       ready from a flop on the synchronized reset.
     - ``+test=core_reset``, ``+test=apb_reset``, crossing check in sign-off
   * - R8
     - Outlines sized from synthesized area at 58% would place at 61% to 76%
       once scan flops, tree and repair are in.
     - serious
     - Outlines sized from an estimate of placed area (tile 95 x 64 um, top
       443 x 277 um), with utilization measured after placement.
     - ``scripts/check_floorplan.tcl`` on the placed tile and top
   * - R9
     - With the stock macro tree, SRAM-to-tile and top-to-tile paths fail hold
       by about 40 to 60 ps, and aligned clocks fail the SRAM hold on 1,250
       inputs.
     - serious
     - Tile ``clk`` pins early by the tile's insertion delay, SRAM clock pins
       about 50 ps ahead of their drivers, and remaining hold buffers
       budgeted.
     - flat timing of both levels at SS and FF (hold on ``ram_`` and ``fd_``
       paths)
   * - R10
     - c = +0, a = -2^-149, b = +0 and dx = +0.5 round to -0, which compares
       above 1.0 as an integer and beats every stored depth.
     - minor
     - Clamp on the sign bit, so -0 and every negative result store as +0.
     - evaluator vector set, on the reference model and the lane's unit
       testbench
   * - R11
     - The shipped cache SRAM model ORs write data into the old word, so a
       fill into a used slot or a lowered depth simulates wrong.
     - minor
     - Own simulation models for both macros that replace the word.
     - ``+test=misses`` (fill, lowering update, read back)
   * - R12
     - An upright north-row cache has its read pins 47 to 84 um from its
       tile.
     - minor
     - North-row caches are flipped (MX or R180).
     - ``scripts/check_floorplan.tcl`` (cache orientation), flat timing
   * - S1
     - A miss picks a slot that an older quad still in the pipeline has yet to
       update. The slot looks clean, the fill overwrites the older write, and
       with a dirty victim the eviction reads stale words.
     - serious
     - The victim is chosen, and eviction or fill started, only after every
       older update of the tile has reached the SRAM. Flush and invalidate
       wait likewise.
     - ``+test=misses``, tile pipeline model of ``make model``
   * - S2
     - Two core resets flip the epoch back, and a slow read from before both
       returns with a matching id and fills a line with stale data.
     - serious
     - A count of read beats owed, not cleared by a core reset. Beats are
       dropped and no read issued until it is zero. The epoch bit stays.
     - ``+test=core_reset`` (two resets before a slow read returns), message
       model of ``make model``
   * - S3
     - A miss in one tile holds the whole beat in the feeder, so hits for
       other tiles already taken wait far beyond 16 cycles.
     - serious
     - A three-beat input stage, each quad sent to its tile as soon as that
       tile has credit, and ``quad_ready`` only while a beat slot is free.
     - ``+test=backpressure`` (a miss in one tile, then walks of stamps
       whose hits in the seven other tiles are held to 16 cycles)
   * - S4
     - A feeder repeater makes the credit loop five cycles, and two credits
       then give a tile two quads in five cycles, so throughput falls to
       about 13 samples per cycle.
     - serious
     - Tile queue depth 3 with 3 credits, sized for the longest loop, fixed
       before the tile is hardened.
     - ``+test=workload`` (``FIGURE samples_per_cycle``)
   * - S5
     - The IR-drop analysis of the top loads only the SRAMs, so the current
       of the eight tiles is missing from the 2% of the top.
     - serious
     - Each tile instance is loaded with the full-load power of the tile's
       own sign-off run, beside 3 mW per cache and 1.5 mW per plane SRAM.
     - IR-drop analysis of the top with each tile at its measured power
   * - G1
     - Enable timing at SS. The root gate sees the clock about 185 ps before
       the flops it feeds, and ``fd_valid`` reaches its enable through one OR
       gate from a port budgeted at 500 ps.
     - none
     - Only ``fd_valid`` and the registered reset reach the enable from the
       ports. The other inputs are registered on the free clock first.
     - Tile sign-off timing at SS (``fd_valid`` to the gate was +55.9 ps at the
       clock stage, run 018)
   * - G2
     - A quad reaches a tile that has been idle for hundreds of cycles.
     - none
     - ``fd_valid`` opens the gate in its own cycle and the queue then holds
       it open, so the quad is taken and answered as without the gate.
     - ``+test=apb_reset +then=wake`` (hits after 200 idle cycles, in
       traffic and after each reset), ``make bench-lockstep``
   * - G3
     - A fill, an eviction grant, a returned credit or a command reaches a
       tile whose gate is closed.
     - none
     - Fills and grants come only while the control is outside its run
       state, which holds the gate open. Credits and commands are registered
       on the free clock and open the gate one cycle later, on the edge where
       the first register behind it takes them.
     - ``+test=apb_reset +then=wake`` (a fill after 600 cycles, credits after
       200 cycles of held ports, flush and invalidate of an idle block),
       ``+test=misses``, ``make bench-lockstep``
   * - G4
     - The core reset is asserted or released while the gate is closed, and
       a quad comes in the first cycle the interface allows after it.
     - none
     - The registered reset opens the gate, so every reset acts on the same
       edge as without it. Every reset value is a rest value.
     - ``+test=core_reset``, ``+test=apb_reset +then=wake``
   * - G5
     - Scan shift and capture with the new gate.
     - none
     - ``scan_en`` drives the test enable of the root gate and of every other
       gate, so shift sees every gate open.
     - Scan shift through every chain (``make own-checks``), sign-off's shift
       mode
   * - G6
     - Hold between the free-clock registers (port registers, slot phase,
       ``rst_n_port``) and the registers behind the gate, and the tile's
       larger insertion delay at the top.
     - minor
     - The tree builder balances both branches. The tile's views and the top
       are rebuilt from the gated tile before any top figure is quoted.
     - Tile and top sign-off timing at FF, flat timing of both levels
   * - G7
     - A register behind the gate that changes on its own (a counter, a
       pointer, the SRAM read capture two edges after the read, the lane
       gate's latch) while the gate is closed.
     - none
     - None found. Every such register changes only under a term of the
       enable.
     - ``make bench-lockstep`` (traces of every output port with the gate
       and with it held open)
   * - G8
     - Fourteen of the busy terms never change the enable, because
       ``ctl_idle`` low covers the same cycles. A mutant that removes one
       changes no output.
     - minor
     - The terms are kept, one for each group of registers, so that the
       enable does not rest on the meaning of ``ctl_idle`` alone. Such
       mutants are listed as unobservable.
     - Sign-off's mutant draw of the tile
   * - G9
     - The gated tile was compared with an ungated copy only outside the
       repository.
     - minor
     - ``ZROP_ROOT_GATE_OPEN`` holds the gate open, and a project target runs
       both builds on the same tests and compares every output port in every
       cycle. It fails on a build with one output bit flipped.
     - ``make bench-lockstep``
   * - G10
     - No test was aimed at each needed term of the enable.
     - minor
     - The wake-up test takes every wake-up cause after a long idle, once in
       traffic and once after each reset.
     - ``+test=apb_reset +then=wake``
   * - P1
     - Removing about 22,000 buffers takes about 1,600 um2 of cells and 3,000
       um2 of die, which puts a die derived at 52% and 1.6:1 under the old
       goal's minimum of 144,000 um2.
     - serious
     - The specification's die-area goal is now 140,000 to 149,500 um2, and
       the floorplan derives the outline from the placed area of release
       1.1.
     - Sign-off's goals check (``die_area_um2``), run 026
   * - P2
     - A top flop stitched ahead of a tile's ``scan_in`` would drive a tile
       input that the RTL drives from a port, and the top's equivalence would
       fail.
     - serious
     - The top's share of each chain follows the tile's ``scan_out``, and
       the placement check refuses a chain that reaches a tile's ``scan_in``
       through anything but repeaters.
     - ``make equiv-top`` on the final netlist, ``make zrop-check``, the scan
       shift check
   * - P3
     - The IR analysis took the whole workload run with its warm-up of
       misses, so the tile read 3.56 mW against 7.44 mW at full load, and the
       top took a hand-copied 4.06 mW for each tile.
     - serious
     - Both levels take power over the workload's all-hit stretch
       (``load_start_ns`` to ``load_end_ns``), and the top takes each tile's
       figure from the tile's own run.
     - Sign-off's ``power`` and ``ir`` checks at both levels, run 026
   * - P4
     - A unit gate ahead of a unit's port registers would add its delay to
       port budgets that have no room for it, and move those registers off
       the mean clock arrival that sign-off holds them to.
     - serious
     - Each unit's port stage, with its load enables, stays outside the unit
       gate. The gates are not in release 1.1 (see U4).
     - Trial builds I to J of run 025
   * - P5
     - The longest hit is 15 cycles against 16, so one more register on the
       quad-to-result path, or a gate that opens a cycle late, would spend
       the last cycle of headroom.
     - serious
     - No register is added on that path, and the gates of the result
       collector and bound merger open in the cycle of ``rs_valid`` and
       ``bd_valid``.
     - ``+test=latency`` and the hit latency figure of every run
   * - U1
     - The memory links' port registers sit behind gates that synthesis
       infers, enabled from ``mem_wr_ready``, ``mem_rd_valid`` and
       ``mem_rq_ready``. The estimate of synthesis puts ``mem_wr_ready`` to
       its gate at +0.4 ps, against +24.4 ps before the unit gates.
     - serious
     - None. The structure is that of release 1.0, which sign-off passed,
       and the unit gates leave these registers outside. Release 1.1 has no
       unit gates, and its sign-off passed on these paths.
     - Sign-off's ``slack`` on the ``mem_`` ports at SS and FF, run 026
   * - U2
     - No target built the unit gate assertions, so a unit whose gate closes
       while a register must load was caught only by the scoreboard, a cycle
       later or not at all.
     - serious
     - With the unit gates, ``make bench-assertions`` binds the top's gate
       checks beside the tile's and counts every failed assertion (commit
       e0c9468, taken out with the gates in commit 6142e96).
     - ``make bench-assertions`` with the gates, which passed all twelve
       tests and failed on a build with ``report_valid`` dropped from the
       merger's busy term
   * - U3
     - ``mq_evict_rd`` and ``read_seen`` in the eviction buffer and
       ``word_valid`` in the read unit never open their gate alone, so a
       mutant that removes one changes no output.
     - minor
     - The terms are kept, one for each group of registers they cover, and
       their mutants are listed as unobservable.
     - Sign-off's mutant draw of the top
   * - U4
     - With the unit gates, synthesis builds the ``zcull_ready`` load enable
       from an AO21 and an INVx8 driving 87 loads, and its estimated margin
       falls from 43.1 ps to 26.8 ps.
     - minor
     - The routed margin fell with it. Every layout with the unit gates
       missed setup on these paths by 1 to 18 ps, so the gates are not in
       release 1.1.
     - Sign-off's ``slack`` in trial builds I2 and I4 of run 025
   * - E1
     - A writable counter needs ``apb_wdata[10:2]``, which release 1.1 never
       reads, so the ECO would add 18 ``pclk`` flops by the APB pins and nine
       ``clk`` flops, in the north band where chain 0's ``clk`` flops lie. A
       splice by distance can put a ``pclk`` flop ahead of a ``clk`` flop. In
       mode ``shift`` hold between the two clocks is not timed and the
       zero-delay scan check passes, so on silicon a bit could race through
       two flops in one shift.
     - serious
     - The counter is RO like ``QUADS``, and a query is the difference of two
       reads, so no write-data flop is added. New flops join a chain of their
       own clock, and the ECO stage fails on a link between flops of
       different clocks.
     - The ECO stage's link check, seen to fail once on a mixed link
       (``make eco-link-check-fails``), and the scan shift check with the new
       chain lengths (chain 0 4,177, chain 1 108, chains 2 to 9 4,124 each,
       all shifted through in run 029)
   * - E2
     - Synthesis puts the counter's inferred enable on one ICGx1, which drives
       32 flops with about 140 ps of slew at typical against sign-off's 60 ps.
       Hanging the flops on an existing leaf instead adds about 13 ps to every
       sink on it, against margins of +6.4 ps for setup and +10.9 ps for
       hold. A ``[frozen]`` exception for the sinks and the gate alone leaves
       no room for a buffer.
     - serious
     - The counter's gate drives a small buffered subtree of its own off a
       free-running leaf, each added clock cell is listed under ``except``
       with its reason, and the gate's scan enable pin goes to ``scan_en``.
     - Sign-off's ``clocks`` and ``slack`` checks on the ECO'd top (both
       pass in run 030; setup +6.9 ps at SS and hold +12.0 ps at FF, run
       029), and the scan shift check through the counter in chain 0. The
       first trials of run 028 failed ``electrical`` (347 ps of slew from a
       copied ICGx1) and ``clocks`` (88.7 ps at TT) and were mended with
       buffers
   * - E3
     - Mapping 0x24, the read multiplexer and the ``STATUS.idle`` term
       rewrite existing logic, so the sweep removes start cells, and the
       routed start has no free rows, only fill and decap. ``[frozen]``
       placement then fails on the first removed cell, and a replaced
       inferred gate fails the clock-tree keep.
     - serious
     - Existing inferred gates stay, with their enable inputs reconnected,
       and the ECO stage lists every removed, resized and added clock cell
       under ``except`` with its reason.
     - Sign-off's ``frozen`` check on the ECO'd top, with its figures in run
       028: 1,013 cells added, 242 removed, none resized or moved, 2,189
       nets rerouted, and 301 ``except`` entries (242 swept gates, 8 clock
       cells, 51 new sinks)
   * - E4
     - An APB access reaches the core at a ``clk`` edge that the ports place
       only within several cycles. A rule stated for one edge, such as a
       write that meets a transfer, can be neither arranged nor seen by the
       testbench, and its mutant survives.
     - serious
     - No write path (E1). A read in traffic is specified at the ports as a
       window, with the count's lag, and the testbench accepts exactly that
       window. A read after ``STATUS.idle`` is exact.
     - Reads in traffic in ``+test=workload`` and ``+test=random``, and the
       read after idle against the scoreboard in both (79 reads in traffic in
       ``workload`` and 669 in ``random``, each accepted only at a running
       total of its window). Sign-off's mutants of the patched top: 31 drawn,
       1 proved equivalent, 29 of 30 caught, the survivor being release 1.1's
       known one (run 029)
   * - E5
     - The ECO copied the whole fan-in cones of the 99 changed registers (522
       gates) and put 355 buffers on the start registers that they read,
       where the function changed one leg of the read multiplexer, the APB
       decode and the ``STATUS.idle`` term. It met its goal of 2,000 added
       cells with 1,013, but it is not a minimal patch, and no release has
       spare cells for a metal-only change.
     - minor
     - None for release 1.2, which is signed off as built. The README's open
       items and the specification's section on the ECO say so.
     - Run 028 (the stage's cell counts)
   * - F1
     - The compare runs only on read edges, so a fifth evaluator stage moves
       it two cycles, and the quad that takes 15 cycles would take 17 against
       16. Moving the compare to write edges puts three updates in flight
       where forwarding holds two.
     - serious
     - The evaluator stays at four stages, and work leaves the stages for the
       queue entry.
     - Not yet run: release 2.0's work. The testbench's ``FIGURE
       hit_latency_cycles`` and the forwarding cases of ``functions`` are its
       test, and run 031 made that testbench sound at 800 ps
   * - F2
     - Port delays scaled with the period give the block 36 to 58 ps more
       inside than the requirements' absolute delays, and the bound port's
       redesign was sized for 24 ps where it misses by 82 ps.
     - serious
     - Port delays stay in picoseconds, and the bound port is redesigned for
       90 ps and shown on a trial layout first.
     - Not yet run: release 2.0's work (sign-off's ``sdc`` and ``slack``
       checks on the ``zcull_`` paths)
   * - F3
     - At 800 ps the root gate's enable from ``fd_valid``, the issue cycle to
       ``operand_dx`` and the stage gate enable ``clockgate$_52`` fail by 9
       to 18 ps, which a shorter top trunk does not help.
     - serious
     - The tile's tree below the root gate is cut, and the issue cycle keeps
       only the entry select, the tag compare and the issue.
     - Not yet run: release 2.0's work (the tile's sign-off slack and the
       gating share)
   * - F4
     - The forwarding loop has no decode to move out.
     - minor
     - It closes by SLVT and sizing alone.
     - Not yet run: release 2.0's work
   * - F5
     - A ``clk`` pin at the middle of the north or south edge shortens the
       longest trunk from 400 to about 311 um, not by half.
     - minor
     - The insertion aim is derived from that length and the gate levels
       removed.
     - Not yet run: release 2.0's work

Findings R1, R5, S1 and S2 concern the cache protocol, and their cases are also
states of the Murphi models. Every counterexample that a model gives becomes a
testbench case.
