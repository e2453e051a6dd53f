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

Sign-off
--------

``signoff run signoff/bluster_vpu.toml`` on this database gave SIGNOFF FAIL, 22 checks passed (lock, size,
design, structure, placement, parasitics, corners, crossings, grid, bench, equiv, gatesim, macros, coverage,
power, exceptions, constrained, sdc, rtl, mutants, levels, goals). ``routing`` and ``lvs`` failed only on their
rows in ``signoff/pending``, which nothing failed under any more; the rows are removed. ``record`` failed on the
figures that the pass moved (power 220 mW with the slices now counted, hold, wire length), which were recorded
again with ``--only power,slack,routing --record``. Open::

    fail drop/VDD 10.589 % (at most 2.5), 74.1 mV at clkbuf_4_4__f_u_dma.pack_clk (70.632, 50.49)
    fail setup/func/SS -0.002577 ns (at least 0), u_seq.cur_active_reg/QN to u_cmd_queue.second_data[39]_reg/D
    fail hold/func/SS -0.000639 ns (at least 0), m_axi_rvalid to u_axi.r_taken_q_reg/D
    fail slew/func/SS 33 pins over; worst _50046_/A 0.6783 ns (at most 0.32)
    fail slew/func/TT 107.1 ps (at most 60), slice_rst_q[3]_reg/CLK; 1 of 4502 pins over
    fail rule/M4.S.2 112 of 'Min. horizontal spacing between M4 : 40nm' at (32.07, 173.10)

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - router markers
     - 3,446 (stopped after four passes)
     - 0
   * - LVS shorts
     - 37
     - 0
   * - DRC markers
     - 1,481 (1,016 M4.W.3)
     - 113 (112 M4.S.2, 1 M9.L.1)
   * - setup at SS
     - -7.6 ps
     - -2.6 ps
   * - hold at SS / FF in func
     - -5.1 / -6.3 ps
     - -0.6 ps / met
   * - hold in shift
     - -47.4 ps
     - -0.2 ps at SS, met at FF
   * - static drop
     - 2.54% VDD, 2.75% VSS at the command queue
     - 10.6% VDD, 9.6% VSS at a clock buffer between the staging buffers
   * - clock slew at TT
     - 45.3 ps
     - 107.1 ps at one pin
   * - port-register skew, func at SS
     - 33.0 ps
     - 40.0 ps
   * - bump pads, VDD / VSS
     - 20 / 13
     - 20 / 18

Causes of what is open:

- The ECO's path walk ran from the endpoint back through the launching flop into the clock tree, so its setup
  pass made 11 clock tree buffers faster and its hold passes made clock buffers slower again, among them the
  tree's root buffers. The clock slew at ``slice_rst_q[3]_reg`` and most of the hold figures at SS follow from
  that. The script now cuts the path at the launching flop's clock pin (commit 5450fa3).
- Between the staging buffers, 2.88 um apart with 1.08 um halos, 0.72 um of rows remained. The placer put a
  clock buffer of ``u_dma.pack_clk`` there, which only the M2 rails reach, so it dropped 10.6%. The first pass
  had 1.06 um between the buffers and no row there.
- The covers over the banks' M4 supply pins run to the pin's end at the macro edge, where the slice's router had
  brought a wire within 36 nm of the pin, which its own check allows against a macro pin; read flat at the top it
  is an M4.S.2 marker.

Not run: a second ECO with the corrected script. The hand-off views of this database are in
``own_checks_second_pass.rst``.
