Release run: make -j 2 signoff at 6394e26 from an empty build
=============================================================

A clone of 6394e26 with ``build/`` empty ran ``make -j 2 signoff`` with the flow's 8 threads and ``signoff`` on 6
cores (the Makefile's defaults) on a 15-core machine, with the locked limits beside the clone. It ran without a
stop from synthesis to the hand-off targets in 91 minutes (``real 91m8.434s``) and ended with ``make rc=0``. This
is the build that the README's targets table and release 1.0 state. Its figures are the same as those of the
clean build of ``runs/clean_run.rst``, which went on across three commits to the same files.

Flow
----

The slice's router went 5,550, 873, 739, 32, 2, 1, 1, 0 markers. At the top:

- global route: overflow 0 (``Total 2950494 633966 21.49% 0 / 0 / 0``); the last repair passes read setup -18.5 to
  +9.7 ps and hold +16.3 ps in func at SS, hold -37.0 to +9.8 ps in func at FF, -33.5 to +9.0 ps in shift at FF
  and +7.7 to +10.8 ps in shift at SS;
- detailed route: 15,545, 2,259, 1,652, 200, 64, 21, 21, then 2 or 3 for ten passes, then 0 markers in 18 passes
  (27 minutes); the route fix stage found 0 nets with markers;
- slew buffers: 8 nets with an input pin over 310 ps; the incremental route went 276, 72, 73, 5, 5, 0;
- ECO: ``launching flop u_seq.cur_active_reg swapped faster`` and 15 cells swapped for setup at SS;
  ``launching flop u_dma.pack_low_q[20]_reg swapped slower`` and 10 cells for hold in func at FF; 1 cell for hold in
  shift at SS; ``after the swaps in func at SS, setup 5.1 ps, hold 12.8 ps`` and ``in func at FF, setup 192.1 ps,
  hold 2.1 ps``. The router's own checker counted 470 markers before and after the swaps, as in every ECO run
  since the third pass; the sign-off's ``routing`` check passed;
- bump sources: 20 VDD pads (355 points) and 18 VSS pads (324 points).

Sign-off
--------

::

    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bluster_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the top, ``drc`` passed 3 of 3 in 969 s on the deck's default draw of windows, and ``mutants`` 2 of 2 (29 of 30
caught, 1 proved equivalent, 1 set aside: mutant 17 of the README's list). The ``lock`` check compared the
locked limits at both levels.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Value
     - Where
   * - Setup at SS (func)
     - +5.089 ps
     - ``u_cmd_queue.head_valid_reg/QN`` to ``queue_level[2]_reg/D``
   * - Hold at FF (func and shift)
     - +2.09 ps
     - ``u_cmd_queue.cp_data[49]_reg/QN`` to ``u_cmd_queue.u_ram.u_macro/wdata_in[49]``
   * - Hold at SS (func, shift), at TT
     - +23.8 ps, +23.2 ps, +12.8 ps
     - ``cmd_data[6]`` to ``u_cmd_queue.cp_data[6]_reg/D``; TT at ``opd_out[313]_reg/SI``
   * - Output setup and hold at SS
     - +43.2 ps, +96.1 ps
     - ``m_axi_wdata[85]``, ``rsp_data[15]``
   * - Port-register skew, func (clk at SS, TT, FF; clk_ctrl at SS)
     - 22.7, 21.2, 20.5 ps; 3.7 ps
     - 720 and 120 port registers, limits 50 and 100 ps
   * - Clock slew at TT
     - 24.4 ps
     - ``u_dma.pack_low_q[94]_reg/CLK``, limit 60 ps
   * - Worst slew, worst load at SS
     - 314.0 ps, 17.78 fF
     - ``_31864_/Y``, ``_31666_/Y``; limits 320 ps and 23.04 fF
   * - IR drop, VDD and VSS
     - 2.27%, 2.28%
     - ``u_slice3`` and ``u_slice2``, limit 2.5%
   * - Power on the workload (TT)
     - 220.3 mW
     - 201.5 mW of it in the macros
   * - Placed cells, utilisation, wire
     - 32,613, 57.0%, 373,090 um
     - sign-off ``record``

Own checks and hand-off
-----------------------

``make own-checks``, then ``make latency bus-plan handoff pin-map``, in the same make:

- measure-targets: SLVT 35 of 15,293 cells in the slice (0.2%), 2,878 of 32,613 at the top (8.8%), 3,018 of
  93,785 over all levels (3.2%); slice utilisation 51.2% at synthesis and 55.9% in the final database; channels
  10.800 um (S1 to S2) and 10.044 um (S2 to S3); IR drop 2.28% at the top and 0.25% in the slice, 2.53% in all
  against 3%;
- scan shift: 4 chains in the slice and 22 at the top (4,502 flops) shift a pattern intact;
- four-state reset: 15 control outputs known in each of 200 cycles after reset, in the RTL and in the final
  netlists (``build/checks/reset/rtl.log``, ``netlist.log``);
- flat timing met in func and shift at SS and FF. The worst figures: setup +11.4 ps at the AXI4 ports and +22.0 ps
  at the command and response ports (func, SS); hold +14.0 ps from S1 into the spine (func and shift, FF), +19.6 ps
  at the command and response ports (func, FF), +20.9 ps at the AXI4-Lite ports and +22.5 ps at the scan ports
  (shift, FF);
- latency on the final netlists: ALU 11 cycles (bound 12); MUL and DOT in int8 and int16 13 cycles (bound 14);
  5 of 5 commands within bounds with results and responses correct;
- bus plan: 16 crossings traced, 16,438 stations; ``doc/bus_plan_table.rst`` is written by this run;
- pin map: 639 pins, 61 ports, ``doc/pin_map_table.rst`` unchanged;
- hand-off: 25 files in ``build/handoff/MANIFEST``; the merged GDS check passed.

The picture ``runs/bluster_vpu_final.png`` is drawn from this run's final database by the recipe of ``make
pictures`` (``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``).

Release runs
------------

On the same build, ``signoff run signoff/bluster_vpu.toml --release -j 6 --out
build/signoff/bluster_vpu-release`` and ``signoff run signoff/vpu_slice.toml --release -j 4 --out
build/signoff/vpu_slice-release`` gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 804 s
    PASS  drc          3 of 3 items passed, 1003 s
    SIGNOFF PASS bluster_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 388 s
    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty.
