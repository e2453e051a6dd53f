Integration notes
=================

Bluster-VPU is delivered as one hard block, ``bluster_vpu``, in ASAP7 for a 1.0 GHz core clock. It contains four
copies of the hardened slice ``vpu_slice`` and the top's own logic and memories. The SoC places two copies of the
block, each with the scalar RV32 core and its instruction cache in the notch of the outline. These notes give what
the SoC needs to place and connect one copy. The ports, registers and reset behaviour are specified in
*Bluster-VPU interface*, and the crossings between the slices and the spine inside the block are described in
*Bus plan*.

Both levels are signed off in ``release_1_4``, the working build of release 1.4 at commit 72f1962, by a whole
sign-off run of each (``runs/release_1_4.rst``). The figures below come from that build unless another run is
named. Releases 1.0 to 1.3 (``release_run``, ``release_1_1_clean``, ``release_1_2_clean`` and
``release_1_3_clean``) have the same outline, pins and grid.

Release 1.4
-----------

Release 1.4 mends the AXI4 link reset (*Bluster-VPU interface*, AXI4 link reset). On the ports:

- While ``m_axi_rst_n`` holds the link in reset, the DMA engine hands nothing to the AXI4 manager. A DMA command
  taken then waits, and completes once the link is out of reset.
- A link reset during a DMA command with a burst in flight ends that command. It answers with the error bit and
  sets ERROR bit 0 (``DMA_IN``) or 1 (``DMA_OUT``), and each byte that it was to write holds its old value or its
  new one. Later DMA commands run normally.
- ``m_axi_araddr[3:0]``, ``m_axi_awaddr[3:0]``, ``m_axi_arlen[7:4]`` and ``m_axi_awlen[7:4]`` are 0 from reset on.

The top is laid out again from its RTL, release 1.3's register port included, with the same outline, pins, grid
and floorplan. The slice is release 1.3's. Of the hand-off files, the top's GDS, netlist, parasitics and Liberty
views change. The top's LEF has release 1.3's pins and shapes, with the supply pins listed last. The slice's
views, the SDC files and the budgets are unchanged, but for the date line of the slice's parasitics. None of the
top's spare cells is used.

Outline and notch
-----------------

The outline is a rectangle with its north-east corner cut out. Coordinates are in um from the block's lower-left
corner in R0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 285.444 x 187.92
   * - Notch (north-east corner)
     - 79.92 x 101.52, from x = 205.524 and y = 86.4
   * - Outline corners
     - (0, 0), (0, 187.92), (205.524, 187.92), (205.524, 86.4), (285.444, 86.4), (285.444, 0)
   * - Area
     - 45,527 um2 (53,641 um2 for the bounding box)
   * - Signal layers
     - M1 to M7
   * - Supply layers at the boundary
     - M8 (east-west) and M9 (north-south)

The outline follows from the slice side (75.6 um), the spine width and the south-west region that holds the DMA
staging buffers, as derived in *Floorplan and budgets*, section "Top outline". It was fixed at RTL freeze and has
not changed since.

The command pins are on the notch's south edge and the response pins on its west edge, so the scalar core should
sit in the notch against its inner corner. The AXI4 manager is on the south edge towards the west corner, and the
AXI4-Lite subordinate is on the west edge. We have not analysed the block in any orientation other than R0. A copy
placed mirrored must take the bump map below mirrored with it.

Pins
----

Every signal pin is a single rectangle drawn inward from the outline, 0.024 um wide and 0.256 um long, on M4
for pins on a vertical edge and M5 for pins on a horizontal edge. There are 639 signal pins and no pin on the
north or east edges. The tables below are generated from the routed top of ``release_1_4`` by
``scripts/pin_map.tcl`` (``DATABASE=build/bluster_vpu/6_final.odb OUTPUT=doc/pin_map_table.rst openroad -exit
scripts/pin_map.tcl``). The last one gives the supply straps that the bumps land on.

.. include:: pin_map_table.rst

The command pins start 1 um east of the notch's inner corner and cover 12.5 um of its south edge, and the
response pins start 1 um north of it and cover 6.3 um of its west edge. The clock, resets and test pins sit
together on the south edge under the spine, from x = 80.9 um. ``m_axi_rst_n`` is placed with the AXI4 pins and
``ctrl_rst_n`` with the AXI4-Lite pins, since each resets the logic behind those ports.

Each group of pins is in bit order along its edge. M5 pins skip the top's M5 strap pairs, so the pitch within a
group has gaps every 5.4 um, and S3's scan chains (``scan_in[21:18]``, ``scan_out[21:18]``) leave from the south
edge of the channel between S2 and S3. The SoC should take each pin's position from the LEF or DEF.

Constant and unused ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Some outputs are constant by design and some inputs are never read. The inputs must still be driven.

.. list-table::
   :header-rows: 1

   * - Ports
     - Value or use
     - Reason
   * - ``m_axi_araddr[3:0]``, ``m_axi_awaddr[3:0]``
     - 0
     - beats are 16 bytes at 16-byte aligned addresses
   * - ``m_axi_arlen[7:4]``, ``m_axi_awlen[7:4]``
     - 0
     - at most 16 beats a burst
   * - ``m_axi_arsize``, ``m_axi_awsize``
     - 4
     - 16-byte beats
   * - ``m_axi_arburst``, ``m_axi_awburst``
     - 1 (INCR)
     -
   * - ``m_axi_arid``, ``m_axi_awid``
     - 0
     - one ID
   * - ``rsp_data[7:6]``, ``rsp_data[31:16]``
     - 0
     - response word format
   * - ``s_axil_bresp[0]``, ``s_axil_rresp[0]``
     - 0
     - OKAY or SLVERR only
   * - ``m_axi_bid``, ``m_axi_rid``, ``m_axi_rlast``
     - not read
     - one ID, in order, and the manager counts its own read beats
   * - ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``
     - not read
     - 32-bit registers

These are the entries of the top's sign-off allow list, with which the structure check passed in
``release_1_4``.

Power and bumps
---------------

The block has one supply domain, VDD and VSS, with no power switches. The top's grid ends in M8 and M9 straps,
2.0 um wide and 1.0 um apart, in VDD and VSS pairs every 6.25 um over the whole outline except the notch
(``flow/bluster_vpu/pdn.tcl``). The SoC connects its bumps to the M9 straps. The slices take their supply from the
top's grid through their M6 straps, so the SoC never connects to a slice directly.

The drop analysis assumes flip-chip bumps with 16 um pads at 50 um a rail, VDD and VSS pads in alternate columns
22 um apart and in the same rows. A pad stands only where it lies wholly on the die over a strap of its own rail,
and none stands over the notch. The sources are written by ``scripts/bump_sources.tcl`` from the routed top into the
``[power]`` table of the top's sign-off configuration (20 VDD and 18 VSS pads, 355 and 324 source points, runs
``top_third_pass``, ``top_fourth_pass``, ``top_slew_eco``, ``release_run``, ``release_1_1``,
``release_1_3_clean`` and ``release_1_4``): points every 3 um along each of the three straps of the rail under a pad.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad columns, x (um)
     - Pad rows, y (um)
     - Pads
   * - VDD
     - 10.25, 60.25, 110.25, 160.25
     - 25, 75, 125, 175
     - 16
   * - VDD
     - 210.25, 260.25
     - 25, 75
     - 4
   * - VSS
     - 32.25, 82.25, 132.25, 182.25
     - 25, 75, 125, 175
     - 16
   * - VSS
     - 232.25
     - 25, 75
     - 2

Pad centres are in the block's R0 coordinates. Each pad column stands on the middle one of three straps of its
rail (strap centres at 4.0 + 6.25k um for VDD and 1.0 + 6.25k um for VSS). A bump map with
other positions must keep each pad over straps of its rail, and the drop must then be analysed again.

The 3% static drop of the specification is shared as 2.5% for the top and 0.5% inside a slice. The analysis takes
4 mW for each scratchpad macro, 6 mW for each staging buffer and 2 mW for the command queue macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, top
     - 2.28% (VDD, at S3's supply pins), 2.30% (VSS, at S2's), against 2.5%
     - ``release_1_4``
   * - Static drop, slice
     - 0.25% (VDD), 0.17% (VSS), against 0.5%
     - ``release_1_4``
   * - Both levels
     - 2.54%, against 3%
     - ``make measure-targets`` in ``release_1_4``
   * - Power on the workload
     - 221.2 mW for the engine at TT, 44.30 mW of it in each slice
     - ``release_1_4``

Clocks
------

``clk`` is the only clock input, and the block has no divider of its own. The 500 MHz control clock ``clk_ctrl``
is made inside by an integrated clock gate on ``clk``, enabled by ``ctrl_clk_en``, and it clocks only the
AXI4-Lite subordinate and its registers. ``ctrl_clk_en`` gives the phase of the SoC's own 500 MHz control clock.
It must be high in every ``clk`` cycle that ends on a rising edge of the SoC's control clock, and low in the
others, so it toggles every cycle.

.. list-table::
   :header-rows: 1

   * - ``clk`` rising edge (ns)
     - 0
     - 1
     - 2
     - 3
     - 4
   * - SoC control clock
     - rises
     -
     - rises
     -
     - rises
   * - ``ctrl_clk_en`` in the cycle that ends at this edge
     - 1
     - 0
     - 1
     - 0
     - 1
   * - ``clk_ctrl`` inside the block
     - pulse
     -
     - pulse
     -
     - pulse

The SoC's AXI4-Lite manager must therefore launch and sample on the ``clk`` edges that carry a ``clk_ctrl`` pulse.
The constraints define ``clk_ctrl`` as a generated clock at the gate output with a 2 ns period, and ``ctrl_clk_en``
is timed as a ``clk`` input with 550 ps of input delay.

Port delays in the constraints count from the mean arrival of each clock at the block's registers, not from the
``clk`` pin. The Liberty view of the block carries the insertion delay. The flow moves the control clock gate so
that the ``clk_ctrl`` registers are clocked near the mean arrival of ``clk``. Sign-off measured 20.7 ps of skew at
the port registers in func at SS, against 50 ps, 2.9 ps on ``clk_ctrl``, against 100 ps, and 31.7 ps of clock
slew at TT, against 60 ps (``release_1_4``; 37.2, 4.0 and 35.1 ps in ``release_1_3_clean``).

In shift mode ``clk`` runs at 100 MHz. The clock gate is open while ``scan_en`` is 1, so the control registers
shift on ``clk`` whatever ``ctrl_clk_en`` does, and no ``clk_ctrl`` is defined.

Resets
------

Every reset is synchronous and active low, and each is sampled by one register at the top before it reaches the
logic. What each one clears and keeps, and which ports hold off transfers while it acts, is specified in
*Bluster-VPU interface*, section "Clocks and resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Input delay (max)
     - Clears
   * - ``rst_n``
     - ``clk``
     - 550 ps
     - the core: command queue, sequencer, DMA engine, responses, status registers, slice pipelines
   * - ``ctrl_rst_n``
     - ``clk_ctrl``
     - 800 ps
     - the AXI4-Lite transfer in progress, the SCRATCH register and ERROR bit 3
   * - ``m_axi_rst_n``
     - ``clk``
     - 550 ps
     - the AXI4 channel registers and the drain counts, and it ends a DMA command with a burst in flight

``m_axi_rst_n`` must be asserted only when the L2 side of the AXI4 port is reset too, for example at power-on.
After a core reset alone, the AXI4 manager completes the transfers it owes to L2. ``ctrl_rst_n`` is also the reset
of the SoC's control bus and must be driven from the SoC's control clock domain.

Scan
----

Scan is full, with 22 chains. ``scan_in[i]`` and ``scan_out[i]`` are the two ends of chain i. Chains 0 to 5 hold
the top's own flops, and chains 6 + 4k to 9 + 4k those of slice k. ``scan_mode`` is 1 throughout test and 0 in
functional operation, and ``scan_en`` selects shift. While ``scan_mode`` is 1 no memory is read or written,
so the scratchpad keeps its contents.

Scan loads every register, including the AXI4 link state and the registers on ``clk_ctrl``, so after test the
SoC must assert ``rst_n``, ``ctrl_rst_n`` and ``m_axi_rst_n``, the last together with L2's reset. To keep the
scratchpad contents through the end of test, ``rst_n`` must be sampled low at two ``clk`` edges with ``scan_en``
at 0 before ``scan_mode`` falls. The scratchpad write enables come from registers that the core reset clears, and
with ``scan_mode`` falling first, whatever those registers hold after shifting is written to the banks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops a chain
   * - 0 to 4
     - top
     - 756
   * - 5
     - top
     - 752
   * - 6 + 4k to 9 + 4k (k = 0 to 3)
     - slice k
     - 212

The chains hold 7,924 flops in all, the spare flops among them (*Spare cells*, below). Each scan flop has only an
inverting output, so a chain of odd length would give at ``scan_out`` the inverse of the bit shifted in. Every
chain has an even length and gives the bit itself. Every chain was shifted intact through the final netlists by
``make scan-shift`` in the own checks of ``release_1_4``.

Spare cells
-----------

Both levels hold groups of spare cells for a metal-only change (*Spare cells*, ``doc/spares.rst``): 22 groups
in the slice and 28 at the top, each of two inverters, ``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``, ``XOR2``,
``AO22``, ``BUFx2``, ``BUFx4``, a scan flop and a high and a low tie cell. None is used. Every register lies within
16.2 um of a spare of each kind in the slice and within 35.3 um at the top (``iss_ctl[110]_reg``, from a
``TIEHIx1``).
Their instances and places are listed in ``doc/spares_vpu_slice_table.rst`` and
``doc/spares_bluster_vpu_table.rst``, and ``scripts/spare_nearest.tcl`` lists the nearest spares of each kind to
an instance or a point of a level's final database.

A metal-only change on a level's ``6_final.odb`` goes as follows:

- Pick the spares nearest the logic to be changed, and unset ``dont_touch`` on each one used.
- Take each input that the change needs off the group's ``spare_N_tie_lo`` net and connect it to its new net.
  Inputs that stay unused keep the low tie. A constant 1 comes from the group's ``spare_N_tiehi``.
- Connect the spare's output to its loads, taking those loads off their old driver.
- A spare flop keeps its ``SE`` and ``SI``, and stays on its chain. It is on the ungated clock; a state bit of
  another clock (as ERROR bit 3 on ``clk_ctrl``) moves its ``CLK`` to a leaf of that clock and may need spare
  buffers on its chain for hold. ``SDFH`` has only ``QN``, so a true output takes a spare inverter.
- Route the touched nets with every other net held, as release 1.3's change was routed (``make eco-top`` and
  ``flow/lib/eco_hold.py`` at c8f7143): an
  incremental ``detailed_route`` on the routed database also moves neighbours and clock trunks. Then extraction,
  a new GDS, and the level's sign-off with ``[frozen]`` on the base's final database.

Such a change may alter every metal and via layer. It must not add, move, resize or remove a cell, nor swap its
threshold flavour, since each of those changes the base layers: the flow's ECO stage, which swaps flavours, is not
a metal-only change. Fillers, taps and the power grid stay as they are. A change in the slice changes every copy,
so the top's integration takes the slice's new views, and the slice's pins must not move.

Port budgets
------------

.. include:: port_budgets_table.rst

In functional mode the input and output delays are taken from ``clk`` for the command, response, AXI4, reset,
``ctrl_clk_en`` and scan ports, and from ``clk_ctrl`` for the AXI4-Lite ports and ``ctrl_rst_n``. The command and
response ports get 450 ps of the 1 ns cycle outside the block, since the core sits in the notch. The AXI4 ports get
550 ps, since L2 is across the die. The AXI4-Lite ports get 800 ps of the 2 ns control period. Every other port
gets 550 ps. Minimum delays are 0, so the block's hold checks assume that no input changes before the mean clock
arrival at its registers. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 10 fF. Setup
uncertainty is 30 ps and hold uncertainty 8 ps, with 5% on-chip variation.

In shift mode every port except ``clk`` and ``scan_mode`` gets 3 ns of the 10 ns cycle as input or output delay.
``scan_mode`` is held at 1, and ``scan_en`` is timed like any other input.

Views
-----

``make handoff`` writes the views into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
   * - GDS, assembled
     - ``bluster_vpu`` with the four slices merged in
     -
   * - Verilog netlist
     - ``bluster_vpu``, ``vpu_slice``
     -
   * - SPEF
     - ``bluster_vpu``, ``vpu_slice``
     - SS, TT, FF
   * - SDC
     - ``bluster_vpu``, ``vpu_slice``
     - func, shift
   * - LEF abstract
     - ``vpu_slice``, ``bluster_vpu``
     -
   * - Liberty
     - ``vpu_slice``, ``bluster_vpu``
     - SS, TT, FF
   * - Port budgets, SDC
     - ``bluster_vpu``, ``vpu_slice``
     - func

The corners are those of the kit's standard-cell libraries.

.. list-table::
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - clock slew, and the macros' only view
   * - FF
     - 0.77 V
     - 0 C
     - hold

Each Liberty view is written from the routed level with its extracted parasitics, one corner a session, from a copy
of the functional SDC without ``set_driving_cell``. Written with several corners loaded, the fast view would take
the slow clock-to-output, and with the port driver in the SDC every arc would carry the driver's delay. The SoC
must therefore add its own drivers and loads. The kit's extraction rules hold a single RC model, so the SPEF
files of the three corners carry the same parasitics.

``write_timing_model`` relates arcs to clock ports only, and ``clk_ctrl`` is generated inside the block on the
control clock gate. The views of ``bluster_vpu`` are therefore written with the AXI4-Lite registers timed on
``clk`` through the gate, and the SoC must apply the 2 ns period of those ports itself, for example with a
multicycle path of 2 on ``s_axil_*`` and ``ctrl_rst_n``. The mode SDC files in ``sdc/`` source the sign-off
command's ``sdc.tcl`` for their budgets against the mean clock arrival. The files in ``budgets/`` give the same
delays against the clock alone and need nothing else.

The top's LEF abstract blocks the L-shaped outline only, so the notch is free for the scalar core.

The kit ships no layout for the SRAM macros (``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeram7_64x256``),
so their cells in the GDS are empty and the SoC's stream must be completed with the real macro layouts.

Estimates
~~~~~~~~~

The SRAM macros have a typical view only. Every figure that rests on them is an estimate:

- Timing through a macro at SS and FF, which uses the TT view with a 10% derate. This covers the slice's ``wr_in``
  budget, which ends at the bank write pins, and the top's paths through the staging buffers and the command
  queue.
- The Liberty views of both levels at SS and FF, where their arcs pass through a macro.
- Static IR drop and power, which take fixed macro powers instead of the macros' own.

Known misses and limitations
----------------------------

Each row names the run that gave the figure. A row is replaced when a later run closes it or changes its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - Top hold at FF
     - +6.0 ps from ``u_dma.pack_low_q[80]_reg`` to ``spare_19_sdfhx1_11/SI``, the smallest margin of either level
     - 0 ps
     - ``release_1_4``
   * - Worst data slew, top
     - 316.3 ps at SS on ``place3023/Y``
     - 320 ps
     - ``release_1_4``
   * - Clock slew, top
     - 31.7 ps at TT, on ``spare_6_sdfhx1_11``
     - 60 ps
     - ``release_1_4``
   * - Clock slew at the slice's bank clock pins
     - about 48 ps at TT, read outside the flow; sign-off's slew check does not count macro pins
     - 60 ps at register pins
     - ``release_1_2``
   * - Surviving mutants
     - top 1 of 30, slice 4, each with no port stimulus that can show it (README)
     - every mutant caught
     - sign-off ``mutants``
   * - Release 1.4's build
     - the working build; no clean run and no ``--release`` run was made
     - a clean run per release
     - ``release_1_4``

Both levels are signed off by whole runs in ``release_1_4``: the top with setup +25.6 ps at SS and hold
+8.9 ps at SS and +6.0 ps at FF, the slice with setup +17.7 ps at SS and hold +24.0 ps at SS and +10.3 ps at FF.
Flat timing met at every crossing and port in both modes at SS and FF in the own checks of the same build.