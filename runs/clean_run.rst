Clean run: make -j 2 signoff from an empty build
================================================

A clean clone of 028900d, with ``build/`` empty and the flow's 8 threads, ran ``make -j 2 signoff``. It is the
first build of the slice with its ports sorted by name (028900d) and of the top without rows along its north
edge (18ad3be). The slice was built and signed off. The top stopped at global route, where setup missed, and
was continued at 2225649 with the repair fix below. Stages are stamped by content, so ``make -j 2 signoff`` in the
same folder went on from the top's clock tree database.

Slice
-----

``make -j 2 signoff`` ran the slice's whole sign-off twice, at 028900d and again at 2225649, which changed the
top alone: ``SIGNOFF PASS vpu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
both times. The ``lock`` check had no locked limits to compare with in a clone outside the project's own tree,
and reported N/A. With the locked limits linked beside the clone, a release run on the same files
(``signoff run signoff/vpu_slice.toml --release -j 4 --out build/signoff/vpu_slice-release``) gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1137 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (old pin order)
     - This run
   * - Setup at SS (sign-off)
     - +9.5 ps
     - +12.5 ps
   * - Hold at FF (sign-off)
     - +7.8 ps
     - +5.3 ps
   * - Clock slew at TT, port skew
     - 24.4 ps, 39.6 ps
     - 24.5 ps, 40.1 ps
   * - IR drop, VDD and VSS
     - 0.25%, 0.18%
     - 0.25%, 0.18%
   * - Placed cells
     - 15,305
     - 15,293

Top at global route
-------------------

The floorplan, grid, placement and clock tree went through as before (setup +19.1 ps after the clock tree by
placement estimates). The last repair pass at global route ended at -18.5 ps at SS, with 140 endpoints and
-263.3 ps of TNS, against +8.4 ps in the fourth pass. Detailed routing would have started on that database, so
the run was stopped there.

Of the 30 worst endpoints, 28 were on the sequencer's issue decision (``iss_ctl[*]_reg``,
``u_seq.g_iss_ctl[*].ren_a_reg``, ``queue_level[*]_reg`` and ``iss_rd_valid_reg``) and two in the command
queue's second entry, at -1.3 ps. The worst path::

    Startpoint: u_seq.cur_active_reg
    Endpoint: iss_ctl[55]_reg
                     497.6  497.6   clock network delay (propagated)
                    1421.7   data arrival time
                     421.8 1421.8   clock network delay (propagated)
                     -18.5   slack (VIOLATED)

Two things make it long. The sequencer's registers sit mostly west of the spine, in the rows between staging
buffer B and S0 (403 of 650 named ``u_seq`` cells), while its hazard logic is in the spine and ``iss_ctl`` is
at the spine's east edge next to S1 and S2, so the path crosses about 55 um three times (x = 47, 104, 46, 102
and 119 um). The launching register's clock also arrives 75.8 ps after the capturing one's. Of that, 31.5 ps is the
derate on the shared part of the tree, which pessimism removal gives back, and 44.4 ps comes from the levels below
the root, where the west branch's buffers drive 16 to 30 fF against 5 to 16 fF on the east side. Both held in the fourth pass as well (486.9 against 418.9 ps on the same pair),
where the pair had +19.1 ps at global route.

The repair pass itself was the limit. It was held to three moves (size up, pin swap and buffer), so that the
hold buffers of the passes before it stay, and it stopped at -18.5 ps with "Unable to repair all setup
violations". In a scratch session on the same database:

.. list-table::
   :header-rows: 1

   * - Repair of the last pass
     - Setup at SS
     - TNS
   * - Size up, pin swap, buffer (flow of 028900d)
     - -18.5 ps
     - -263.3 ps
   * - Every move but buffer removal, one call (flow, after legalisation and incremental route)
     - -5.6 ps
     - -12.9 ps
   * - A second call on that database (scratch, before legalisation)
     - +10.2 ps
     - 0.0 ps

The first call with every move resized 104 cells (93 of them to a faster flavour), added 15 buffers and cloned
2 cells. The second resized 118 cells, added 11 buffers and cloned 3. Buffer removal stays out, so no hold
buffer is lost, and hold at SS stayed at +16.3 ps. The pass now makes both calls (2225649).

Tried first and dropped, each judged on the placement database:

- ``-timing_driven_net_weight_max 5`` in global placement (the default is 1.9) gave a database identical to
  the flow's, byte for byte. The placer reports a worst slack of -800 ps in each of its timing iterations, and
  no weight changed. The cause was found later (Timing-driven placement, below).
- A placement density of 0.70 instead of 0.62 put 457 named ``u_seq`` cells west of the spine instead of 403,
  since their own nets and the DMA's, not a full spine, hold them there. The run was stopped after placement.
- A region for the ``u_seq`` cells over the spine, as an ODB region with a group, made the placer diverge
  (GPL-0305) in both sizes tried. The flow has no region.

Global route at 2225649
-----------------------

``make -j 2 signoff`` in the same folder kept the slice and the top's stages through the clock tree, and built
global route again:

.. list-table::
   :header-rows: 1

   * - Figure after the repair passes
     - Fourth pass
     - 028900d
     - 2225649
   * - Setup at SS (func)
     - +8.4 ps
     - -18.5 ps
     - +9.7 ps
   * - Hold at SS (func)
     - +10.3 ps
     - +16.3 ps
     - +16.3 ps
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire by global route
     - 422,933 um
     - 426,181 um
     - 426,181 um

The two calls resized 104 and 97 cells, added 15 and 7 buffers and cloned 2 and 2, and ended at -5.4 and
+10.1 ps before legalisation. One slew miss was left by the flow's own estimate (two in the fourth pass).

Read outside the flow at FF on the same database, hold was -4.3 ps at four ``wdata_in`` pins of the command
queue macro (``fakeregfile_64x64``). The path to ``wdata_in[52]`` runs from ``u_cmd_queue.cp_data[52]_reg``
through a hold buffer that is now a ``BUFx4`` in SLVT, an inverter in RVT and a ``BUFx2`` in LVT. The ECO's hold
passes swap such cells slower after routing, unless they lie on a path within 15 ps of setup. Detailed routing
was started on this database.

Detailed route and ECO
----------------------

The router reached 0 markers on its own in 18 passes (11,994, 2,094, 1,556, 200, 64, 21, 21, then 2 or 3 for ten
passes, then 0) in 77 minutes on 8 threads, so the route fix stage found no net to route again. Read outside the
flow on the routed database with the extraction of the slew buffer stage, setup at SS was -2.6 ps on the same
issue endpoints (``queue_level[2]_reg`` and ``iss_ctl[54]_reg``), and hold at FF -3.9 ps at
``u_cmd_queue.u_ram.u_macro/wdata_in[52]``, both before the ECO's swaps. Hold at SS was +5.0 ps. The slew buffer
stage found 8 nets with an input pin over 310 ps.
The slew buffer stage placed 8 buffers, three of them on ``cmd_data`` bits from the notch as in the fourth pass,
and its incremental route went 253, 72, 73, 5, 5, 0 markers in about 40 minutes on 8 threads.

The ECO's setup pass swapped 15 cells, the launching flop ``u_seq.cur_active_reg`` among them, and its hold
passes 10. Its last check read setup +5.1 ps and hold +12.8 ps at SS, and setup +192.1 ps and hold -0.045 ps at
FF::

    eco: hold slack -0.045 ps at u_spine.wi_dma_data[25]_reg/SI in func at FF, with no cell left to swap

The path runs from ``u_dma.pack_low_q[20]_reg`` (LVT) through the hold buffer ``hold5408`` and the repeater
``wire6017``, both RVT already, into the scan input of a spine register whose clock is 53 ps later. The ECO kept
flops at their flavour, so nothing was left to swap.

Top sign-off
------------

``make bump-sources``, then ``signoff run signoff/bluster_vpu.toml -j 6 --out build/signoff/bluster_vpu``::

    FAIL  slack        34 of 36 items passed, 360 s
            fail hold/func/FF: -4.5e-05 ns (at least 0), u_dma.pack_low_q[20]_reg/QN to u_spine.wi_dma_data[25]_reg/SI; 1 of 10676 endpoints miss, by 4.5e-05 ns in all
            fail hold/shift/FF: -4.5e-05 ns (at least 0), u_dma.pack_low_q[20]_reg/QN to u_spine.wi_dma_data[25]_reg/SI; 1 of 15176 endpoints miss, by 4.5e-05 ns in all

    PASS  lvs          7 of 7 items passed, 656 s
    PASS  clocks       13 of 13 items passed, 821 s
    PASS  routing      6 of 6 items passed, 854 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  drc          3 of 3 items passed, 2550 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bluster_vpu (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Every other check passed on the new floorplan and the current slice. make stopped there, so the own checks and
the hand-off targets did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_slew_eco``
     - This run
   * - Setup at SS (func)
     - +6.6 ps
     - +5.1 ps
   * - Hold at SS, at FF
     - +18.8 ps, +2.0 ps
     - +23.8 ps, -0.045 ps
   * - Worst slew at SS
     - 313.0 ps
     - 314.0 ps (``_31864_/Y``)
   * - Clock slew at TT, port skew at SS (clk)
     - 29.3 ps, 33.8 ps
     - 24.4 ps, 22.7 ps
   * - IR drop, VDD and VSS
     - 2.27%, 2.28%
     - 2.27%, 2.28%
   * - Power on the workload
     - 220.3 mW
     - 220.3 mW
   * - Router markers, DRC judged markers (111 of 551 windows)
     - 0, 0
     - 0, 0
   * - Wire
     - 370,727 um
     - 373,090 um

Fix
---

The ECO's hold passes now swap the launching flop one flavour slower when a path has no logic cell left, unless
the flop lies on a path within 15 ps of setup. Read outside the flow on the ECO database,
``u_dma.pack_low_q[20]_reg`` in RVT gives the path +7.7 ps, and the flop's other paths, to the staging buffers'
write data, keep 485 ps of setup at SS. The ECO passes of the new script, run in a scratch folder on this build's
slew buffer database, swapped that flop and ended at setup +5.1 ps and hold +12.8 ps at SS, and hold +2.1 ps at
FF, with no endpoint left.

The slew buffer stage is now a make target of its own (``build/bluster_vpu/6_3_buffer.odb``), so that a change
to the ECO's passes does not route again.

Sign-off at 6394e26
-------------------

``make -j 2 signoff`` in the same folder at 6394e26 kept the slice, the top's stages through the slew buffer
database and the slice's sign-off, and built the ECO again with the new hold passes. The ECO's log:

- setup pass: 15 swaps (``u_seq.cur_active_reg`` to a faster flavour among them), setup at SS -2.5 to +5.1 ps;
- hold pass in func at FF: 10 swaps, -3.9 to +2.1 ps, with the line "launching flop
  ``u_dma.pack_low_q[20]_reg`` swapped slower";
- hold pass in shift at SS: 1 swap, -0.4 to +7.4 ps;
- last check: setup +5.1 ps and hold +12.8 ps at SS, setup +192.1 ps and hold +2.1 ps at FF.

The router's own checker counted 470 markers before and after the swaps, as in the earlier ECO runs; it is not
the sign-off's routing check, which passed. The slew buffer stage had 0 markers. The top's sign-off::

    SIGNOFF PASS bluster_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``drc`` on 111 of 551 windows in 2830 s and ``mutants`` passing with mutant 17 surviving (listed in the
README). make went on through the own checks and the hand-off targets, and all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2225649
     - 6394e26
   * - Setup at SS (func)
     - +5.1 ps
     - +5.1 ps (``u_cmd_queue.head_valid_reg`` to ``queue_level[2]_reg/D``)
   * - Hold at FF (func), at SS (func, shift)
     - -0.045 ps, +23.8 ps
     - +2.09 ps (``u_cmd_queue.cp_data[49]_reg`` to the command queue macro's ``wdata_in[49]``), +23.8 ps,
       +23.2 ps
   * - Hold at TT
     - not read
     - +12.8 ps
   * - Output setup margin
     - not read
     - +43.2 ps
   * - Clock slew at TT, port skew (clk at SS and FF, clk_ctrl)
     - 24.4 ps, 22.7 ps
     - 24.4 ps, 22.7 and 20.5 ps, 3.7 ps
   * - Worst slew, worst load
     - 314.0 ps
     - 314.0 ps (``_31864_/Y``), 17.78 fF
   * - IR drop, VDD (u_slice3) and VSS (u_slice2)
     - 2.27%, 2.28%
     - 2.27%, 2.28%
   * - Power on the workload
     - 220.3 mW
     - 220.3 mW
   * - Wire (M2 to M7)
     - 373,090 um
     - 373,090 um (70,773, 127,039, 66,387, 57,925, 35,484 and 15,481 um)

Own checks and hand-off in the same make: measure-targets at both levels (SLVT 35 of 15,293 cells in the slice,
0.2%; 2,878 of 32,613 at the top, 8.8%; 3,018 of 93,785 over all levels, 3.2%; slice utilisation 51.2% after
synthesis and 55.9% placed; channels 10.800 and 10.044 um; IR drop 2.28% at the top and 0.25% in the slice, 2.53%
in all against 3%); scan shift (4 chains in the slice, 22 at the top, all shift); four-state reset (15 control
outputs known in the RTL and the netlist); flat timing in func and shift at SS and FF (func at SS: cmd and rsp
ports setup +22.0 ps and hold +23.8 ps, AXI4 +11.4 and +72.9 ps, AXI4-Lite +362.7 and +109.4 ps, scan ports +51.9
and +33.1 ps; shift at FF: worst hold +14.0 ps from S1 into the spine, scan ports +22.5 ps, AXI4-Lite +20.9 ps);
netlist latency (ALU 11 cycles against 12, MUL and DOT in int8 and int16 13 against 14, 5 of 5); bus plan (16
crossings; its table is rewritten by the run); pin map (639 pins, 61 ports, table unchanged); hand-off (25 files,
GDS merge passed).

A second draw of DRC windows, ``signoff run signoff/bluster_vpu.toml --only drc --seed 2 -j 3 --out
build/signoff/drc-seed2``, passed 3 of 3 in 3810 s, so the north edge fault seen in ``top_slew_eco_drc_seed2``
is closed by the floorplan without rows along the north edge.

This build started empty at 028900d and went on at 2225649 and 6394e26 by content-stamped stages; its folder and
logs were lost with the machine. The uninterrupted build at one commit is recorded in ``runs/release_run.rst``.

Timing-driven placement
-----------------------

The -800 ps worst slack that the placer reports (GPL-0106) comes from input ports with no load in the placement
database: ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` at -800 ps, and ``m_axi_bid``, ``m_axi_rid``,
``m_axi_rlast`` and ``scan_in[0..5]`` at -550 ps (the scan inputs are stitched only after placement). Read in
a scratch session on the placement step through ``rsz::resize_slack_preamble``, ``rsz::find_resize_slacks``,
``rsz::resize_worst_slack_nets`` and ``rsz::resize_net_slack``, these 13 nets set the far end of the placer's
weight ramp; the next nets are ``cmd_valid`` at +11.9 ps, and the last of 2,793 is at +132.8 ps. So every real
net lands near the low end, whatever the maximum weight, which is why a maximum of 5 changed nothing. Why the
database was identical byte for byte, not only close, was not found.

A scratch run on 4 threads (git worktree of 6394e26) put ``set_false_path -from`` those 13 ports before global
placement and took it off with ``unset_path_exceptions`` before scan stitching:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (4 threads)
     - False path on unloaded inputs
   * - Placer's worst and best reported slack
     - -800 ps
     - -31.2 ps, +21.0 ps
   * - Setup after placement (estimate)
     - +17.4 ps
     - +28.1 ps
   * - ``u_seq`` cells west of x = 80 um
     - 403 of 650
     - 373 of 650
   * - Setup, hold after the clock tree (estimate)
     - +19.1 ps, -8.1 ps
     - +17.7 ps, -1.0 ps
   * - Global route: first repair, then after the four passes (SS setup)
     - -18.5 ps, +9.7 ps
     - +19.4 ps, +21.4 ps
   * - Hold after the four passes, at SS and FF
     - +16.3 ps, +9.8 ps
     - +11.6 ps, +5.9 ps
   * - Overflow, wire by global route
     - 0, 426,181 um
     - 0, 438,117 um

The base run on 4 threads gave the 8-thread build's figures, although its database was not byte-identical.
The fix changes the top's placement and so every stage after it; it was not put in the flow ahead of the
release, since a new placement needs a new route and sign-off of its own. It is the first change for
the top's next pass.
