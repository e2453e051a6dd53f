Top: first pass to GDS and sign-off
===================================

The top was rebuilt from its floorplan with the flow of commit 9fc1e97 on the slice views of
``slice_second_signoff.rst``, by ``make final-top FLOW_THREADS=12``, and judged by
``signoff run signoff/bluster_vpu.toml --record``. The bump sources of the drop analysis were written from its
final database by ``make bump-sources`` (20 VDD and 13 VSS pads, 114 and 78 points on the M9 straps).

Placement, tree and global routing
----------------------------------

Placement added 514 port buffers and reached +21.8 ps at SS. At a 1 ns budget, ``scan_en`` had first come out as a
chain of 27 buffers that missed by 381 ps; with its setup left untimed in the flow the chain stays, since shift
mode gives it 7 ns. The tree met setup (+24.9 ps) and left hold at -14.4 ps at SS on ``m_axi_arready`` into a
register clocked 100 ps after the mean, which the FF hold pass after global routing mended. Global routing had no
overflow and read 19.9% of the resources used::

    Total          2953231        587524           19.89%             0 /  0 /  0
    slack SS setup 10.7 hold 10.3
    slack FF setup 95.5 hold 8.7

Detailed routing
----------------

The router's first four passes took 42 minutes on 12 threads and fell from 16,513 to 3,446 markers. An earlier run
on the same database had gone on falling by about a tenth a pass at ten minutes a pass, so the flow now stops
the top after its fourth pass (``route_end_iteration`` in ``flow/bluster_vpu/setup.tcl``) and keeps the markers.

Nearly all markers lie east of the staging buffers' pin edge. Of 3,446, 3,321 are within x = 70 to 90 um and
y = 20 to 70 um, and the nets named most are ``u_dma.u_stage_b.rd_out`` (2,059) and ``u_dma.stage_wd`` (740)::

    (('Short', 'M3'), 516), (('Lef58EolKeepOut', 'M4'), 410), (('Lef58EolKeepOut', 'M3'), 321),
    (('Lef58EolKeepOut', 'M5'), 302), (('Short', 'M5'), 262), (('Metal Spacing', 'M3'), 193), ...

``fakeram7_64x256`` has a pin on every M4 track of its edge (48 nm apart), 512 of them for read and write data
in its lower half, and the buffers stand with a 1.08 um halo and 1.06 um between them. Global routing sees the
pin field only at gcell scale, so it shows no overflow. The next floorplan needs a routing keep-out of several um
along the buffers' pin edges, free of cells, so that each pin can escape on M4 and turn up to M5.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - routing, lvs
     - fail: router markers, 37 shorts
     - the staging buffers' pin field, above
   * - slack
     - fail: setup -7.6 ps at SS (10 endpoints, ``u_cmd_queue.head_valid_reg`` to ``u_dma.credit_q[1]_reg``);
       hold -6.3 ps at FF on two ``u_stage_b`` address pins and -5.1 ps at SS on ``cmd_data[27]``; hold in shift
       down to -47 ps on 83 to 120 AXI4-Lite and control reset endpoints
     - setup and hold after routing, with no ECO yet; shift hold is not repaired by the flow, which times func
       only
   * - electrical
     - fail: 19 pins over their slew limit at SS, worst 809 ps against 320
     - nets in the staging buffers' pin field
   * - ir
     - fail: 2.54% on VDD and 2.75% on VSS against 2.5%, at the command queue macro (99.9, 172.8)
     - the macro's M4 rails reach the top's M5 straps only where those cross them, at 5.4 um, and the nearest VSS
       pads are 23 um to its south
   * - structure
     - fail: 48 constant outputs and 7 unread inputs not listed under ``[[allow]]``
     - AXI4 address low bits, burst, size and ID are constant by design, and RID, BID, RLAST and the low
       AXI4-Lite address bits are unused; they need ``[[allow]]`` entries with their reasons
   * - clocks, sdc, constrained, exceptions, equiv, rtl, gatesim, bench, coverage, mutants, power, grid,
       placement, macros, crossings, corners, parasitics, design, size, lock
     - pass
     -

The ``levels`` check needs a passing run of the slice on the same GDS, and the slice stands at ``SIGNOFF OPEN``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Markers
     - Area (um2)
   * - placement
     - +21.8
     -
     -
     - 30,266
   * - clock tree
     - +24.9
     - -14.4 at SS
     -
     -
   * - global routing, after the FF and SS passes
     - +10.7
     - +8.7 at FF
     - 0 overflow
     - 30,425
   * - detailed routing, four passes
     -
     -
     - 3,446
     -
   * - final, extracted (flow report)
     - -7.6
     - -6.3 at FF
     - 3,446
     - 30,528

The routed layout is drawn in ``runs/bluster_vpu.png`` from the GDS, and the slice after its ECO in
``runs/vpu_slice.png``.

Not run: an ECO on the routed top, which waits for a clean route.
