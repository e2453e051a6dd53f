Bus plan
========

Bluster-VPU moves about 1,600 bits between the four slices and the spine for every group. Each slice receives
the control bundle, the rotated operands and the write bundle (261 bits), and sends back its two source words
and its result word (192 bits). S0, S1 and S2 face the spine directly. S3 sits east of S2 in the short leg of the
L and reaches the spine only through S2's feedthroughs. The chip-level ports (command, response, AXI4,
AXI4-Lite, scan, clock and reset) end in top registers near their pins.

This note derives where the pipeline stations go and which layers the buses use, and then gives the measured
table for every crossing.

Stations
--------

We count latency as the plan does, from the edge that samples the command (edge 0) to the edge at which a macro
samples the write. A group crosses between slice and spine five times:

- IS to SA, the control bundle, edges 1 to 2
- SO to RI, the source words, edges 4 to 5
- RO to OP, the rotated operands, edges 6 to 7
- EX to WI, the results, edges 8 to 9 (MUL and DOT 10 to 11)
- WO to WR, the write bundle into the macro write pins, edges 10 to 11 (MUL and DOT 12 to 13)

ALU groups write at edge 11 against a bound of 12, and MUL and DOT groups at edge 13 against 14. Each path
therefore has one spare edge. A station on any hop costs that edge on all four slices, because the slices must
stay in step, and with ``MUL_LANES`` = 4 the MUL and DOT path has no spare edge at all. We keep the spare edge
as margin and put no station on the way. Every crossing is flop to flop in one cycle, with a port register at
each end, except the write hop, whose WO registers drive the macro write pins directly.

The far case sets the distance. The spine lies between x = 79.9 and 119.9 um. S2's front edge is at 119.9 um
and its back edge at 195.5 um, and S3's front edge is at 205.5 um after the 10 um channel. A bit from a
register in the middle of the spine to S3 therefore runs about 110 um east, plus its north-south run inside
the spine, which is up to 188 um tall. The routed table shows 268 um for the longest bit to S3 and 205 um for
the longest bit back. At SS these routes leave more than 270 ps of setup slack in one 1,000 ps cycle, so one
cycle is enough and a second station would buy nothing.

Layers and feedthroughs
-----------------------

The slices route on M1 to M6 and the top on M2 to M7. M8 and M9 carry power only. The slice's own ports are on
M4 and its feedthroughs on M6, so that each feedthrough bit runs straight across S2 on one M6 track, with its
``ft_*_out`` facing the matching own port of S3 across the channel. Every feedthrough bit meets exactly one
buffer inside S2, since each slice port meets one buffer. The M6 wire of the S3 rows is mostly this interior
run.

At the top, most of the wire of the crossings to S0, S1 and S2 is on M2 to M5, with a few hundred um on M6 and
M7 for each slice. Every top register is an ``SDFH`` with only a ``QN`` output, so nearly every bit that leaves a
top register passes one inverter. The table counts that inverter as a repeater.

Inside the slice, most repeaters on the incoming buses are hold buffers (``BUFx2`` of the R flavour), and most
of those sit on ``wr_in``. The write bundle reaches the macro write pins with no register, and the macros' 50 ps
hold time against a minimum input delay of 0 needs them.

Reading the table
-----------------

The table is written by ``make bus-plan`` (``scripts/bus_plan.tcl``), and its first line names the databases
and reports that it was read from. For each crossing the script follows every bit through buffers and inverters
to the first register, macro pin or port on each side, and crosses a slice only on a feedthrough.

- Routed wire is the length of the routed segments on each layer, taken from the top's wires between the two
  registers. For S3's bits it adds the feedthrough inside S2, from the slice's own database. The feedthrough
  rows give the interior of S2 alone. A net shared by several bits is counted once.
- The longest bit is the sum over the nets of one bit. A bit that fans out through buffers alone to more than
  eight cells (``scan_en``) is listed as a tree with its total wire instead. For the clock, the nets are the
  whole tree nets on the way from ``clk`` to each slice pin.
- Repeaters between the registers are those at the top and, for S3, inside S2. Repeaters in the slice are those
  between the slice pin and the slice's port register or macro pin.
- Stations are the nearest registers on each side, with the stage and edge of the plan's pipeline. A slice
  crossing that reaches a register outside the pipeline stops the script. For port rows, a register that the
  bit reaches only through logic is marked as such. Bits driven by tie cells and inputs with no load are listed.
- The slack columns copy the worst setup and hold slack of each crossing from the flat timing reports of
  ``make flat-timing``, in modes ``func`` and ``shift`` at SS and FF. S3's traffic in each direction is
  exactly the traffic through S2's feedthroughs in that direction, so the two feedthrough rows take S3's
  figures, and the script checks that the report's combined feedthrough figure is the worse of the two.
- Port delays in flat timing count from the register clock pin that the top's own SDC picks in a session of the
  routed top with its slices as views (``scripts/port_reference.tcl``), as the top's sign-off reads them. Left to
  pick its own pin in the flat netlist, the SDC took a flop inside S0, about 15 ps later, and the port rows then
  disagreed with the top's sign-off (AXI4 hold -15.4 ps flat against -0.6 ps at the top, second pass).
- The clock row has no flat crossing, since the clock's own timing is the tree's, which sign-off's clock checks
  judge, so its slack is shown as not timed. The reset row takes the flat crossing of the resets and the control
  clock enable.

The script stops with a message, and writes no table, when a database, netlist or report is missing, when a
report line does not parse, when a report ends early, or when a station is not in the final netlist.

Estimates
---------

The ``fakeregfile`` and ``fakeram`` macros have typical Liberty views only, which the flat timing reads at both
SS and FF. Every slack of the spine to slice rows and of the feedthrough row towards S3 includes the
``wr_in`` paths, which end on the macros' write pins with the typical setup and hold time. In the run named on
the table's first line, the worst setup path of each of these rows ends there. These figures are estimates. The slice to spine rows, the port rows and
all wire, repeater and station figures do not depend on a macro model.

Crossings
---------

.. include:: bus_plan_table.rst
