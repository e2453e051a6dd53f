Own checks: first results
=========================

The four checks that ``signoff`` does not make were run on the newest databases of both levels: the slice
after global routing (``6_1_grt.odb``) and the top after the clock tree and global routing (``5_cts.odb``,
``6_1_grt.odb``). Each is a make target in the section ``OWN CHECKS`` and writes its logs to ``build/checks/``.
None passes yet, and each failure below is a fault of the design or of the flow, not of the check.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Result
   * - ``scan-shift``
     - ``scripts/scan_shift.tcl``, ``scripts/scan_shift_tb.sv``
     - slice ``6_1_grt.odb``
     - chains traced (207, 207, 207, 205 flops), simulation fails on all four
   * - ``scan-shift``
     - same
     - top ``6_1_grt.odb``
     - trace fails on chains 4 and 5
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck_tb.sv``
     - RTL
     - fails, ``m_axi_wlast`` unknown
   * - ``reset-xcheck-netlist``
     - same
     - both ``6_1_grt.odb``
     - fails, ``m_axi_wlast`` unknown
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - slice ``6_1_grt.odb``, top ``5_cts.odb``, no parasitics
     - hold fails at the command and scan ports (estimate)
   * - ``measure-targets``
     - ``scripts/measure_targets.tcl``
     - slice and top ``6_1_grt.odb``
     - passes

Scan shift
----------

The chain trace of the slice finds every one of its 826 scan flops on a chain, and every flop clocked from
port ``clk`` through buffers and clock gates. The design therefore has no synchronizer, and no chain can end on
one. Each chain inverts, because SDFH has only QN and every chain has an odd number of flops::

    chain  3   205 flops  inverting
    all 826 scan flops of vpu_slice are on a chain
    clock roots: 826 flops and slices clocked from port clk, so no chain ends on a synchronizer

The shift simulation of the netlist then fails on every chain::

    FAIL chain 0: the pattern does not come out of scan_out[0], unknown in 300 of the last 300 cycles

The netlist written from the database drives each ``scan_out`` port twice. The stitching in
``flow/lib/scan_stitch.tcl`` moves the port to the last flop's net and removes a tie cell only where it drives the
port directly. Synthesis put a buffer between the RTL's tie cell and the port, so buffer and tie stay, on a net
that is still named ``scan_out[0]``. ``write_verilog`` writes that net as the port::

    BUFx2_ASAP7_75t_L _25614_ (.A(_12623_),
       .Y(scan_out[0]));
    assign scan_out[0] = _00211_;

The stitch must also remove that buffer and its tie cell, or drive the buffer from the chain. With the four
buffers deleted from a scratch copy of the netlist, the same simulation passes:

.. list-table::
   :header-rows: 1

   * - Slice netlist
     - Chains intact
     - Lengths found by simulation
   * - as written from the database
     - 0 of 4
     - none
   * - ``scan_out`` port buffers removed
     - 4 of 4
     - 207, 207, 207, 205, all inverting, equal to the trace

The top database was stitched with six chains of its own (751 flops each), but its netlist still has the 20 scan
ports of the RTL before the top grew to six chains. ``scan_in[4]`` and ``scan_in[5]`` therefore drive both a top
chain and a chain of ``u_slice0``::

    FAIL chain 4 ends after 0 flops on 2 loads at net scan_in[4]
    FAIL chains hold 3004 of 4502 scan flops

A scratch run of the top simulation (both netlists with the stale port buffers removed, 20 chains) shifted
chains 0 to 3 and the 16 slice chains intact through the top ports, 751 and 205 to 207 flops, and failed on
chains 4 and 5. It took 6 minutes in Icarus. The top needs a new synthesis from the current RTL.

Four-state reset
----------------

All three resets are held low for eight cycles with ``clk`` and ``ctrl_clk_en`` running, valid inputs low, ready
inputs high and data inputs unknown. Of the 15 control outputs, 14 are known in each of the 200 cycles after the
release. ``m_axi_wlast`` is unknown in all of them, in the RTL and in the netlist::

    FAIL m_axi_wlast is x in cycle 0 after reset
    reset_xcheck: 1 of 15 control outputs unknown after reset

``m_axi_wlast`` comes from an entry of the W channel FIFO in ``vpu_axi_mgr``, and the free entry samples
``{w_in_last, w_data}`` in every cycle. The DMA's ``w_last`` is unknown while it is idle, so the entry is too.
Resetting the FIFO entries alone does not cure it (tried in a scratch copy), since the next idle cycle loads
the unknown again. ``w_last`` must be known while the DMA is idle, or the port gated with ``m_axi_wvalid``.

Flat timing
-----------

The top and the four slice instances are linked flat in ``sta`` from netlists written from the databases. Until
both levels have ``6_final.odb`` and its SPEF, there are no parasitics and the clocks are ideal, so every figure
is an estimate, and the four slices give the same numbers. Function mode at SS::

    crossing                     setup (ps)  hold (ps)  worst setup endpoint
    S3 to spine                       810.7       71.4  u_spine.raw_a[199]_reg/D
    spine to S3                       540.8       95.8  u_slice3/u_bank_b0.u_macro/wdata_in[42]
    through S2 feedthroughs           540.8       71.4  u_slice3/u_bank_b0.u_macro/wdata_in[42]
    command and response ports        180.2       -8.1  rsp_data[15]_reg/D
    scan ports                        310.7      -12.0  u_slice0/src_out[64]_reg/SI

The hold misses are ports with a minimum delay of 0 into a flop with no wire and the 8 ps uncertainty. They are
expected before hold repair and are judged again on the final databases.

Targets
-------

::

    SLVT vpu_slice: 30 of 15272 cells, 0.2%
    utilization vpu_slice: 51.6% at synthesis, 56.0% in 6_1_grt.odb (core 5393.4 um2, macros 1123.6 um2)
    SLVT bluster_vpu: 2825 of 32560 cells, 8.7%
    SLVT all levels: 2945 of 93648 cells, 3.1%
    channel u_slice1 to u_slice2: 10.800 um
    channel u_slice2 to u_slice3: 10.044 um

Static IR drop is not measured here. ``signoff``'s ``ir`` check measures it at each level against that level's
share (2.5% at the top, 0.5% in the slice) with the macro powers of the locked limits, so a script of our own
would repeat it.

Bad inputs
----------

Each check was run once on an input made bad on purpose, in ``build/checks/bad/``, and stopped with a non-zero
exit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line
   * - scan trace
     - slice database copy with the SI pin of ``u_mul.ex1_rows[215]_reg`` (flop 100 of chain 2) disconnected
     - ``FAIL chain 2 ends after 99 flops on 0 loads at net _00764_``
   * - scan simulation
     - slice netlist with the stale ``scan_out`` buffers (above)
     - ``scan_shift: 4 of 4 chains failed``
   * - reset
     - the RTL as it stands (above)
     - ``reset_xcheck: 1 of 15 control outputs unknown after reset``
   * - flat timing
     - a slice netlist that does not exist
     - ``flat_timing: build/checks/bad/vpu_slice_missing.v is missing``
   * - targets
     - top database copy with ``u_slice3`` moved 4 um east
     - ``FAIL channel u_slice2 to u_slice3 is 14.044 um, the limit is 12 um``

Not checked
-----------

- The scan simulation of the top through all 22 ports, which needs a top synthesized from the current RTL.
- Flat timing with extracted parasitics and propagated clocks, which waits for ``6_final`` of both levels.
- The reset simulation on a final netlist, and a pass of it on any netlist.
- Simulation is zero-delay. A chain whose flops see the clock in different simulation steps could shift through
  two flops at once, but that would show as a length that differs from the trace, not as a pass.

After the fixes
---------------

Two of the faults above were mended: ``m_axi_wlast`` is known after reset since the DMA's beat address is reset
(commit 7496769), and the port buffer behind each tied ``scan_out`` is removed before placement
(``flow/lib/scan_swap.tcl``). On the RTL, ``make reset-xcheck`` now passes::

    reset_xcheck: 15 control outputs known in each of 200 cycles after reset

On the routed slice (``6_final.odb``, the database of ``slice_first_signoff.rst``), the shift simulation passes
on every chain::

    chain  0   207 flops       inverted  pattern intact
    chain  3   205 flops       inverted  pattern intact
    scan_shift: all 4 chains shift

The top's shift simulation, its four-state netlist run and the flat timing with parasitics wait for the routed
top.
