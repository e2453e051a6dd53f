Release 1.4: AXI4 link reset, new top layout
=============================================

Release 1.4 mends three faults of the AXI4 manager and the DMA engine around ``m_axi_rst_n``, and lays the top out
again from its RTL. The slice is not touched: its netlist is the same as release 1.3's, and every stage of it
kept its hash.

- A DMA command taken while the link was in reset never started. The manager took the engine's burst and W beats
  while it held its own channel registers clear, so the burst was dropped and the engine waited for beats that
  were never asked for. The readies toward the engine and the W FIFO's input now look at the registered link
  reset.
- A link reset alone during a DMA command hung the engine, and a DMA_OUT then sent the W beats of a dropped burst
  with the next AW. The engine now takes the link reset. A command with a burst in flight ends in the first cycle
  of the reset, answers with the error bit and sets ERROR bit 0 or 1. A command with nothing in flight waits.
- ``m_axi_araddr[3:0]``, ``m_axi_awaddr[3:0]``, ``m_axi_arlen[7:4]`` and ``m_axi_awlen[7:4]`` carried power-up
  contents until the first burst. They are constants now.

The interface's reset table and its AXI4 link reset section state the outcome (56b441c). Every run used the
flow's 8 threads on the 15-core machine.

Bench
-----

``test=link_reset`` and the four-state reset check were written first and run on the RTL of 0cfd2f2, where they
failed (7703f22)::

    cycle 14: m_axi_araddr[3:0] is 1111, constant 0000
    cycle 4297: DMA_IN taken in the first cycle out of the core reset, link out of reset 5 cycles later:
      1 of its responses missing after 3000 cycles
    cycle 51242: DMA_IN waiting for the link drain, link reset of 4 cycles 12 cycles after it is taken:
      1 of its responses missing after 3000 cycles
    cycle 62639: DMA_IN of 24 units, R_HELD after 5 beats, link reset of 1 cycles, read latency 2:
      3 of its responses missing after 5000 cycles
    reset_xcheck: 0 of 15 control outputs unknown and 4 of 4 constant fields not 0 after reset

On the mended RTL ``bench`` passed 15 of 15 items and ``mutants`` passed, with one new survivor in the new logic
(mutant 6, ``u_dma.settled`` stuck at 1 in the finish of an ended DMA_IN). The trials had rarely ended a command
while one of its rows was granted and not yet written. A sweep of the reset over 20 consecutive cycles of a DMA_IN
whose rows wait for write slots behind a MUL stream, with a second DMA_IN behind it, catches it (4a03a7f)::

    cycle 20903: DMA_IN of 40 units under a MUL stream, link reset 26 cycles after it is taken: 32 scratchpad
      bytes do not hold their old value or the L2 data, first 0x1020: 0x54, old 0xe0, L2 0xbe

With it ``mutants`` passed with survivor 17 alone (96.7% of all mutants, 100% of control mutants).

Global route and hold
---------------------

The first top run on the new RTL ended the global route's repair passes at -23.1 ps of setup at SS, where release
1.3 ended at +20.8 ps. Every one of the worst paths started at ``u_cmd_queue.cp_data[4]_reg`` and ran through
hold buffers that the FF pass had put on the register's output (second run, read outside the flow)::

    u_cmd_queue.cp_data[4]_reg/QN   70.8  573.6
    hold4523/Y (HB4xp67)           115.5  689.1
    hold3711/Y (BUFx2)              39.4  728.5
    hold4524/Y (HB4xp67)           108.5  837.0
    ...
    rsp_used[3]_reg/D                    1457.5   slack -22.8

The hold endpoint is the command queue macro's ``wdata_in[4]``, whose clock arrives about 65 ps after the
registers' at FF against a 50 ps hold time, and which shares its net with the response and DMA credit paths. The
resizer repairs hold at the session's corner alone, so at FF it saw 200 ps of setup slack on those paths and put
the delay on the shared trunk. The SS pass then keeps every hold buffer on a path to a memory input at its size,
and its setup repair could not reach the trunk.

We tried three fixes at global route, each from the same clock tree database:

.. list-table::
   :header-rows: 1

   * - Func hold pass
     - SS setup after the repair passes
     - Note
   * - Nothing held
     - -23.1 ps
     - 263 ps of hold buffers on the shared trunk
   * - Register outputs within 100 ps of setup held
     - -22.7 ps, TNS -185.8
     - the register was more than 100 ps from setup before the FF pass
   * - Register outputs within 300 ps held
     - +8.7 ps
     - the buffers moved to the next nets of the same path
   * - Also the nets within 300 ps in the fan-in of memory inputs, and a buffer of its own for each memory input
       with more slack on such a net
     - +24.2 ps, hold +1.0 ps at FF and +11.5 ps at SS
     - 2001 nets held, 43 memory inputs given a branch

``flow/lib/setup_critical.tcl`` makes the list and the branches, ahead of the hold passes. ``insert_buffer``
stopped with a floating point exception in the legaliser for a single macro pin, so the branches are made in the
database and legalised with the rest.

ECO buffer stage
----------------

In the second run the incremental route of the stage that buffers pins near the slew limit stopped twice
with DRT-1231, at a different pin each time (``u_spine.g_wr_out[1].write[32]_reg/SI``, then
``opd_out[63]_reg/SI``). Make now tries up to five times while each stop names a new pin. In the run that was signed off the stage
buffered 8 nets and its first try routed them with 0 markers, so the retry has not yet run on a real stop.

Sign-off
--------

The fourth run went on from its global route to detailed routing (0 markers after the router's fix-up), the ECO
buffer stage and the ECO passes, whose setup pass swapped flavours from +14.0 to +25.6 ps. Sign-off on that build
(``release_1_4``)::

    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bluster_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run wrote its figures to ``runs/signoff.csv`` (``--record``), and the lock was compared at both levels.

.. list-table:: Top, release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3 (``release_1_3_clean``)
     - Release 1.4 (``release_1_4``)
   * - Setup at SS
     - +27.9 ps
     - +25.6 ps (``u_spine.wi_dma_reg`` to ``u_spine.g_wr_out[1].write[78]_reg``)
   * - Hold at FF, SS
     - +6.5, +12.0 ps
     - +6.0, +8.9 ps
   * - Worst data slew and load at SS
     - 312.9 ps, 15.79 fF
     - 316.3 ps, 17.62 fF
   * - Clock slew at TT, port-register skew
     - 35.1, 37.2 ps
     - 31.7, 20.7 ps
   * - Cells, cell area, wire
     - 32,632, 4,181.5 um2, 383,720 um
     - 32,693, 4,192.9 um2, 378,994 um
   * - Power on the workload (TT)
     - 221.2 mW
     - 221.2 mW

Own checks on the same build: all 22 chains shift (top chains of 756 and 752 flops), the four-state reset check
finds 15 control outputs known and the 4 constant fields at 0, flat timing met in all four cases (worst setup
+38.1 ps at the AXI4 ports, worst hold +8.9 ps at the scan ports, func at SS), and both levels meet their
targets (SLVT 7.0% at the top, 2.5% over all levels, IR drop 2.54% over both). Latency 11, 13 and 13 cycles,
639 signal pins, and the spares' reach 16.2 um (slice) and 35.3 um (top, none used).

Not done
--------

- No clean run of this release was made: its figures come from the working build (``release_1_4``), which
  rebuilt the top from synthesis with the committed flow. No ``signoff run --release`` was made.
- The top's sign-off run read the bench before 4a03a7f. The sweep that catches mutant 6 ran in a separate
  ``signoff run --only lock,design,bench,coverage,mutants`` on the same RTL.
- The ECO buffer stage's retry has not run on a real stop since it was written.
- ``flow/lib/setup_critical.tcl`` repeats the memory input walk of ``flow/lib/repair.tcl``. Merging them changes
  the global route stage's inputs, and was left for the next layout run.
- The top's worst data slew, 316.3 ps of 320 at SS, is the closest margin of this layout.
