Bluster-VPU interface
=====================

Bluster-VPU executes 64-bit commands from the cluster's RV32 core on vectors that sit at any byte address of an
8 KiB scratchpad. Vector commands stream over their operands in 32-byte groups. DMA commands move data between
the scratchpad and L2 over an AXI4 manager port. A 32-bit AXI4-Lite subordinate on the 500 MHz control clock
gives status and error registers. This document defines what is seen at the ports and registers, and it is the
specification that the testbench and the reference model are written from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz. Every register of the block is clocked by ``clk`` or by the control clock derived from it.
   * - ``ctrl_clk_en``
     - Phase of the SoC's 500 MHz control clock, high in the ``clk`` cycle that ends on a control clock edge. The
       block gates ``clk`` with it to make ``clk_ctrl``. It must toggle every cycle.
   * - ``rst_n``
     - Core reset, synchronous to ``clk``, active low.
   * - ``ctrl_rst_n``
     - Control domain reset, synchronous to ``clk_ctrl``, active low. It is also the reset of the SoC's control bus.
   * - ``m_axi_rst_n``
     - AXI4 link reset, synchronous to ``clk``, active low. It must be asserted only when the L2 side of the AXI4
       port is reset as well, for example at power-on.
   * - ``scan_en``, ``scan_mode``
     - Test controls. Both must be 0 in functional operation. While ``scan_mode`` is 1 no memory (scratchpad,
       command queue, staging buffers) is read or written, so the scratchpad keeps its contents. Scan loads every
       register, and of the resets only ``m_axi_rst_n`` clears the AXI4 link state and only ``ctrl_rst_n`` clears
       SCRATCH and ERROR bit 3. After scan the block therefore needs ``rst_n``, ``ctrl_rst_n`` and ``m_axi_rst_n``
       before functional use, the last with L2 as its row requires. The scratchpad write enables come from
       registers that the core reset clears. To keep the scratchpad contents, ``rst_n`` must be sampled low at two
       ``clk`` edges with ``scan_en`` at 0 before ``scan_mode`` falls.

Every reset is sampled by a register at the first edge, so the logic sees it one edge later. We say that a
domain *is in reset* in every cycle that follows an edge at which its reset input was sampled low. The first cycle
out of reset is the cycle after the first edge that samples the reset high, and every port of that domain accepts
a transfer in that cycle.

What each reset does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - Command queue, sequencer, in-flight groups, DMA engine, response buffer and response sequence number,
       STATUS and DONE_COUNT registers, ERROR bits 2:0, slice pipelines and DOT accumulators.
     - Scratchpad contents, SCRATCH register, ERROR bit 3, the AXI4 link state (offered transfers and the drain
       counts).
   * - ``ctrl_rst_n``
     - AXI4-Lite transfer in progress (dropped), SCRATCH register, ERROR bit 3.
     - Everything on ``clk``.
   * - ``m_axi_rst_n``
     - Offered AXI4 AR, AW and W transfers and the drain counts. It ends a DMA command that has a burst in
       flight (see AXI4 link reset).
     - Everything else.

While the core is in reset ``cmd_ready`` and ``rsp_valid`` are low. While the control domain is in reset
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low.
While the AXI4 link is in reset ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and
``m_axi_bready`` are low.

AXI4 after a core reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L2 is not reset with the core, so the AXI4 manager keeps its link state through a core reset:

- An AR, AW or W transfer that is offered (valid high) when the core reset arrives stays offered, unchanged, until
  its handshake.
- The manager counts the R beats, W beats and B responses still owed for every AR and AW that was accepted or
  offered. After the core reset it accepts and discards owed R beats and B responses, and it completes an open
  write burst with beats of WSTRB = 0 and WLAST on the last beat.
- A W beat that is offered in the cycle after the first edge that samples ``rst_n`` low keeps its strobes until
  its handshake. The beats of that burst offered from the next edge on have WSTRB = 0. The first beat of the
  next burst carries its own strobes, whenever WREADY comes.
- No new AR or AW is offered until all three counts are zero.

The counts are cleared only by ``m_axi_rst_n``. A core reset together with a control reset still keeps them.

AXI4 link reset
~~~~~~~~~~~~~~~

L2 forgets every burst at the link reset, and so does the manager:

- While the link is in reset the manager takes no burst and no W beat from the DMA engine, and the engine sees
  no R beat and no B response.
- A DMA command with a burst in flight, that is with an AR or AW taken from the DMA engine whose R beats, W beats
  or B responses are still owed, ends in the first cycle of the link reset. It issues no further burst, and it
  completes once the scratchpad accesses already granted to it are done. Its response has the error bit set,
  and it sets ERROR bit 0 (``DMA_IN``) or 1 (``DMA_OUT``). Each scratchpad byte of an ended ``DMA_IN``, and each
  L2 byte of an ended ``DMA_OUT``, holds its old value or its new one.
- A DMA command with no burst in flight, because it has issued none yet or is between two bursts, waits while
  the link is in reset and then goes on and completes normally. So does a DMA command that is taken while the
  link is in reset.
- Later DMA commands run normally.

Command port
------------

``cmd_valid``, ``cmd_ready`` and ``cmd_data[63:0]`` form a valid/ready port: a command is transferred at each
``clk`` edge at which both are high. ``cmd_ready`` is low when the 64-entry command queue is full and while the core
is in reset. A core that does not take responses eventually stops the engine (see Responses), and no command is
lost.

Commands are executed in order, group by group. Within one command and between vector commands, every read of a
group sees the writes of all earlier groups, so overlapping sources and destinations behave as a sequential
machine that handles 32 bytes at a time.

Vector command encoding
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``op``
     - Opcode, see below.
   * - 6:5
     - ``width``
     - Element width: 0 is 8 bits, 1 is 16 bits, 2 is 32 bits. 3 is executed as 32 bits.
   * - 7
     - ``respond``
     - Return a response when the command is complete.
   * - 8
     - ``sum``
     - DOT only: write the sum of the eight result words as one word.
   * - 21:9
     - ``dst``
     - Destination byte address.
   * - 34:22
     - ``src_a``
     - Source A byte address.
   * - 47:35
     - ``src_b``
     - Source B byte address.
   * - 61:48
     - ``length``
     - Vector length in bytes, 0 to 16383.
   * - 63:62
     -
     - Ignored.

Addresses wrap modulo 8 KiB. A vector of ``length`` bytes is handled as groups of 32 bytes. Group g covers bytes
32g to 32g + 31 of each operand, and the last group holds the remainder. Element i of a vector of width w bytes is
the little-endian value at byte offsets w*i to w*i + w - 1. A length that is not a multiple of the element width
leaves a partial last element, which is computed from the bytes that are present and the zero bytes that follow
them, and only its bytes inside the length are written.

A command of length 0 issues one group with no byte enabled. It writes nothing, except DOT (see below), and it
takes its place in order and responds if asked. It completes at the edge at which its group would write, as a
one-group command of its opcode does.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result element
   * - 0x00
     - ``ADD``
     - a + b, modulo 2^w
   * - 0x01
     - ``SUB``
     - a - b, modulo 2^w
   * - 0x02
     - ``MIN``
     - signed minimum
   * - 0x03
     - ``MAX``
     - signed maximum
   * - 0x04
     - ``MINU``
     - unsigned minimum
   * - 0x05
     - ``MAXU``
     - unsigned maximum
   * - 0x06
     - ``AND``
     - a & b
   * - 0x07
     - ``OR``
     - a | b
   * - 0x08
     - ``XOR``
     - a ^ b
   * - 0x09
     - ``SLL``
     - a shifted left by b modulo w (in bits)
   * - 0x0A
     - ``SRL``
     - a shifted right logically by b modulo w
   * - 0x0B
     - ``SRA``
     - a shifted right arithmetically by b modulo w
   * - 0x0C
     - ``SEQ``
     - all ones if a = b, else 0
   * - 0x0D
     - ``SLT``
     - all ones if a < b signed, else 0
   * - 0x0E
     - ``SLTU``
     - all ones if a < b unsigned, else 0
   * - 0x10
     - ``MUL``
     - low half of a * b. Width 0 gives 8-bit elements, every other width 16-bit elements.
   * - 0x11
     - ``DOT``
     - signed dot product, see below
   * - 0x18
     - ``DMA_IN``
     - L2 to scratchpad, see DMA commands
   * - 0x19
     - ``DMA_OUT``
     - scratchpad to L2
   * - 0x1F
     - ``WAIT``
     - barrier, see below

Every other code is reserved. A reserved opcode executes nothing, completes in order and, if ``respond`` is set,
answers with the error bit set. It also sets ERROR bit 2.

DOT
~~~

DOT multiplies signed elements of A and B and sums the products into eight 32-bit words, modulo 2^32. Width 0
takes int8 elements, and word k of the result is the sum over all groups of the products of elements 4k to 4k + 3
of each group (bytes 4k to 4k + 3). Every other width takes int16 elements, and word k sums the products of
elements 2k and 2k + 1 of each group. Bytes at or past ``length`` count as zero.

Without ``sum`` the eight words are written as 32 bytes at ``dst``, word 0 first. With ``sum`` the sum of the
eight words, modulo 2^32, is written as 4 bytes at ``dst`` with its two low address bits taken as zero. A DOT of
length 0 writes zeros in the same way.

WAIT
~~~~

``WAIT`` holds every later command until every earlier command, vector or DMA, is complete. It then completes.
``WAIT`` ignores every bit but ``op`` and ``respond``.

DMA commands
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``op``
     - ``DMA_IN`` (0x18) or ``DMA_OUT`` (0x19).
   * - 6:5
     -
     - Ignored.
   * - 7
     - ``respond``
     - Return a response when the transfer is complete.
   * - 8
     -
     - Ignored.
   * - 21:9
     - ``spm``
     - Scratchpad byte address, any alignment.
   * - 31:22
     - ``units``
     - Length in 16-byte units, 0 to 1023.
   * - 63:32
     - ``l2``
     - L2 byte address. Bits 3:0 are taken as zero.

``DMA_IN`` copies ``16 * units`` bytes from L2 at ``l2`` to the scratchpad at ``spm``. ``DMA_OUT`` copies them from
the scratchpad to L2. Scratchpad addresses wrap modulo 8 KiB and L2 addresses modulo 2^32 (a ``DMA_IN`` of 40
units at 0xFFFFFF00 reads one burst there and the next at 0x00000000). A ``DMA_IN`` of more than 512 units writes
the scratchpad in L2 address order, so where it wraps onto itself the later bytes remain. A transfer of 0 units
moves nothing and completes at once.

DMA commands run one at a time in command order. A DMA command starts only when the previous one is complete.
``DMA_IN`` is complete when its last scratchpad write is done, and ``DMA_OUT`` when its last B response has been
received. DMA commands are not ordered against vector commands: a vector command that reads or writes bytes
that a DMA command in progress reads or writes sees old or new data, in no defined order. Software puts a
``WAIT`` between them.

An AXI4 error response (SLVERR or DECERR) does not stop the transfer. Read data of an errored beat is written
to the scratchpad as received. The error sets the error bit of the command's response and ERROR bit 0 (read) or
bit 1 (write). R beats and B responses drained after a core reset set no ERROR bit.

Responses
---------

A command with ``respond`` set returns one 32-bit word on ``rsp_valid``, ``rsp_ready`` and ``rsp_data[31:0]``
when it is complete. Responses leave in command order. A vector command is complete when its last group has been
written, a DMA command as stated above, a ``WAIT`` when it completes, and a reserved opcode when it reaches the
sequencer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``op``
     - Opcode of the command.
   * - 5
     - ``error``
     - AXI4 error response during the DMA command, or a reserved opcode.
   * - 7:6
     -
     - 0.
   * - 15:8
     - ``sequence``
     - Number of responses sent since the core reset, modulo 256. The first one is 0.
   * - 31:16
     -
     - 0.

The response buffer has 16 entries, allocated in command order when a responding command leaves the command
queue. The response on the port holds one of the 16 entries. A command that finds the buffer full waits in the
queue, and ``cmd_ready`` falls once the queue is full. ``rsp_valid`` stays high with the same data until
``rsp_ready`` is high at an edge.

Timing
------

Edges are counted from the ``clk`` edge that transfers the command (edge 0).

- A command that finds the queue empty and the sequencer free issues its first group in the next cycle. An ALU
  group then writes at edge 11, and a MUL or DOT group at edge 13 with ``MUL_LANES`` = 8 or at edge 14 with 4.
  The bounds are 12 and 14.
- Later groups issue one per cycle unless a hazard or a write slot holds them. The first group of the next
  command issues in the cycle after the last group of the previous one. With ``MUL_LANES`` = 4, MUL and DOT
  groups issue at most every other cycle.
- A command completes at the edge of its last write (a DOT at the write of its result). Its response is valid
  from the next edge if every earlier response has left by then, else from the edge at which the last earlier
  one is taken.
- With no other command running, the response of a ``DMA_OUT`` is valid from the fourth edge after the handshake
  of its last B response, and that of a ``DMA_IN`` from the eighth edge after the handshake of its last R beat
  (the ninth for an odd number of units). It comes one edge later when the last row waits a cycle for its
  staging buffer.
- Vector commands delay a ``DMA_IN`` only through its scratchpad writes. A staged row that has found no free
  write slot for 16 cycles takes the next slot that a vector group would use, and that group waits. With a
  vector group issued in every cycle the rows are therefore written one every 17 cycles, and the response comes
  about 17 edges later for each row still staged at the last R beat (at most 128 rows).

AXI4 manager
------------

The manager uses one ID (0), INCR bursts of 16-byte beats (AxSIZE = 4) and 128-bit data. A burst holds at most 16
beats and never crosses a 256-byte boundary, so it never crosses a 4 KiB boundary. The manager has at most one
AR and one AW burst waiting for their handshakes, and it follows the AXI4 rules on valid signals: once a valid is
high, the transfer is held unchanged until its handshake. Every ``DMA_OUT`` write beat has WSTRB = 0xFFFF. Only
the link-drain beats after a core reset carry WSTRB = 0.

BREADY is high whenever the link is out of reset. RREADY can be low while RVALID is high. The DMA engine holds
an R beat while a scratchpad write reads the staging buffer that the beat's row goes to, and the two-entry R
buffer then fills. With no vector command running RREADY is low for one cycle at a time. When rows that vector
traffic held back are written on consecutive cycles, it can stay low for up to 64 cycles, the rows of one
staging buffer.

AXI4-Lite registers
-------------------

The subordinate takes one read and one write at a time. A write needs AW and W, which may come in either order or
together. A write is carried out at the edge that takes the later of the two, or both. Byte strobes apply to
SCRATCH and are ignored elsewhere. An address that is not in the table gets SLVERR, a read of it returns 0, and a
write to it does nothing. A write to a read-only register (ID, CONFIG, STATUS, DONE_COUNT) gets SLVERR and does
nothing. Writes to ERROR and SCRATCH get OKAY. Address bits 1:0 are ignored. A read and a write accepted at the
same edge are both carried out, and the read returns the value before the write.

Every write that gets SLVERR sets ERROR bit 3 at the edge at which it is carried out. Release 1.2 answered a write
to a read-only register with OKAY and had no bit 3. Software tells the two apart by CONFIG[31:24], the revision.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x42565055
     - Identifies the block ("BVPU").
   * - 0x004
     - CONFIG
     - RO
     - see text
     - [3:0] ``MUL_LANES``, [15:8] command queue depth (64), [23:16] response buffer depth (16), [31:24]
       revision (0x01; release 1.2 reads 0x00).
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] busy: a command is queued or in progress, [1] a DMA command is in progress, [2] the AXI4 link is
       draining after a core reset, [14:8] commands in the queue, [20:16] response buffer entries in use.
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - [0] AXI4 read error seen, [1] AXI4 write error seen, [2] reserved opcode seen, [3] write refused (a write
       got SLVERR). Writing 1 clears a bit. A new error or refusal at the edge of a clear wins.
   * - 0x010
     - DONE_COUNT
     - RO
     - 0
     - Commands completed since the core reset, modulo 2^32. When several commands complete at one edge, the
       count can trail by a few cycles.
   * - 0x014
     - SCRATCH
     - RW
     - 0
     - Free for software.

Bits that the table does not list read 0. STATUS, DONE_COUNT and ERROR bits 2:0 are cleared by the core reset.
SCRATCH and ERROR bit 3 are cleared by the control reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A group reads bytes that an earlier group of any vector command writes
     - The read waits until the write is done and returns the new data. Each source is taken as the 32 bytes
       from its address, so a last group shorter than 32 bytes also waits for writes to the bytes after it.
   * - Two vector groups write the same byte
     - Writes complete in issue order, so the later command's byte remains.
   * - A read and a write of the same scratchpad row in the same cycle
     - The read returns the old data.
   * - DMA against vector commands on the same bytes
     - Order is free. Use ``WAIT``.
   * - Two DMA commands on the same scratchpad bytes or L2 addresses
     - Command order: the second starts after the first is complete.
   * - Command queue full
     - ``cmd_ready`` is low. No command is lost.
   * - Response buffer full
     - A responding command at the head of the queue waits there with every command behind it, until a
       response leaves.
   * - Core reset during traffic
     - Queued and in-flight commands are dropped, and owed responses are not sent. Writes already done stay
       in the scratchpad. A DMA command in progress stops and the AXI4 link drains as stated above.
   * - Control reset during traffic
     - An AXI4-Lite transfer in progress is dropped. Core traffic is not affected.
   * - AXI4-Lite write to ERROR in the cycle of a new error
     - The new error bit stays set.
