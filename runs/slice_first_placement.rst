Slice: first placement
======================

The first synthesis of the slice RTL (``MUL_LANES`` = 8) gave 13,520 cells and 1,688 um2, against the plan's
22,000. We sized the outline from it: cells and the four banks over a core of 73.44 x 73.44 um give 52.1%, so the
slice is 75.6 um square instead of about 85. The derivation is in ``doc/floorplan.rst``.

Floorplan, grid and placement then ran clean through ``make place-slice`` (8 threads, under 5 minutes from
synthesis). Setup at SS with ideal clocks missed by a fraction of a picosecond on one port path::

    Startpoint: res_out[10]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: res_out[10] (output port clocked by clk)
         2   16.0  207.4  137.6  137.6 ^ res_out[10]_reg/QN (SDFHx1_ASAP7_75t_L)
         1   10.4  157.4  131.5  269.1 v _13030_/Y (INVx1_ASAP7_75t_R)
                                  -0.1   slack (VIOLATED)

The SDFHx1 that drives ``res_out`` also drives the next flop of its scan chain, and its inverter drives the 10 fF
port load. Repair had run to a slack of zero, and detailed placement took the last picosecond. We gave
``repair_timing`` a setup margin of 20 ps, which sizes such drivers up.

.. list-table::
   :header-rows: 1

   * - Run (same netlist)
     - WNS at SS (ps)
     - TNS (ps)
     - Design area (um2)
   * - setup margin 0
     - -0.1
     - -0.1
     - 2,929
   * - setup margin 20
     - +36.2
     - 0
     - 2,935

The worst paths after the change are the feedthroughs (``ft_wr_in`` to ``ft_wr_out``, about 42 ps of slack
against their 170 ps inside the slice) and ``res_out``. Later RTL (13,823 cells) placed at +42.1 ps, and the
clock tree stage (``make cts-slice``) reached +24.1 ps with propagated clocks. The threshold voltage change that
followed is in ``slice_threshold_voltage.rst``.

Not checked here: hold, routing, the macros' clock pins (they still share the tree's root with the registers),
and every figure through a bank, which rests on a typical-only view.
