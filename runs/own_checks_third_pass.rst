Own checks and hand-off on the third routed pass
================================================

``make scan-shift reset-xcheck reset-xcheck-netlist``, ``make flat-timing``, ``make measure-targets``,
``make latency``, ``make bus-plan``, ``make handoff`` and ``make pin-map`` were run on the final databases of
``slice_fourth_pass.rst`` and ``top_third_pass.rst``, side by side with the top's ``signoff run``
(``measure-targets`` after it, since it reads its report).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: ``scan_shift: all 22 chains shift`` through the final netlists (4 chains in the slice)
   * - four-state reset
     - pass: 15 control outputs known in each of 200 cycles after reset, on the RTL and on both final netlists
   * - flat timing, func and shift at SS and FF
     - met at every crossing and port group. Port delays count from ``u_axi.w_pending_q[4]_reg/CLK`` (clk) and
       ``u_regs.w_data_q[24]_reg/CLK`` (clk_ctrl), the pins that a session of the routed top picks
       (``scripts/port_reference.tcl``). Worst hold: command and response ports +3.6 ps and AXI4 ports +3.8 ps
       (func, FF), S1 to the spine +7.2 ps (FF) and +13.4 ps (SS). Worst setup: command and response ports
       +30.7 ps, AXI4 ports +41.9 ps, scan ports +59.1 ps (func, SS)
   * - measure-targets
     - pass: ``measure_targets: vpu_slice meets its targets`` (SLVT 0.2%, utilization 51.2% at synthesis and 55.9%
       routed) and ``measure_targets: bluster_vpu meets its targets`` (SLVT 7.9% at the top and 2.9% over all
       levels, channels 10.044 and 10.8 um, drop 2.28% against 2.5% at the top and 2.53% against 3% for both
       levels)
   * - latency
     - pass: ``latency: 5 of 5 commands within bounds, results and responses correct``; ALU 11 cycles (bound
       12), MUL and DOT in int8 and int16 13 cycles (bound 14), on the final netlists, zero-delay
   * - bus plan
     - ``bus_plan: wrote doc/bus_plan_table.rst, 16 crossings``. Two of its own checks stopped the first tries:
       it took the first ``flat_timing:`` line for the header, which is now preceded by the reference pins, and
       it compared the report's and the log's slack within 0.05 ps, where both are rounded to 0.1 ps on their
       own (9212.8 against 9212.9 ps); it now finds the header by its form and allows one rounding step
   * - hand-off
     - ``handoff: 25 files in build/handoff/MANIFEST``
   * - pin map
     - ``pin_map: 639 pins, 61 ports, written to doc/pin_map_table.rst``

Flat timing was first rerun on the second pass's databases with the new reference pins: the port rows went from
AXI4 hold -15.4 ps to -0.6 ps (the top's own figure), command and response from -5.1 to +9.7 ps and scan from
-3.8 to +10.9 ps, and no crossing inside the design moved. A reference file with an unparsed line and one that
names no pin for ``clk_ctrl`` each stopped it (``flat_timing: unparsed line in ...``, ``... names no reference pin
for clk_ctrl``, exit status 1).
