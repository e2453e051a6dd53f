Slice: second whole sign-off run
================================

The slice was rebuilt from its floorplan with the flow of commit edfe39d and the final stage of 742582c, and
judged by ``signoff run signoff/vpu_slice.toml --record``. Four faults of the first run
(``slice_first_signoff.rst``) had been traced to the flow:

- electrical. ``scan_en`` reached all 826 ``SE`` pins straight from its port, and the scan ports met flops with
  no buffer. The flow now reads the functional SDC with ``scan_en`` free and its setup untimed, so that
  ``repair_design`` builds its tree and hold repair sees the scan inputs, and ``flow/lib/port_buffers.tcl`` gives
  every port a buffer of its own after scan stitching (233 in the slice).
- clocks. Leaf clusters are held to 10 sinks within 20 um; the builder had chosen 10 within 50 um.
- ir. The ``ir`` currents of the first run (``ir/VDD.current.csv``) showed up to 0.87 mA through single 1x2 M5 to
  M6 vias over the banks (11.8 ohm a cut), and the worst cells in the channel between the bank columns, which one
  M5 strap fed through 5 um of M2 rail. M5 straps are now 0.216 um wide at 2.7 um in the core and 1.8 um over
  the banks, which gives 1x4 vias to M6 and 382 of them in place of 246.
- gatesim had already been fixed in the RTL.

The first attempt with these changes was stopped at detailed routing: at the top, a 1 ns setup budget on
``scan_en`` turned its 4,500 loads into a chain of 27 buffers that missed by 381 ps, so the flow leaves its setup
untimed (sign-off times it in shift, where it has 7 ns), and the slice was run again from its floorplan.

The run itself then showed a fault of the new port buffers::

    FAIL  structure    fail loop: 48 combinational loops not listed under [[allow]] ...
                       fail drivers: 229 nets with drivers that can fight ...: ctl_in[0], ctl_in[10], ...
    FAIL  equiv        fail outputs: 48 of 645 outputs differ from the synthesised netlist: res_out[4], ...

The buffer's inner net kept the port's name, and a written netlist joins a net of that name to the port. The final
stage now gives each port's net the port's name back (233 renamed), and the second run on the same routing
passed structure, equiv and rtl. Its verdict was ``SIGNOFF FAIL`` only because three rows of ``signoff/pending``
no longer failed; with those rows removed, a run of ``--only slack,electrical,ir,clocks,record`` left slack and
electrical open and passed the rest, so the slice stands at ``SIGNOFF OPEN``::

    OPEN  slack        fail setup/func/SS: -0.01007 ns (at least 0), wr_in[78] to u_bank_b1.u_macro/wdata_in[48]
                       fail output_setup/func/SS: -0.00295 ns (at least 0), ft_res_in[7] to ft_res_out[7]
    OPEN  electrical   fail slew/func/SS: 1 pins over; worst place1850/A 0.3338 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed

The setup miss runs from ``wr_in[78]`` through four hold buffers, one of which (``hold2008``, ``BUFx2``) drives
40 fF of routed wire at 317 ps of slew. Global routing had estimated it well inside both limits. It needs an ECO
on the routed slice. A first ECO script (repair at SS on the routed database, incremental global routing,
detailed routing) was tried: the detailed router rerouted every net from its guides, with 275,471 markers at 30%
of its first pass, and was stopped. It is not in the flow.

Detailed routing took 36 minutes on 6 threads, against about 14 before the wider M5 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup slack SS / TT / FF (func)
     - +7.9 / +61.9 / +78.9 ps
     - -10.1 / +55.4 / +71.9 ps
   * - hold slack SS / TT / FF (func)
     - +12.0 / +12.9 / -0.19 ps
     - +31.3 / +17.5 / +7.0 ps
   * - clock latency and skew (sign-off's figures), slew at TT
     - 240 ps, 77 ps, 77.8 ps
     - 222 ps, 50 ps, 26.3 ps
   * - port-register skew
     - 51.4 ps
     - 38.1 ps
   * - static IR drop, worst rail
     - 0.92%
     - 0.25%
   * - placed cells, utilization
     - 15,351, 56.1%
     - 15,299, 55.9%
   * - power on the workload, of which macros
     - 44.2 mW, 38.1 mW
     - 44.1 mW, 38.1 mW
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - checks passed, open, failed
     - 22, 0, 6
     - 26, 2, 0

The flow's own figures on the way: placement +39.6 ps, clock tree +19.5 ps at SS and +5.6 ps hold at FF, global
routing +10.1 ps at SS and +8.1 ps hold at FF with no overflow, and after extraction -5.6 ps at SS and +4.7 ps
hold at FF.
