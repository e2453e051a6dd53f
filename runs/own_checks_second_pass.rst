Own checks and hand-off on the second routed pass
=================================================

``make own-checks``, ``make measure-targets``, ``make latency``, ``make bus-plan`` and ``make pin-map`` were run
on the final databases of ``slice_third_pass.rst`` and ``top_second_pass.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 4 chains in the slice, 22 at the top, every pattern intact through the final netlists
   * - four-state reset
     - pass: 15 control outputs known in each of 200 cycles after reset, on the RTL and on both final netlists
   * - flat timing, func and shift at FF
     - met at every crossing and port group
   * - flat timing, func at SS
     - fail: hold -15.4 ps on the AXI4 ports, -5.1 ps on the command and response ports, -3.8 ps on the scan
       ports and -1.9 ps from S1 to the spine; setup met everywhere (+9.8 ps at the AXI4 ports, +17.7 ps at the
       command and response ports, +30.3 ps at the scan ports)
   * - flat timing, shift at SS
     - fail: hold -15.0, -4.7, -3.4 and -1.9 ps on the same groups
   * - measure-targets
     - slice passes (SLVT 0.1%, utilization 51.2% at synthesis); top SLVT 8.5%, all levels 3.0%, channels
       10.044 and 10.8 um; fails on the top's drop of 10.59% and both levels' 10.84% against 3%
   * - latency
     - pass: ALU 11 cycles (bound 12), MUL and DOT in int8 and int16 13 cycles (bound 14), on the final
       netlists, zero-delay
   * - bus plan
     - ``doc/bus_plan_table.rst`` written, 16 crossings
   * - pin map
     - ``doc/pin_map_table.rst`` written, 639 pins, 61 ports

Against the first routed pass, the AXI4-Lite hold in shift mode went from -43.2 ps to +6.4 ps at SS, and the
setup of S3's scan outputs in func from -6.6 ps to +30.3 ps. The hold misses at SS come from the same top
database whose ECO run swapped clock tree buffers (``top_second_pass.rst``).

``make handoff`` wrote its 25 views from these databases into ``build/handoff`` (``handoff: 25 files in
build/handoff/MANIFEST``): the assembled GDS, with ``vpu_slice`` four times and not empty, netlists, SPEF and
Liberty of both levels at SS, TT and FF, LEF of both levels (the top's with the notch open), the SDC of each mode
and the budget SDC files. No view was read back by sign-off or by flat timing.
