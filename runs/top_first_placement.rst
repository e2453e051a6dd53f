Top: first placement
====================

The top was synthesized with the slice as a black box (29,615 cells, 4,502 flops at the latest RTL) and placed
on the L outline with the four slices from the slice's abstract. Three things had to change before the figures
below meant anything.

Power grid islands
------------------

The first grid had its own M8 and M9 straps over each slice, and ``check_power_grid`` stopped the flow::

    [WARNING PSM-0039] Unconnected instance u_slice0/VDD at location (42.120um, 149.397um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Straps of a macro grid end at its instance, so the slices' M8 and M9 never met the top's. The M8 and M9 mesh is now
one core grid over the whole block (2.0 um wide), and the slice grid only adds M7 straps. The next run failed on
VSS instead, for tap cells in the bottom row and the row under the notch, whose VSS rails lie on the outline::

    [WARNING PDN-0195] Removing 1236 via(s) between M1 and M2 at (22.2480 um, 0.0010 um) for VSS
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_319_3_5183/VSS at location (271.458um, 86.400um).

Those rows are removed in ``flow/bluster_vpu/floorplan.tcl``. Both nets then pass.

Routability mode
----------------

With routability-driven global placement, the top had not settled after about 25 minutes: the overflow swung
between 0.32 and 0.58 near iteration 2,900 while the placer kept reverting its snapshot::

    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0782

We stopped it and placed the top for timing alone. That run finished global placement at iteration 365, and the
whole stage took 5 minutes. Congestion in the spine is open and is judged at global routing.

Slice abstract before the tree
------------------------------

The first abstract was written from the placed slice, whose clock net was still one unbuffered net. Its Liberty
model carried that net as a clock tree path, and the top saw a negative clock-to-output arc::

    max_clock_tree_path   1315.49
    -1082.2 -1082.2 ^ u_slice3/src_out[32] (vpu_slice)
                     1889.1   slack (MET)

The abstract is now written after the slice's clock tree (``5_cts.odb``), which gives 209 ps from ``clk`` to
``src_out`` and a clock tree path of 312 to 352 ps.

.. list-table::
   :header-rows: 1

   * - Path, S3 to the spine through S2
     - Arrival (ps)
     - Slack (ps)
   * - abstract from placement
     - -958.5
     - 1,889.1
   * - abstract from the clock tree
     - 328.6
     - 603.6

Results
-------

The figures below are from the run before the slice's threshold voltage change. With the slice abstract after
that change and the same top netlist, the top placed at +25.9 ps, worst at ``scan_out[17]`` from S3's last scan
flop, and the issue paths below had 34 ps.

Setup at SS with ideal clocks at the top, 5% derates, 10% on the macros and 30 ps of uncertainty: WNS +19.7 ps,
TNS 0, after repair with a 20 ps margin. Every slice crossing has more than 330 ps of slack at this stage
(worst ``u_slice3/wr_in``, 332 ps). The longest top paths start at ``u_seq.cur_active_reg`` and run through
about 20 levels of issue logic into the issue registers and the command queue's head::

    Startpoint: u_seq.cur_active_reg
    Endpoint: u_seq.g_iss_ctl[1].ren_a_reg
        78   80.1   63.9   55.8  132.5 ^ place2784/Y (BUFx24_ASAP7_75t_L)
                                 905.4   data arrival time
                                  19.7   slack (MET)

``scripts/check_floorplan.tcl`` fails on the top's scan chains: 4,502 flops in four chains gives 1,126 a chain,
above the limit of 1,000. The top needs at least five chains of its own, or fewer flops.

Not checked: hold, clock tree, routing and congestion, IR drop, and flat timing of both levels. The slice
crossings are timed through its abstract, with typical-only macro views inside it, so they are estimates.
