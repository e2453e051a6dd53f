Slice: clock tree, routing and views
====================================

The slice was taken from placement through the clock tree, global and detailed routing, fill, extraction and the
GDS (``make final-slice``, 8 threads). Figures are the flow's own: OpenROAD with estimated parasitics up to global
routing, and with the OpenRCX extraction of the routed slice after it. Everything through a bank rests on the
typical-only macro view, so those figures are estimates.

Memory clock pins
-----------------

Before this work the bank clock pins shared ``clk`` with the registers, and the tree builder gave them, with the
four clock gates, a macro tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 12 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 386 sinks.

The flow now takes the eight bank clock pins off ``clk`` before the tree and joins them to the register tree
afterwards. The first version picked the nearest leaf net to a flop, and two banks landed behind a clock gate::

    clock: u_bank_b1.u_macro/wclk on clknet_leaf_2_u_mul.g_one_pass.ex1_clk

Leaves are now only nets that lead back to ``clk`` through tree buffers alone. Those banks then sat on ungated
leaves, but the routed slice showed the other cost of sharing a leaf: 36 of 830 register clock pins were over the
60 ps limit at TT, all on the four leaves that also drove a bank::

    77.782822 {src_out[79]_reg/CLK}
    clknet_leaf_16_clk_regs fanout 11 driver clkbuf_leaf_16_clk_regs/Y BUFx8_ASAP7_75t_L slew 73.756775

Each bank now gets a copy of its nearest leaf buffer, driven from the same parent net and placed at its clock
pins, so that it is clocked with the registers without loading their leaf.

Global routing overflow
-----------------------

With the kit's capacity reduction of 0.25 on every layer, global routing did not converge within 50 extra
iterations. A short run with congestion allowed showed where::

    M2              123245         61611           49.99%             2 /  0 / 570
    M4              121202         42253           34.86%             2 /  0 / 990
    M6               92408         49538           53.61%             2 /  0 / 114
    Total           621053        255580           41.15%             7 /  0 / 1675

All of the overflow lay in a band from x = 15 to 30 um, over the second bank column and its halo, and all of it
was horizontal. The banks block M1 to M4, so only M5 and M6 cross them, and M6 carries the 453 feedthroughs and
the first column's data and address nets across the second column. Those layers have no pin access over the banks,
so we reduced them by 0.05 and the lower layers by 0.15. Global routing then had no overflow, and detailed routing
went from 4,858 violations after the first pass to none after seven iterations in 26 minutes.

Hold margin
-----------

With a hold margin of 10 ps, the extracted slice missed hold at FF on 20 endpoints, all from ports::

    bank_b[3]_reg/SI (SDFHx1_ASAP7_75t_L)  176.61  169.62   -6.99 (VIOLATED)
    u_bank_b1.u_macro/wmask_in[8] (fakeregfile_128x64)  245.37  239.13   -6.24 (VIOLATED)
    ctl[10]_reg/D (SDFHx1_ASAP7_75t_L)    187.14  183.08   -4.06 (VIOLATED)

A margin of 25 ps fixed hold, but broke setup on the operand inputs at global routing, and the run was stopped
there::

    Startpoint: opd_in[78] (input port clocked by clk)
    Endpoint: opd_b[14]_reg (rising edge-triggered flip-flop clocked by clk)
                          281.2  281.2   clock network delay (propagated)
         1    4.7   41.4   54.8 1013.4 ^ hold3463/Y (BUFx2_ASAP7_75t_R)
                          245.8 1245.8   clock network delay (propagated)
                                 -44.5   slack (VIOLATED)

The port budgets count from the mean clock arrival, with a minimum delay of 0. A port register that is clocked
35 ps before the mean needs that much more delay for hold, and at SS each hold buffer costs about 45 ps of its 320
ps for setup. The margin is back at 10 ps. The cure is a tree that holds the port registers near the mean, which
the tree builder does not do by itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - kit reduction 0.25
     - global route
     -
     -
     -
     - 1,675
     -
     -
   * - margin 10, banks on leaves
     - clock tree
     - +19.6
     - +24.5
     - +9.5
     -
     -
     -
   * - margin 10, banks on leaves
     - global route
     - +10.4
     - +28.4
     - +10.1
     - 0
     -
     - 3,027
   * - margin 10, banks on leaves
     - final, extracted
     - +3.5
     - +27.6
     - -7.0
     -
     - 0
     - 3,027
   * - margin 25, bank buffers
     - global route
     - -44.5
     - +51.9
     - +21.9
     - 0
     -
     - 3,088
   * - margin 10, bank buffers
     - global route
     - +20.1
     - +16.7
     - +10.1
     - 0
     -
     - 3,023
   * - margin 10, bank buffers
     - final, extracted
     - +12.3
     - +29.5
     - +2.3
     -
     - 0
     - 3,023
   * - same, after an RTL change
     - final, extracted
     - +6.8
     - +28.2
     - +7.5
     -
     - 0
     - 3,031

With the bank buffers, the worst register clock pin slew at TT is 47.3 ps. Detailed routing of the last run went
from 4,609 violations to none in seven passes and 28 minutes, and the whole slice took 38 minutes from synthesis
to GDS on 8 threads.

Every figure above leaves out one fault that the flow has had since placement: ``scan_en`` drives all 830 scan
enable pins with no buffer (11.4 ns of slew at SS). It is held at 0 by case analysis in ``func``, so repair never
buffers it. Placement must buffer it, for example by running ``repair_design`` with the case analysis lifted.

Not checked here: sign-off's own timing, clock, routing, DRC and LVS checks, IR drop, and flat timing with the top.
