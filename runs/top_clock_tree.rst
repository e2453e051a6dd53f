Top: clock tree and hold corners
================================

These runs placed the top on the slice views from the slice's clock tree stage, before the routed slice existed,
to try the clock tree, global routing and repair scripts on the top. Figures are from the flow's own timing with
estimated parasitics.

Control clock gate behind a delay chain
---------------------------------------

The first tree kept the slices on the tree builder's macro tree, as planned, and the memories on the register
tree. Hold failed by hundreds of ps, all of it on paths into the ``clk_ctrl`` registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 6 sinks.
    [INFO CTS-0036]  inserted 33 delay buffers
    slack SS setup 20.2 hold -397.2
    slack FF setup 168.7 hold -602.4

    Startpoint: u_regs.done_count_q[9]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs.clear_ctrl_q[0]_reg (rising edge-triggered flip-flop clocked by clk_ctrl)
                          281.0  281.0   clock network delay (propagated)
                          921.4  921.4   clock network delay (propagated)
                                -587.7   slack (VIOLATED)

The tree builder treats the two clock gates like macro sinks and balances them with the slices. It put a chain of
delay buffers ahead of ``u_ctrl_cg``, whose clock pin was reached at 866 ps against a register mean of 523 ps at
SS. The slices themselves came out right: their clock pins at 270 to 292 ps plus their own 234 to 303 ps of
insertion.

The fix moves the gate up that chain after the tree is built, to the net where its registers come nearest the
mean of ``clk``, and removes the buffers left without a load (``flow/bluster_vpu/clock.tcl``). The first try
measured the lateness in a session with both corners loaded, found 203 ps, and left the registers 200 ps late.
With both corners loaded, ``clk_ctrl`` takes the slow corner's latency up to its gate at the fast corner as well,
which is also why FF showed 602 ps. Measured with SS alone, the lateness was 365 ps::

    clock: control registers 365.1 ps late, gate moved to delaynet_2_clk
    slack SS setup 20.1 hold 7.8

Hold at the fast corner
-----------------------

The top therefore repairs at SS alone through the clock tree and global routing, and fixes hold at FF in a
session of its own. That pass found 1,229 endpoints and inserted 1,835 hold buffers, mostly on port inputs, whose
minimum delay of 0 counts from the mean arrival. It cost setup at SS on the command and response ports::

    Startpoint: rsp_ready (input port clocked by clk)
    Endpoint: u_seq.u_rsp.head[2]_reg
         1   31.3 1060.4 v hold4339/Y (BUFx2_ASAP7_75t_R)
         3   38.0 1098.3 v hold4313/Y (BUFx2_ASAP7_75t_R)
                         -26.1   slack (VIOLATED)

A last pass at SS repairs setup by sizing and buffering only, so that no hold buffer is removed.

.. list-table::
   :header-rows: 1

   * - Step (global route)
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - after the SS repair
     - +20.7
     - +10.1
     - -26.3
   * - after the FF hold pass
     - -26.1
     - +15.0
     - +4.9
   * - after the SS setup pass
     - +19.0
     - +15.0
     - +4.9

Not checked in these runs: detailed routing, extracted timing and sign-off's own clock checks. The top was rerun
on the routed slice's views (``top_route.rst``).
