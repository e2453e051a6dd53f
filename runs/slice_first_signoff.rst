Slice: first whole sign-off run
===============================

The slice was routed by ``make final-slice`` (detailed routing ended with 0 violations) and then judged by a whole
``signoff run signoff/vpu_slice.toml``, on the RTL of commit b3886e9 with the flow of that afternoon. The verdict
was ``SIGNOFF FAIL``: 22 checks passed, among them drc, lvs, equiv, rtl, routing, crossings, structure, power and
mutants, and six failed::

    FAIL  slack        fail hold/func/FF: -0.000191 ns (at least 0), scan_in[3] to bank_b[3]_reg/SI
    FAIL  electrical   fail slew/func/SS: 831 pins over; worst u_dot_acc.acc[43]_reg/SE 12.18 ns (at most 0.32)
                       fail capacitance/shift/SS: 1 pins over; worst scan_en 1028 fF (at most 92.16)
                       fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_en, scan_in[0], ...
    FAIL  clocks       fail port_skew/func/SS/clk: 0.051371 ns (at most 0.05); 5 of 390 port registers over
                       fail slew/func/TT: 77.783 ps (at most 60), src_out[79]_reg/CLK; 34 of 826 pins over
    FAIL  ir           fail drop/VDD: 0.91729 % (at most 0.5), 6.42 mV at clkbuf_leaf_16_clk_regs (15.822, 66.69)
    FAIL  gatesim      fail synth/test=alu: fails from seed2, ones: %Error: vpu_axi_fifo.sv:73: Assertion failed
    ERROR record       runs/signoff.csv has no row for vpu_slice

Causes and fixes:

- gatesim. The rest of the design runs as RTL around the slice's netlist, and its assertions fired on random state
  before the reset had acted. Fixed in the RTL (commit c0c91c5): each block of checks waits for a flag set by the
  reset. All nine runs then passed from three random starts in our own Verilator build, and a run of
  ``signoff run signoff/vpu_slice.toml --only gatesim`` on the same routed slice passed all 18 items.
- electrical. ``scan_en`` is held at 0 by case analysis in func, so repair never buffers it, and it drives all
  826 SE pins from the port. The scan ports need port buffers and ``scan_en`` a buffer tree, built in the flow
  before the clock tree.
- slack. One hold miss of 0.19 ps on a scan input; the hold repair margin must cover the scan ports.
- clocks. Port-register skew is 1.4 ps over its 50 ps limit on five registers, and 34 leaves have a TT slew of
  78 ps against 60: the leaf buffers drive too many flops. Smaller leaf clusters or larger leaf buffers.
- ir. The slice drops 0.92% against its 0.5% share, at a leaf clock buffer in the middle of the lane logic, far
  from the M6 pins. The grid over the logic needs closer M5 and M6 straps.
- record. ``runs/signoff.csv`` is written by the first run that is worth recording.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack SS / TT / FF (func)
     - +7.9 / +61.9 / +78.9 ps
   * - hold slack SS / TT / FF (func)
     - +12.0 / +12.9 / -0.19 ps
   * - clock latency, skew, slew at TT
     - 240 ps, 77 ps, 77.8 ps
   * - placed cells, utilization
     - 15,351, 56.1%
   * - power on the workload, of which macros
     - 44.2 mW, 38.1 mW
   * - static IR drop VDD / VSS
     - 0.92% / 0.71%
   * - DRC violations, router violations
     - 0, 0
   * - mutants caught
     - 96.7% of all, 85% of control

Every failure stands in ``signoff/pending``. The top has not had a whole run yet.
