Release 1.1: timing margin at the top
=====================================

Release 1.0 (6394e26) signed off its top with +5.1 ps of setup at SS on the sequencer's issue path and +2.1 ps of
hold at FF at the command queue macro's write data. This pass changed the flow alone (no file under ``rtl/`` or
``macros/``, and ``tb/`` and ``model/vpu_model.sv`` are locked as at release 1.0). The locked limits now hold a
goal on the top's ``die_area_um2`` of at most 53,641 um2, the bounding box of the unchanged outline.

Every run below used the flow's 8 threads on a 15-core machine, in a worktree of its own. Figures "read outside
the flow" come from a scratch OpenSTA session on the named database with the sign-off SDC, global-route
parasitics and one corner loaded, as sign-off reads them.

Baseline
--------

``make -j 2 build/bluster_vpu/6_1_grt.odb`` at 5c50ee1 (the release 1.0 flow) from an empty ``build/`` gave
the release run's figures again: the slice's placer at ``GPL-0106 Timing-driven: worst slack -5e-10`` and the
top's at ``-8e-10``; the top at +17.4 ps after placement, +19.1 ps (hold -8.1 ps) after the clock tree, and at
global route -18.5 ps after the first repair and +9.7 ps of setup at SS after the four passes, with no overflow
and 426,181 um of wire. Read outside the flow at FF, hold was -4.3 ps at
``u_cmd_queue.u_ram.u_macro/wdata_in[52]``.

1. Placement weights
--------------------

Tool lines, top and slice, release 1.0 flow::

    [INFO GPL-0106] Timing-driven: worst slack -8e-10      (bluster_vpu, both timing iterations)
    [INFO GPL-0106] Timing-driven: worst slack -5e-10      (vpu_slice, both timing iterations)

Cause: an input port whose net has no load has no path, and the timer gives it its input delay as negative
slack. At the top these are ``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]`` (800 ps input delay),
``m_axi_bid``, ``m_axi_rid``, ``m_axi_rlast`` and ``scan_in[5:0]`` (the scan inputs are stitched after global
placement). The slice has the same kind: its four ``scan_in`` ports, at -500 ps. ``slice_id`` loads logic and is
not one of them. The placer sets the far end of its net weight ramp at that slack, so every real net got nearly
the same weight (``runs/clean_run.rst``, Timing-driven placement).

Fix (``flow/lib/place.tcl``): every input port without a load is found in the database and taken out of timing
with ``set_false_path -from`` around ``global_placement`` alone, and put back with ``unset_path_exceptions``
before scan stitching. The sign-off SDC is not changed. The flow prints::

    place: 13 input ports without a load are out of timing for global placement     (bluster_vpu)
    [INFO GPL-0106] Timing-driven: worst slack -3.1208924e-11
    [INFO GPL-0106] Timing-driven: worst slack 2.2231862e-11
    place: 4 input ports without a load are out of timing for global placement      (vpu_slice)
    [INFO GPL-0106] Timing-driven: worst slack 4.8516524e-11
    [INFO GPL-0106] Timing-driven: worst slack 4.610265e-11

With this change alone: top +18.0 ps after placement (+17.4), +18.7 ps after the clock tree, +26.7 ps after the
first repair at global route (-18.5) and +17.5 ps after the four passes (+9.7), no overflow, 438,597 um of
wire. The slice read +36.0 ps after placement (+39.6) and, at its final report, setup +5.4 ps at SS and hold
+8.3 ps at FF (+9.8 and +2.2 with the release 1.0 flow). The scratch run of ``runs/clean_run.rst`` had read
+28.1 ps after placement on 4 threads; on 8 threads the gain showed at global route instead.

2. The sequencer's issue path
-----------------------------

Read outside the flow on the baseline's global route database at SS, the worst path ran from
``u_seq.cur_active_reg`` at (47.5, 110.4) to the spine at x = 96 to 105, back to a ``NOR2x2`` at (45.8, 110.7)
and to ``iss_ctl[55]_reg`` at (117.2, 119.3). Its launching clock arrived at 497.6 ps and its capturing clock at
421.8 ps (1,421.8 less the period); the tree is shared down to ``clkbuf_0_clk_regs``, whose 31.5 ps of derate
pessimism removal gives back. Below it, walking the tree from that buffer (mean arrival of each subtree's
registers at SS)::

    clkbuf_0_clk_regs        n  4254 mean  499.3 min  467.6 max  529.3
      clkbuf_1_1_0_clk_regs  n  1693 mean  479.2 min  467.6 max  525.3     (east)
      clkbuf_1_0_0_clk_regs  n  2561 mean  512.6 min  497.2 max  529.3     (west)

The west half of the tree holds the sequencer's registers and the DMA, and its buffers drive 16 to 30 fF against
5 to 16 fF in the east. The same walk on the clock tree database gave 470.0 and 503.1 ps, so the builder left the
33 ps there, before routing. With the placement fix, the worst path moved to ``u_cmd_queue.cp_data[51]_reg``
to ``u_seq.cur_src_b[9]_reg``, which showed the second cause: the launching register hangs on a leaf buffer
(``clkbuf_leaf_148_clk_regs``, 48.1 ps) and the capturing one straight on a level-5 buffer
(``clkbuf_5_25_0_clk_regs``), so neighbouring registers are clocked a leaf buffer's delay apart.

Fix (``flow/lib/clock_balance.tcl``, called by ``flow/bluster_vpu/clock.tcl``): each register net of the ungated
tree whose registers arrive more than 20 ps before the mean of all registers gets a ``BUFx8`` (the leaves' size)
between the net and its registers. No register is moved off the mean on purpose, so this is balance and not
useful skew. In the release build::

    clock_balance: 435 register nets, arrivals 460.7 to 539.8 ps, mean 506.3 ps at SS
    clock_balance: clknet_5_25_0_clk_regs, 1 registers 45.6 ps before the mean, on clkbuf_balance_10
    clock_balance: 11 buffers added, arrivals 486.3 to 539.8 ps, mean 506.8 ps

Of the 11 nets, 9 were leaf nets of 10 registers each, 20.0 to 21.5 ps early, and 2 were level-5 nets with one
register straight on them, 26.8 and 45.6 ps early.

Where the cells go: the sequencer's 650 named cells stayed where the placer put them, 403 of them west of
x = 80 um with the release 1.0 flow and 373 with the placement fix; its registers connect mostly to each other
(6,638 of 11,744 pin connections of the west registers go to other ``u_seq`` cells that are also west). A region
for them over the spine made the placer diverge (GPL-0305) in release 1.0's pass (``runs/clean_run.rst``), and
was not tried again. With the weights of item 1 and the balance above, the issue path is no longer the worst:
see the table below.

3. Hold at FF at the command queue macro's write data
-----------------------------------------------------

Read outside the flow at FF on the baseline's global route database, the worst path::

    u_cmd_queue.cp_data[52]_reg/CLK                         238.3
    ... hold5126 (BUFx4_ASAP7_75t_SL), _27271_ (INVx1), place3331 (BUFx2)
    u_cmd_queue.u_ram.u_macro/wdata_in[52]                  319.8   arrival
    clkbuf_5_24_0_clk_regs/Y                                242.6
    clkbuf_memory_u_cmd_queue_u_ram_u_macro/Y (BUFx8)        283.7   (41.0 ps, 50.5 fF)
    u_cmd_queue.u_ram.u_macro/wclk                          289.8
    library hold time                                        50.0
    slack                                                    -4.3

Three causes. The macro's clock pins (``wclk`` and ``rclk``, 25 fF each) hang on a copy of a leaf buffer placed
at the pins, at the end of a long wire from the leaf's parent: the macro is clocked about 50 ps after the
registers that write it, against a 50 ps hold time with its 10% derate (0.90 early, 1.10 late on the macro's
cell delays). And the last repair pass at global route (setup at SS) sped up ``hold5126``, a hold buffer that
the write data shares with a setup path into the sequencer, to ``BUFx4`` in SLVT: the FF pass had left +9.8 ps.

Tried, each to global route:

- The copy sized at the pins (``BUFx8`` to ``BUFx24``, picked by placement estimates): a ``BUFx16f`` was picked
  at 12.7 ps late, and after global route the macro was clocked 75 ps after its writers at FF (the copy 60.5 ps
  behind 66 um of wire from ``clkbuf_5_14_0_clk_regs``); -16.6 ps.
- The copy beside the leaf buffer, with the leaf's own input wire: 31.2 ps late by estimate, -13.7 ps.
- The macro added to the memory hold margin (20 ps more hold target at its inputs, as the staging buffers had):
  -10.6 ps after the four passes, since the setup pass sped up the hold buffers again.

Fix: the copy may also be driven from the net above the leaf's parent, beside the parent buffer, and the flow
picks the input and size whose estimate lands nearest the leaf's registers, a late candidate counting twice
(``flow/lib/cts.tcl``). The command queue's copy is now a ``BUFx16f`` on ``clknet_3_3_0_clk_regs`` beside
``clkbuf_5_14_0_clk_regs``, and both staging buffers' copies ``BUFx16f`` beside their leaves. The macro stays on
the memory hold margin, and the setup pass at global route keeps the size of the 783 hold buffers on paths to
memory inputs (``flow/lib/repair.tcl``). Read outside the flow at FF on that database, the command queue's
write data is no longer among the worst hold endpoints: hold is +9.9 ps at FF (func and shift) and +10.4 ps at
SS. The setup pass then ended at +17.4 ps instead of +20.8 ps, on a staging buffer's write data
(``u_dma.u_stage_a.u_macro/wd_in[82]``).

4. The router checker's markers
-------------------------------

The ECO's setup pass runs the router's own checker (``drt::check_drc``) on the routed database and again after
its swaps, and stops if the two sets differ. In release 1.0 it counted 470 markers, while the detailed router
ended at 0 and sign-off's ``routing`` check passed. In release 1.1's final build it counted 565 at the top and
246 in the slice, the same before and after, and the clean run (below) gave the same two reports byte for byte.
The build at 7241fe8, before the top was built again from global route, had counted 621 at the top, the
figure that this record first gave. The first lines of the top's report
(``build/bluster_vpu/reports/eco_drc_routed.rpt``)::

    violation type: Lef58EolKeepOut
        srcs: net:net5052
        bbox = (7.9920, 0.7430) - (7.9920, 0.7630) on Layer M3
    violation type: Corner Spacing
        srcs: net:_01735_ net:_19013_
        bbox = (7.9740, 39.0050) - (7.9920, 39.0190) on Layer M3

What they are, counted over both reports of the final build against the routing database's GCell grid (0.57 um
at both levels, ``GCELLGRID X 0 DO 500 STEP 570`` at the top), the distance taken from the marker's box to the
nearest line in x or y:

.. list-table::
   :header-rows: 1

   * - Level
     - Markers
     - One net only
     - Two nets
     - Distance of the marker to the nearest GCell line
   * - top
     - 565 (374 EOL keep-out, 87 metal spacing, 64 EOL spacing, 31 corner spacing, 9 minimum width)
     - 526
     - 39, each within 11 nm of a GCell line
     - median 12 nm, at most 42 nm
   * - slice
     - 246 (161, 40, 29, 10, 6)
     - 230
     - 16, each within 11 nm of a GCell line
     - median 12 nm, at most 42 nm

Points spread evenly over the grid would lie a median of about 70 nm from the nearest line, and none of the 811
markers lies further than 42 nm, so every one sits on a tile edge of the checker. Most have a bounding box 8 nm
wide or of zero height, on one net's own shapes. Run on the slice's routed database with its check box moved by
half a GCell (``drt::check_drc -box``), the checker gave the same 90 markers inside the box as over the whole
slice, so the tiles follow the GCell grid, not the box. ``signoff help layout`` says of its ``routing`` check that a
bare ``drt::check_drc`` reports false markers at its tiles' edges, which it leaves out; that check ran the router's
checker afresh on both final databases and passed with no marker (``routing`` 6 of 6 items at each level, below),
and the sign-off DRC deck passed on the GDS. They are false markers, so nothing was fixed. The ECO stage keeps
its before-and-after comparison, which shows a swap that moves a shape.

ECO
---

The ECO's setup pass swaps to a faster flavour until setup has a block's own margin, now 25 ps at the top
(``eco_setup_margin``; 5 ps in the slice as before), and its hold passes leave alone the cells of every path
within 10 ps of that margin, and swap for hold up to 6 ps at the top (``eco_hold_margin``; 2 ps in the slice).

In the first build at 55003e5 the setup pass stopped twice with ``[ERROR STA-2204] get_property ... is not an
object``. With the 25 ps window, paths from input ports came in, and the procedure that lists a path's data pins
ran on past the input port through the clock tree to the ``clk`` port, whose cells query returned two cells. The
data pins now leave out top-level ports and end at an input port, and a memory's clock pin (``clk``, ``wclk``,
``rclk``) ends a path as a flop's ``CLK`` does (06b8d26, 7241fe8). The pass then went from -6.4 ps to +25.0 ps at
SS in 44 swaps, with hold +6.1 ps at FF and +15.5 ps at SS in the flow's own reading.

5. Port budgets read before the parasitics
------------------------------------------

On that database the top's whole sign-off run (``--record``) failed one check::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.005318 ns (at least 0), scan_in[1] to u_regs.aw_word_q[5]_reg/SI
        fail hold/shift/FF: -0.005007 ns (at least 0), scan_in[1] to u_regs.aw_word_q[5]_reg/SI

The flow's final report read +7.7 ps on the same path. The SDC sets each port delay against the register nearest
the mean clock arrival (``at_mean_arrival``), chosen from the arrivals at the moment the SDC is read. The flow read
the SDC before the parasitics (``estimate_parasitics`` or ``read_spef`` came after it), so it took a register
clocked at 250.2 ps at FF, where sign-off, with its parasitics in, took ``u_seq.hazard_end[14]_reg`` at 237.2 ps:
13 ps less hold at every input port. From the repair passes at global route on, the top now reads the SDC again
once the parasitics are in (``port_reference_with_parasitics`` in ``flow/bluster_vpu/setup.tcl``; 6203d6b), and
the top was built again from global route. Read that way at global route, hold at FF was at least +9.2 ps in
both modes. The slice keeps release 1.0's reading: it was signed off with it. Its hold at sign-off (+5.4 ps at
FF, on the port path ``wr_in[0]`` to ``u_bank_a1.u_macro/wmask_in[2]``) is below the flow's reading (+8.3 ps),
which fits the same cause; that was not checked further.

Build and sign-off
------------------

The build started from an empty ``build/`` in a clone of 55003e5 with ``make -j 2 signoff`` (flow on 8 threads,
``signoff`` on 6 cores). Its slice sign-off failed one check, ``record`` (``wire_length_um`` 151,392 against the
147,059 recorded for release 1.0, outside 2%), which stopped make; the flow had changed, so the record was
renewed (``signoff run signoff/vpu_slice.toml --record``). The top was then built with ``make final-top`` in the
same folder at each of the three fixes above (06b8d26 and 7241fe8 for the ECO, 6203d6b for the port budgets),
each stage rebuilt only where its inputs' content had changed: the slice's stages after its ECO gave the same
databases each time, and the top was built again from global route for 6203d6b. The sign-off record was
written from that build (1e2c2ab). The clean run of 1e2c2ab (below) gave the same final databases.

Top stages of the final build: global route with no overflow (438,597 um), the repair passes ending at +18.0 ps
of setup at SS, hold read as sign-off reads it at least +9.2 ps at FF; detailed route 13,518, 1,814, 1,129, 47,
5, then 1 for 19 passes, then 0 markers in 25 passes (28 minutes); the route fix stage found no net; the slew
buffer stage buffered 13 nets and its incremental route went 300, 48, 45, 3, 3, 0; the ECO went from -6.0 to
+25.0 ps of setup at SS in 33 swaps and swapped 1 cell for hold at FF, ending at hold +6.2 ps at FF and +10.7 ps
at SS in its own reading.

::

    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bluster_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run was the one with ``--record``, so its ``record`` check wrote the figures and was not applicable.
Before it, a top run failed ``levels`` (``vpu_slice: no run of its own has judged this GDS``): the slice's final
stage had written its GDS again after the slice's last sign-off, so the slice was signed off again first.

.. list-table::
   :header-rows: 1

   * - Top, SS unless said
     - Release 1.0 flow (this pass's baseline to global route; routed figures from runs/clean_run.rst, sign-off from the release run)
     - Release 1.1
   * - Placer's worst slack (GPL-0106)
     - -800 ps
     - -31.2 ps, then +22.2 ps
   * - Setup after placement (estimate)
     - +17.4 ps
     - +18.0 ps
   * - Setup, hold after the clock tree (estimate)
     - +19.1 ps, -8.1 ps
     - +21.3 ps, -2.3 ps
   * - Global route: first repair, after the passes
     - -18.5 ps, +9.7 ps
     - +28.5 ps, +18.0 ps
   * - Hold at FF after global route (sign-off SDC, read outside the flow)
     - -4.3 ps
     - +9.2 ps
   * - Routed, before the ECO
     - -2.6 ps
     - -6.0 ps
   * - After the ECO (flow's reading)
     - +5.1 ps; hold +2.1 ps at FF
     - +25.0 ps; hold +6.2 ps at FF, +10.7 ps at SS
   * - Sign-off setup at SS (func)
     - +5.1 ps
     - +25.0 ps, ``u_seq.cur_active_reg/QN`` to ``queue_level[4]_reg/D``
   * - Sign-off hold at FF (func and shift)
     - +2.1 ps
     - +6.2 ps, ``u_slice2/res_out[0]`` to ``u_spine.wi_res[2][0]_reg/D``
   * - Sign-off hold at SS
     - +23.2 ps
     - +10.7 ps, ``cmd_data[54]`` to ``u_cmd_queue.cp_data[54]_reg/D``
   * - Port-register skew (clk, func, SS); clock slew at TT
     - 22.7 ps; 24.4 ps
     - 37.0 ps; 24.3 ps (limits 50 and 60 ps)
   * - Worst slew, worst load at SS
     - 314.0 ps, 17.78 fF
     - 312.9 ps (``_26868_/Y``), 15.66 fF (limits 320 ps, 23.04 fF)
   * - IR drop, VDD and VSS
     - 2.27%, 2.28%
     - 2.28% (``u_slice3``), 2.29% (``u_slice2``), limit 2.5%
   * - Placed cells, utilisation, wire, power (TT)
     - 32,613, 57.0%, 373,090 um, 220.3 mW
     - 32,368, 56.9%, 382,066 um, 220.9 mW
   * - SLVT share: top, all levels
     - 8.8%, 3.2%
     - 7.6%, 2.7%
   * - Die area (goal at most 53,641 um2)
     - 53,641 um2
     - 53,641 um2, ``goals`` passed

The slice, signed off by ``signoff run signoff/vpu_slice.toml``: setup +5.4 ps at SS (+14.4 ps to a register;
the worst is the feedthrough budget ``ft_res_in[0]`` to ``ft_res_out[0]``), hold +5.4 ps at FF and +20.0 ps at SS,
clock slew 50.2 ps at TT (24.5 ps in release 1.0), port-register skew 30.2 ps, IR drop 0.28% and 0.21%, worst
slew 317.3 ps at FF, 15,267 placed cells, 151,392 um of wire, 44.19 mW, SLVT 0.1%. Release 1.0's slice had
+12.5 ps of setup: the slice's new placement (item 1) moved its figures, all within their limits.

Own checks and hand-off
-----------------------

``make own-checks``, then ``make latency bus-plan handoff pin-map``, in the same folder after both sign-offs:

- measure-targets: SLVT 18 of 15,267 cells in the slice (0.1%), 2,461 of 32,368 at the top (7.6%), 2,533 of
  93,436 over all levels (2.7%); slice utilisation 51.2% at synthesis and 55.9% in the final database; channels
  10.800 um (S1 to S2) and 10.044 um (S2 to S3); IR drop 2.29% at the top and 0.28% in the slice, 2.57% in all
  against 3%;
- scan shift: 4 chains in the slice and 22 at the top shift a pattern intact;
- four-state reset: 15 control outputs known in each of 200 cycles after reset, in the RTL and in the final
  netlists;
- flat timing met in func and shift at SS and FF. Worst setup +27.6 ps at the command and response ports and
  +32.9 ps at the AXI4 ports (func, SS); worst hold +8.8 ps at the scan ports and +9.7 ps at the command and
  response ports (func, FF), +9.0 ps at the AXI4-Lite ports (shift, FF);
- latency on the final netlists: ALU 11 cycles (bound 12); MUL and DOT in int8 and int16 13 cycles (bound 14);
  5 of 5 commands within bounds with results and responses correct;
- bus plan: 16 crossings traced, 16,438 stations; ``doc/bus_plan_table.rst`` is written by this build;
- pin map: 639 pins, 61 ports, ``doc/pin_map_table.rst`` unchanged;
- hand-off: 25 files in ``build/handoff/MANIFEST``.

The picture ``runs/bluster_vpu_final.png`` is drawn from this build's final database by the recipe of ``make
pictures`` (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``).

Release runs
------------

On the same build, ``signoff run signoff/vpu_slice.toml --release`` gave ``SIGNOFF PASS vpu_slice: 29 passed``
and ``signoff run signoff/bluster_vpu.toml --release`` gave ``SIGNOFF PASS bluster_vpu: 30 passed``, with the
locked limits compared at both levels. ``signoff/pending`` is empty.

Clean run
---------

A clone of 1e2c2ab with no ``build/`` ran ``make -j 2 signoff`` (the flow's 8 threads and ``signoff`` on 6
cores, the Makefile's defaults) on the 15-core machine, with the locked limits beside the clone. It ran without
a stop from synthesis to the hand-off targets and ended with ``make rc=0`` in 101 minutes (``real
101m31.764s``): the slice's final database after 15 minutes, the top's global route after 25, its detailed route
in 25 minutes more, the slew buffer, ECO and final stages in 21, the top's sign-off run in 20 and the own checks
and hand-off in 9.

::

    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bluster_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the locked limits and the record (``record`` 18 of 18 items in the slice, 19 of 19 at the
top). The final databases (``6_final.odb``) and netlists (``6_final.v``) of both levels are byte for byte those
of the build above, and so are the sign-off figures: top setup +25.0 ps at SS, hold +6.2 ps at FF and +10.7 ps
at SS, port-register skew 37.0 ps, clock slew 24.3 ps, IR drop 2.29%, 32,368 cells, 382,066 um, 220.9 mW; slice
setup +5.4 ps, hold +5.4 ps at FF, clock slew 50.2 ps. The stages repeated their figures on the way: the top's
global route +28.5 ps after the first repair and +18.0 ps after the passes, the ECO from -6.0 to +25.0 ps in 33
swaps and 1 hold swap. The own checks and the hand-off printed the lines listed above (SLVT 7.6% and 2.7%,
channels 10.800 and 10.044 um, 26 chains shift, 15 outputs known, flat timing met in all four cases with worst
setup +27.6 ps and worst hold +8.8 ps, latency 11, 13 and 13 cycles, 16 crossings and 16,438 stations, 639 pins,
25 hand-off files); the bus plan table it wrote is the one committed at 07bb6d3.

On that build, ``signoff run signoff/vpu_slice.toml --release`` gave ``SIGNOFF PASS vpu_slice: 29 passed`` and
``signoff run signoff/bluster_vpu.toml --release`` gave ``SIGNOFF PASS bluster_vpu: 30 passed``, each in a
folder of its own.
