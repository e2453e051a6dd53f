Own checks on the routed levels
===============================

``make scan-shift reset-xcheck-netlist flat-timing CHECK_THREADS=4`` and ``make reset-xcheck`` ran on the final
databases of ``slice_second_signoff.rst`` and ``top_first_pass.rst`` (``6_final.odb`` of both levels, with their
extracted SPEF), and ``make measure-targets`` after the top's sign-off run.

Scan shift
----------

The trace finds all 826 scan flops of the slice on its four chains and all 4,502 of the top on its six, each
clocked from port ``clk`` through buffers and clock gates alone, so no chain ends on a synchronizer. The Icarus
simulation of the final netlists then shifts every chain intact::

    chain  0   751 flops       inverted  pattern intact
    ...
    chain 21   205 flops       inverted  pattern intact
    scan_shift: all 22 chains shift

The port buffers added by the flow sit inside the chains at ``scan_in`` and ``scan_out`` and do not disturb them.

Four-state reset
----------------

With all three resets held for eight cycles and data inputs unknown, every one of the 15 control outputs is known in
each of the 200 cycles after release, in the RTL and in the final netlists of both levels::

    reset_xcheck: 15 control outputs known in each of 200 cycles after reset

Flat timing
-----------

The top netlist and the four slice instances were linked flat in ``sta`` with each instance's SPEF, one mode and
corner a session. Across the slice boundaries every crossing meets setup and hold in both modes at both corners.
Three figures fail, all on the top's own ports:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Crossing
     - Setup (ps)
     - Hold (ps)
   * - func at SS
     - command and response ports
     - +2.4
     - -1.5 (``cmd_data[27]``)
   * - func at SS
     - scan ports
     - -6.6 (``scan_out[20]``)
     - +12.6
   * - shift at SS
     - AXI4-Lite ports
     - +6,252
     - -43.2
   * - shift at FF
     - AXI4-Lite ports
     - +6,606.8
     - -33.7

Sign-off, which times the top against the slice's Liberty views, sees the same hold misses at the command and
AXI4-Lite ports (``top_first_pass.rst``). The scan output miss at 1 GHz lies on a path that only shift mode
uses, where it has 6.5 ns to spare, and the top's sign-off, timed on the slice's views, does not show it. The
smallest slack across a slice boundary was +271.8 ps of setup
(spine to S2) and +14.5 ps of hold (spine to S1, at FF).

Targets
-------

``scripts/measure_targets.tcl`` now also adds the levels' IR drops from their last whole sign-off runs, since
the drops add and share 3% of the supply. It was seen to fail on a missing top report and on a report that gave
the top 2.7%. On the routed databases (the slice after its ECO), after both sign-off runs::

    SLVT vpu_slice: 18 of 15299 cells, 0.1%
    utilization vpu_slice: 51.2% at synthesis, 55.9% in 6_final.odb (core 5393.4 um2, macros 1123.6 um2)
    SLVT bluster_vpu: 2469 of 32246 cells, 7.7%
    SLVT all levels: 2541 of 93442 cells, 2.7%
    channel u_slice1 to u_slice2: 10.800 um
    channel u_slice2 to u_slice3: 10.044 um
    IR drop bluster_vpu: 2.75% against its share of 2.5%
    FAIL bluster_vpu drops 2.75%, over its share of 2.5%
    IR drop vpu_slice: 0.25% against its share of 0.5%
    IR drop of both levels: 2.99% against 3%

The top's drop is the miss that its sign-off run shows (``top_first_pass.rst``). The frozen placement of the
slice reads 54.0%.
