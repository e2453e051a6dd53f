Top: routing on the routed slice's views
========================================

The top was resynthesized with six scan chains of its own and taken through the flow's stage scripts in the
Makefile's order, on the views of the routed slice that had the bank clock pins on register leaves
(``slice_route.rst``). The stages were run one after another by hand while make rebuilt the slice, so their hash
stamps were not written and ``make final-top`` will run them again.

Placement passed ``scripts/check_floorplan.tcl``: 66.2% placed utilization, 8.9% SLVT, six chains of 747 to 751
flops. The clock tree moved the control clock gate as before::

    [INFO CTS-0036]  inserted 31 delay buffers
    clock: control registers 365.8 ps late, gate moved to delaynet_3_clk
    clock: u_cmd_queue.u_ram.u_macro on a copy of clkbuf_leaf_194_clk_regs
    [INFO RSZ-0032] Inserted 1022 hold buffers.
    slack SS setup 15.4 hold 7.4

Global routing had no overflow, with 19.5% of the resources used. Setup at SS read 59.5 ps worse at global
routing than after the tree, mostly on the issue registers, and repair brought it to -5.6 ps. The FF hold pass
then inserted 1,801 buffers, and the SS setup pass closed setup::

    Total          2952744        574315           19.45%             0 /  0 /  0
    slack SS setup -5.6 hold 9.5
    slack FF setup 147.8 hold -29.0
    [INFO RSZ-0032] Inserted 1801 hold buffers.
    slack SS setup 20.0 hold 11.5

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - Area (um2)
   * - clock tree
     - +15.4
     - 0
     - +7.4
     -
     -
     -
   * - global route, SS repair
     - -5.6
     - -11.7
     - +9.5
     - -29.0
     - 0
     - 30,419
   * - FF hold pass
     -
     -
     -
     - +8.5
     - 0
     -
   * - SS setup pass
     - +20.0
     - 0
     - +11.5
     - +8.5
     - 0
     -

Detailed routing is slow at the top. The first pass ended with 16,622 violations after about 35 minutes on 7
threads, beside the slice's own routing. The run was stopped 68 minutes in, during the third pass at 6,771
violations, because the slice's views had changed with its RTL and the top has to be rerun on them anyway. Whether
it converges, and the extracted timing, are not known yet.

Not checked: detailed routing to the end, extraction, the GDS merge, sign-off, and flat timing with the slices.
