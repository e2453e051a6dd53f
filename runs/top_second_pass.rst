Top: second pass, floorplan fixes and sign-off
==============================================

The top was rebuilt from its floorplan on the slice of ``slice_third_pass.rst`` with the flow of commit
b75831b (``make final-top FLOW_THREADS=8``) and judged by ``signoff run signoff/bluster_vpu.toml``.

Routing
-------

In the first pass 3,321 of the router's 3,446 markers lay east of the staging buffers' pin edge, where each
buffer has a pin on every M4 track of two 12.3 um fields and the spine's rows began 1.08 um away. The floorplan
now leaves 8.64 um without rows between the pin edge and the spine (derived in ``doc/floorplan.rst``, "Staging
buffers"), puts the buffers on the M4 pitch, and places the top's pins in bit order.

A trial build of that floorplan on the slice views of the second slice pass (flow of commit b31ae2e, in a
scratch folder) went from 13,616 markers after the first pass to 2,117 after the second and 78 after the fifth,
against 16,513 and 3,446 in the first top. It then stalled: 47 of its last 50 markers, after 17 passes, lay in
the 4.32 um strip east of S3, where the tie cells of S3's 453 unused feedthrough inputs turn down from the M6
pins of its back edge::

    violation type: Metal Spacing
        srcs: net:_26465_ inst:u_slice3
        bbox = (281.1710, 33.1530) - (281.2320, 33.1840) on Layer M6

The top's M5 straps, at an offset of 0.3 um and a pitch of 5.4 um, put a VDD strap 0.02 um from S3's back edge.
The offset is now 2.544 um, which leaves 2.2 um at S3's back edge and 1.46 um at S0's and S1's, and the M5 pins
on the south edges skip the straps. The trial was stopped there.

In this pass the router went from 11,306 markers after its first pass to 1,375, 902, 43 and 5, and to none after
36 passes, in 75 minutes on 8 threads. The pin access check ahead of it found no pin without an access point.

Clock and scan enable
---------------------

The control clock gate was moved up its delay chain 18 times, from 372.5 ps to 10.6 ps behind the core
registers' mean arrival (``5_cts.log``)::

    clock: control registers 372.5 ps late
    clock: gate moved to delaynet_2_clk, control registers 10.6 ps late

``scan_en``'s 104 repair buffers were replaced by a tree of 293 buffers in four levels.

Timing
------

Hold is now repaired after global routing in each mode at each corner, and the post-route ECO runs hold passes
in both modes at both corners by slower flavours.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Markers
     - Area (um2)
   * - placement
     - +13.5
     -
     -
     - 30,186
   * - clock tree
     - +8.3
     - -48.0 at SS
     -
     -
   * - global routing, before repair
     - -93.0
     - -43.6 at SS
     - 0 overflow
     -
   * - after the hold passes (func FF, shift FF, shift SS) and func SS
     - -4.4
     - +7.3 func FF, +10.0 shift FF, +12.8 SS
     - 0 overflow
     - 30,384
   * - detailed routing, extracted
     - -33.8 (TNS -1,110)
     - +12.2 at SS
     - 0
     - 30,489
   * - ECO setup pass (26 cells and the launching flop faster)
     - +4.7
     - -16.8 at SS
     - 0
     -
   * - ECO hold passes (19, 2, 3 and 1 cells slower), final
     - -2.6 (TNS -6.7)
     - -2.1 at SS, -7.0 at FF
     - 0
     -

Setup lost 29 ps from global to detailed routing, on the command queue's pop path from
``u_seq.cur_active_reg`` through about 20 SLVT cells to ``u_cmd_queue.second_data`` and ``head_valid_reg``,
whose last net fans out to 91 loads. The ECO brought it back to +4.7 ps with SLVT swaps, the launching flop's
among them. The hold passes then made 25 cells slower and cost 7 ps of it. The first hold pass stopped at
-1.9 ps at FF on ``u_axi.r_taken_q_reg`` with no cell left to swap, and after the later passes the final report
reads -7.0 ps at FF on it and on entries of the AXI4 read FIFO. The hold passes stop at the first path they
cannot mend instead of going on to the next, and they do not weigh setup, so both are open.
