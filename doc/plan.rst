Bluster-VPU implementation plan
===============================

Bluster-VPU is a 256-bit vector engine whose operands live at any byte address of an 8 KiB scratchpad. The
scalar RV32 core of the cluster sends it 64-bit commands, and each command streams over its vectors in 32-byte
groups, one group per cycle. It is built in ASAP7 at 1.0 GHz as a top level, ``bluster_vpu``, that holds four
copies of one hardened slice, ``vpu_slice``. The ports, registers and command set are specified in
``doc/interface.rst``. This document is the implementation plan: hierarchy, memories, clocking, the pipeline
and how its units meet, floorplan and budgets.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``bluster_vpu``
     - top
     - reset registers, control clock gate, units below, four slices, feedthrough ties
   * - ``vpu_cmd_queue``
     - top
     - command port register, 64-entry queue in ``vpu_cmdq_ram``, bypass
   * - ``vpu_seq``
     - top
     - dispatch, group issue, hazard check, write slot table, DMA row arbitration, response buffer
   * - ``vpu_spine``
     - top
     - source rotators, result rotator and byte enables, DOT sum, crossing registers RI, RO, WI, WO
   * - ``vpu_dma``
     - top
     - DMA engine, two staging buffers in ``vpu_stage_ram``
   * - ``vpu_axi_mgr``
     - top
     - AXI4 channel registers and link drain tracker
   * - ``vpu_axil_regs``
     - top
     - AXI4-Lite subordinate and registers
   * - ``vpu_slice``
     - slice
     - four ``vpu_spm_ram`` banks, bank row addressing, eight byte lanes, ``MUL_LANES`` multipliers, DOT
       accumulators, port registers, feedthroughs

Every SRAM sits behind a wrapper (``vpu_spm_ram``, ``vpu_cmdq_ram``, ``vpu_stage_ram``) and every clock gate
behind ``vpu_clock_gate``. The kit ships no behavioural model with the macros' ports, so the project's own
models are in ``macros/``. Their Liberty views are typical only, so every figure through a macro is an estimate
and carries a 10% derate.

A slice learns its index from the strap ``slice_id[1:0]``. ``MUL_LANES`` in ``vpu_pkg`` is 4 or 8. With 8, each
lane has its own multiplier. With 4, a group passes the multipliers twice, MUL and DOT groups issue at most every
other cycle, and int8 DOT runs 16 MACs per cycle. Values 5 to 7 give two passes as well and buy no rate, so
they are not allowed.

Memories and address map
------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Ports
   * - scratchpad, two copies of two banks per slice
     - ``fakeregfile_128x64``
     - 16
     - 1R1W, bit mask driven per byte
   * - command queue
     - ``fakeregfile_64x64``
     - 1
     - 1R1W
   * - DMA staging buffers
     - ``fakeram7_64x256``
     - 2
     - single port

Byte address ``A[12:0]`` maps to slice ``A[4:3]``, byte ``A[2:0]`` of the slice word and slice row ``A[12:5]``.
The bank is the row's low bit and the macro row is ``A[12:6]``. Rows r and r + 1 of a slice are in different banks,
so an unaligned 32-byte window is read in one cycle. Copy 0 of each bank serves source A and copy 1 source B.
A write goes to both copies. A read and a write of the same macro row in the same cycle return the old data, and
the models do the same.

Clocks, resets and modes
------------------------

``clk`` clocks everything except the AXI4-Lite subordinate, which runs on ``clk_ctrl``, the output of the control
clock gate ``u_ctrl_cg`` enabled by ``ctrl_clk_en``. There is one clock tree and no asynchronous crossing.
Functional clock gates use the same wrapper with the test enable tied to ``scan_en``, and each gate's enable is
ORed with its domain's reset so that gated registers see the synchronous reset.

The tree builder balances the control clock gate against the slices and puts a chain of delay buffers ahead of
it, which clocks the AXI4-Lite registers about 370 ps after the core registers. Since the two clocks are
synchronous and shift mode times both on ``clk``, the clock tree script moves the gate up that chain one buffer
at a time, measuring the registers' mean arrival after each move, until the control registers are as near the
core registers' mean as a buffer allows (16 ps late in the second routed top, ``runs/top_second_pass.rst``).

Each reset input is registered once at the top (``rst_q``, ``ctrl_rst_q`` on ``clk_ctrl``, ``link_rst_q``) and
the registered copies reset the logic. Each slice gets its own copy of ``rst_q`` registered again at the top.
Outputs that accept a transfer are gated with the registered reset, so no port accepts a transfer in a cycle in
which its logic is in reset.

In mode ``func`` case analysis holds ``scan_en`` and ``scan_mode`` at 0. In ``shift`` only ``scan_mode`` is held at
1, ``scan_en`` is timed as an input, ``clk`` runs at 10 ns and there is no ``clk_ctrl`` because the gate is open
while shifting. ``scan_mode`` also holds the macros' read and write enables low, so shifting never writes a
macro.

Pipeline
--------

Latency is counted from the ``clk`` edge that samples ``cmd_valid`` and ``cmd_ready`` high (edge 0) to the edge at
which a macro samples the first group's write. The queue is bypassed when it is empty and the sequencer can take
the command.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
     - Work
   * - 0
     - CP
     - top
     - command port register
   * - 1
     - IS
     - spine
     - decode, hazard and slot check, issue register with per-slice control
   * - 2
     - SA
     - slice
     - control port registers
   * - 3
     - RD
     - slice
     - read ports sample the bank rows
   * - 4
     - SO
     - slice
     - bank byte select, source output registers
   * - 5
     - RI
     - spine
     - source input registers
   * - 6
     - RO
     - spine
     - rotated operands, bytes past the count zeroed
   * - 7
     - OP
     - slice
     - operand input registers
   * - 8
     - EX
     - slice
     - ALU result register (MUL and DOT: EX1 to EX3 at edges 8 to 10)
   * - 9
     - WI
     - spine
     - result input registers
   * - 10
     - WO
     - spine
     - DOT sum, result rotator, byte enables and bank rows
   * - 11
     - WR
     - slice
     - write ports sample data, masks and rows

ALU groups write 10 edges after issue (edge 11) and MUL and DOT groups 12 edges after issue (edge 13), one cycle
inside the bounds of 12 and 14. With ``MUL_LANES`` = 4 the multiplier takes one more edge and MUL and DOT write at
edge 14. Every hop between slice and spine is flop to flop in one cycle, except the write hop, whose WO
registers drive the macro pins directly. A station added to one slice's path must be added to all four.

Each group carries its own rotate amounts, counts and destination down the pipeline, because groups of different
commands and DMA rows are in flight together.

Issue and write slots
---------------------

The sequencer keeps a write slot table of ``SLOTS`` entries. Entry k describes the macro write k edges after the
next edge: valid, vector or DMA, destination address, byte count, sum flag and, for the last write of a
responding command, its response buffer entry. The table shifts by one every cycle. The WI registers take their
descriptor from entry 2 (``wb_*``), and a DMA entry at position 3 asks the DMA to read its staging row
(``dma_wr_fetch``), so that the row reaches the WI registers with it.

A vector group may issue at an edge when all of these hold:

- Its write slot, ``LAT_ALU`` or ``LAT_MUL`` edges after the issue edge, is free.
- No later slot is reserved by a vector group, so vector writes complete in issue order (DR-3).
- No source window overlaps the destination window of a vector write that is not yet visible to it (below).
- No aged DMA read holds this issue cycle.

Only groups that write reserve a slot: every ALU and MUL group, including the empty group of a length-0
command, and the last group of a DOT. The other DOT groups write nothing and leave their slots free for DMA
rows.

Hazard check. A group issued at edge e reads the macros at edge e + 2. A write at edge w is visible to that read
when w < e + 2. The source windows are the 32 bytes from each source address, modulo 8 KiB. The destination
window of a pending write is ``cnt`` bytes from its destination. Two windows [a, a + m) and [b, b + n) overlap
when (b - a) mod 8192 < m or (a - b) mod 8192 < n. Any overlap with a pending vector write holds issue. At most
12 writes are pending at once.

DMA rows. A staging row waiting for a scratchpad write takes the nearest free slot 4 to 9 edges ahead, which no
vector group can ever want. After waiting ``DMA_AGE`` cycles it reserves the first free slot at least 10 edges
ahead instead, and a vector group that then wants that slot waits (DR-5). A DMA read uses the read path on a
cycle with no vector issue. After waiting ``DMA_AGE`` cycles it takes the next issue cycle. The rotated read
data leaves the RO registers 5 edges after issue, and the DMA writes it into a staging buffer at the next edge. A DMA row
therefore waits at most ``DMA_AGE`` + ``SLOTS`` cycles for the scratchpad, whatever the vector traffic.

Commands, dispatch and responses
--------------------------------

The sequencer dispatches the command at the head of the queue when it has no other command in hand. A
responding command allocates the next response buffer entry at dispatch, and dispatch waits while the 16-entry
buffer is full. A vector command is then issued group by group. A DMA command goes to the sequencer's DMA
command register (``dma_cmd_valid``), and the DMA engine takes it from there when no command is running in it.
A second DMA command therefore waits in that register while the engine runs the first, and dispatch goes on
behind it. A third DMA command holds dispatch until the register is free. ``WAIT`` holds dispatch until the
DMA command register is empty, the DMA engine is idle and no vector write is pending, then completes. A
reserved opcode completes at dispatch.

Response entries are filled out of order (a vector command at its last write, a DMA command when the engine
reports it, a ``WAIT`` at completion) and leave in order from the head of the buffer.

DMA
---

The DMA engine runs one command at a time. The two staging buffers form a ring of 128 rows of 32 bytes, row r in
buffer r[6] at address r[5:0], so that one buffer fills while the other drains. A ``DMA_IN`` issues AR bursts while
ring rows are free, packs two R beats into each row, and asks for a scratchpad write of each row at
``spm + 32r``. A ``DMA_OUT`` asks for scratchpad reads of 32 bytes at ``spm + 32r``, stores the rotated rows, and
sends AW bursts and W beats from them. The last row of a transfer of an odd number of units holds 16 bytes. A
staging buffer has one port, and a scratchpad-side access, whose cycle is fixed by its slot, has priority over
an AXI4-side access to the same buffer in the same cycle.

Bursts hold at most 16 beats and end at 256-byte boundaries. Only the link reset clears the AXI4 manager's
channel registers and drain counts, and while the link is in reset the manager takes nothing from the DMA engine
and gives it nothing. The link reset ends a command with a burst in flight: the engine clears its counts of owed R
beats, ring beats and B responses and the rows staged for W beats, issues no further burst, and reports the
command with the error bit once its granted scratchpad accesses are done, as ``doc/interface.rst`` states.

Scan
----

Scan is full and every chain holds at most 1,000 flops. Each slice has four chains, and the top has six of its
own, because the top's own logic came out of the first synthesis with 4,502 flops, more than four chains can hold.
``scan_in`` and ``scan_out`` of the top are 22 bits wide: chains 0 to 5 are the top's own and chains 6 + 4k to
9 + 4k are those of slice k. The chains are stitched by placement in the flow (``flow/lib/scan_stitch.tcl``),
since ASAP7 has no scan flop with an asynchronous reset and the stock scan commands do not serve here. The RTL
declares every scan port and ties the top's own ``scan_out`` bits low until then.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells at synthesis
     - Flops
     - Macros
   * - ``vpu_slice``
     - 22,000
     - 13,825
     - 826
     - 4
   * - ``bluster_vpu``, own logic
     - 17,000
     - 29,435
     - 4,502
     - 3
   * - all
     - about 105,000
     - 84,735
     -
     - 19

The counts are from the flow's synthesis at commit 5ef5146 (``build/NAME/reports/synth_stat.txt``). A generic
synthesis of the slice gave 14,740 cells at ``MUL_LANES`` = 8 and 10,923 at 4, so 8 comes nearest the planned
22,000 and was chosen. The slice is still 37% under the plan, because its lanes, multipliers and port registers
need no more, and no logic is added to reach a size. The slice outline follows from 52% utilization and is 75.6
um square instead of about 85 um (``doc/floorplan.rst``).

The top's own logic is 73% over the plan and below the ceiling of 34,000. Most of it is the spine: the RI, RO, WI
and WO crossing registers hold about 1,700 flops, and the three 256-bit rotators take about 3,800 multiplexers,
which ASAP7 maps to about two cells each, since it has no 2:1 multiplexer cell. The AXI4 manager's channel
FIFOs add about 520 flops.
