Top: third pass, drop, slew, DRC and the ECO's hold passes
==========================================================

The top was rebuilt from its floorplan on the views of ``slice_fourth_pass.rst`` with the flow of commit
8c3bc6f (``make final-top``, 8 threads) and judged by ``signoff run signoff/bluster_vpu.toml -j 6``.

Causes and fixes
----------------

Each row of the second pass's ``signoff/pending`` was traced to its cause before this run:

- **drop, 10.6% (VDD) and 9.6% (VSS)** at ``clkbuf_4_4__f_u_dma.pack_clk`` (70.6, 50.5 um): the floorplan had
  left 0.72 um of rows between the two staging buffers' halos, fed only by M2 rails from the ends of the gap. The
  rows over the buffers' width in that gap are now cut (``cut_rows`` in ``flow/bluster_vpu/floorplan.tcl``).
- **drop at the slices' pins.** Behind that spot, sign-off's ``VDD.voltage.csv`` of the second pass gave 3.1 to
  3.9% at the four slices (4.1% on VSS at S2), against 0.96% at most in the top's cells beside them. The largest
  currents, 7 mA, ran in single M8 straps between the pads' columns. The M8 and M9 pairs went from 12.5 um to
  6.25 um, and from 0.4 to 1.0 um apart (M8.S.8 and M9.S.8). A scratch drop analysis of the power grid database
  alone, with the four slices at 44.07 mW and nothing else drawing, gave 3.9 to 4.7% for the old grid and 2.36%
  (VDD, S0) and 2.31% (VSS, S1) at most for the new one; it is no sign-off figure.
- **slew, 33 pins at SS, worst 678 ps** on ``scan_modeinner``: the functional SDC holds ``scan_mode`` at 0, so
  its net is constant and ``repair_design`` passed it by, leaving the port buffer to drive the staging buffers'
  enables across the south-west region. The flow's constraints now free ``scan_mode`` (no path of it is timed),
  and ``repair_design`` keeps 10% of slew and capacitance in hand for the 28 pins of a BUFx10 net (81 loads)
  that came out at 320 to 342 ps after routing.
- **DRC, 112 M4.S.2**: see ``slice_fourth_pass.rst``; the covers stop 48 nm short of the pin ends.
- **DRC, 1 M9.L.1 and 2 M9.W.2** at (0.04, 0): pdngen's pin of the supply port along the westmost M9 strap ran
  9 nm below the outline (``(0, -0.009) - (0.04, 187.929)`` on M9's pin layer in the GDS). The supply pins are
  now drawn again inside the outline after pdngen (3 shapes).
- **clock slew 107 ps and the SS hold misses**: the second pass's ECO had swapped clock tree buffers; its script
  picks data path cells only since 5450fa3. The hold passes now set aside a path with no cell to swap and go on
  with the next endpoint, and leave alone the cells of paths within 15 ps of setup at SS, which the setup pass
  writes out (on the second pass, hold swaps on the pop path cost its setup 7 ps).
- **flat timing at the ports** (AXI4 hold -15.4 ps, command and response -5.1 ps, scan -3.8 ps): the SDC counts
  port delays from the register nearest the mean clock arrival. In a session of the top, with the slices as
  views, sign-off's helper leaves out the macros and picks ``u_seq.u_slots.tag[1][2]_reg/CLK``; in the flat
  netlist it picked ``u_slice0/u_mul.ex1_rows[205]_reg/CLK``, about 15 ps later. Flat timing now takes the top's
  pick from ``scripts/port_reference.tcl``. Rerun on the second pass's databases, the port rows became AXI4
  hold -0.6 ps (the top's own figure), command and response +9.7 ps and scan +10.9 ps; the crossings inside the
  design did not move. It was seen to fail on a reference file with an unparsed line and on one that names no
  pin for ``clk_ctrl``.

A failed attempt: a hold margin of 15 ps at the top, for the -1.9 ps that flat timing read from S1 to the spine,
took 2,532 hold buffers at FF (against 1,259 at 10 ps in a trial) and left setup at SS at -101.7 ps before the
last repair pass and +3.3 ps after it. The run was stopped at detailed routing and restarted from the clock tree
with 10 ps.

Trial
-----

The floorplan, grid and repair changes were first built to global route in a scratch folder on the views of the
slice's third pass (6 threads): no overflow, the pin access check clean, and setup +21.8 ps and hold +10.0 ps at
SS after the four repair passes (second pass: +10.7 ps). The same build with the placer's
``-timing_driven_net_weight_max 5`` placed cell for cell as without it (+19.8 ps either way), so it was dropped.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Markers
     - Area (um2)
   * - placement
     - +24.0
     -
     -
     - 30,172
   * - clock tree
     - +18.0
     - -47.9 (SS, before the passes after global route)
     -
     -
   * - global route, after hold passes at FF and SS in both modes and the setup pass
     - +22.0
     - +11.7 (SS), +9.4 (FF)
     - overflow 0
     -
   * - detailed route (50 passes, 87 minutes on 8 threads)
     - -27.3
     - +16.8 (SS)
     - 2
     -
   * - ECO (24 setup swaps, two of them launching flops; 5 and 1 hold swaps) and final report
     - +3.6
     - +19.6 (SS), -6.2 (FF)
     - 2
     - 30,489

Routing lost 49 ps of setup against global route (20 ps in the second pass). The router went from 11,719
markers after its first pass to 1,565, 1,072, 23 and 3, and stopped after 50 passes with 2, both on one short::

    violation type: Short
        srcs: net:res_in\[200\] iterm:u_slice0/ft_res_out[1]
        bbox = (79.8610, 128.8960) - (79.9200, 128.9280) on Layer M6

``res_in[200]`` runs from S0's ``res_out[8]`` to the spine, and its M6 wire crosses the pin of S0's unused
feedthrough output ``ft_res_out[1]`` at S0's east edge. A script (not in the flow) took the net's wires off the
routed database and routed it again incrementally (``global_route -start_incremental``, ``detailed_route``): its
first pass took 20 minutes over the whole design, and after ten passes the same 2 markers were left, so it was
stopped before it wrote anything, and the ECO ran on the database with the 2 markers. A second try in a scratch
copy, on the 29 signal nets with a pin within 1.5 um of the markers (the pin's neighbours on S0's edge), went
125, 58, 58 and then 2 markers for six passes, and was stopped; where those 2 lay was not read. Neither script is
in the flow.

The ECO's hold passes left 5 endpoints at FF with no cell to swap, all on write data pins of staging buffer B,
worst ``u_dma.u_stage_b.u_macro/wd_in[59]`` at -6.2 ps. The setup pass left 22 pins over their slew limit at SS,
all on one net (``net1971``, a BUFx24 placed by timing repair with 84 loads over 10 x 20 um), worst 344.8 ps
against 320.

Sign-off
--------

``signoff run signoff/bluster_vpu.toml -j 6 --out build/signoff/bluster_vpu``, after ``make bump-sources`` (20 VDD
pads with 355 source points, 18 VSS pads with 324)::

    FAIL  ir           2 of 3 items passed, 966 s
            fail pending/*: nothing fails under the pending row bluster_vpu:ir: remove the row
    FAIL  routing      4 of 6 items passed, 1093 s
            fail shorts: 1 shorts: res_in[200] to the unconnected pin u_slice0/ft_res_out[1] on M6 at 79.888 128.912 um
    FAIL  drc          3 of 4 items passed, 2706 s
            fail pending/*: nothing fails under the pending row bluster_vpu:drc: remove the row
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
    SIGNOFF FAIL bluster_vpu (not signed off): 23 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass
     - Third pass
   * - ir
     - 10.6% (VDD), 9.6% (VSS) at a clock buffer between the staging buffers
     - pass: 2.27% (VDD, S3's pins), 2.28% (VSS, S2's), against 2.5%
   * - drc
     - 112 M4.S.2, 1 M9.L.1
     - pass: no judged marker in the drawn windows
   * - slack
     - setup -2.6 ps (SS), hold -0.6 ps (SS)
     - setup +3.6 ps (SS, ``u_seq.cur_active_reg`` to ``u_cmd_queue.second_data[29]_reg``), hold +11.2 ps
       (SS), -6.2 ps (FF, 2 endpoints)
   * - electrical
     - 33 pins at SS, worst 678 ps
     - 22 pins at SS (44 at FF) on one net, worst 345 ps
   * - clocks
     - clock slew 107.1 ps at TT, port skew 40.0 ps
     - clock slew 74.4 ps at TT (same pin), port skew 30.8 ps (clk) and 18.4 ps (clk_ctrl) at SS
   * - routing, lvs
     - pass
     - 1 short (2 router markers)
   * - power
     - 220 mW
     - 220.2 mW at TT on ``test=workload``
   * - mutants, coverage
     - pass
     - pass: 29 of 30 caught (96.7%), control 20 of 20; lines 100%, branches 99.5%

The clock slew pin is the same as in the second pass, so it was never an effect of that pass's ECO: the reset
flop ``slice_rst_q[3]_reg`` stands at (202.2, 47.0 um) in the channel between S2 and S3, and the tree builder
put it on ``clknet_5_23_0_clk_regs``, a level-5 net driven from (117.7, 48.1 um) in the spine, with the spine's
leaf buffers for its other loads. The next pass should give that flop a leaf buffer of its own or place it by
the spine.

The drc and ir rows of ``signoff/pending`` are removed; the routing and lvs rows are added, and the slack,
electrical and clocks rows carry this run's figures and causes. The flat-timing and measure-targets rows are
removed, since both now pass (``runs/own_checks_third_pass.rst``).
