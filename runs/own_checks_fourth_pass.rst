Own checks and hand-off on the fourth routed pass
=================================================

``make own-checks``, ``make latency bus-plan`` and ``make handoff pin-map`` were run on the final databases of
``slice_fourth_pass.rst`` and ``top_fourth_pass.rst``, side by side with the top's ``signoff run``. The first
``measure-targets`` stopped with ``measure_targets: build/signoff/bluster_vpu/report.json is missing``, since the
sign-off run empties its folder when it starts, and was run again after it. After the route fix stage, scan
shift, four-state reset, flat timing, latency, bus plan, hand-off and pin map were run again on the new final
database, and the table gives those runs. Flat timing moved by 0.3 ps at most.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: ``scan_shift: all 22 chains shift`` through the final netlists (4 chains in the slice)
   * - four-state reset
     - pass: 15 control outputs known in each of 200 cycles after reset, on the RTL and on both final netlists
   * - flat timing, func and shift at SS and FF
     - met at every crossing and port group. Worst hold: scan ports +5.2 ps (func, FF), S1 to the spine +13.7 ps
       (FF) and +25.5 ps (SS), command and response ports +16.9 ps (FF). Worst setup: AXI4 ports +8.2 ps,
       command and response ports +45.1 ps and scan ports +50.9 ps (func, SS)
   * - measure-targets
     - pass: ``measure_targets: vpu_slice meets its targets`` (SLVT 0.2%, utilization 51.2% at synthesis and 55.9%
       routed) and ``measure_targets: bluster_vpu meets its targets`` (SLVT 8.2% at the top and 3.0% over all
       levels, channels 10.044 and 10.8 um, drop 2.28% against 2.5% at the top and 2.53% against 3% for both
       levels)
   * - latency
     - pass: ``latency: 5 of 5 commands within bounds, results and responses correct``; ALU 11 cycles (bound
       12), MUL and DOT in int8 and int16 13 cycles (bound 14), on the final netlists, zero-delay
   * - bus plan
     - ``bus_plan: wrote doc/bus_plan_table.rst, 16 crossings``
   * - hand-off
     - ``handoff: 25 files in build/handoff/MANIFEST``
   * - pin map
     - ``pin_map: 639 pins, 61 ports, written to doc/pin_map_table.rst`` (no pin moved)
