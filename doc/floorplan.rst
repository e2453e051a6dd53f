Floorplan and budgets
=====================

Both levels are drawn by the scripts in ``flow/``, which find every macro, slice and port by query. The slice is
hardened once and placed four times at the top, R0 for S0 and mirrored (MY) for S1 to S3. Sizes below are in um
and times in ps. Figures from placement use ideal clocks and rest on typical-only macro views, so they are
estimates.

Slice outline
-------------

The slice is square, and its side is set from the first synthesis so that cells and macros fill 52% of the core.
A core margin of 1.08 um (four rows) on every side leaves room for the edge pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Cells at synthesis
     - 13,666 cells, 1,639 um2
     - ``build/vpu_slice/reports/synth_stat.txt``, ``MUL_LANES`` = 8, RTL of c0c91c5
   * - Bank macros
     - 4 x 8.36 x 33.6 = 1,124 um2
     - kit LEF
   * - Core for 52%
     - (1,639 + 1,124) / 0.52 = 5,313 um2, side 72.9
     -
   * - Outline
     - 75.6 x 75.6 (280 rows), core 73.44 x 73.44
     - ``side`` in ``flow/vpu_slice/setup.tcl``
   * - Utilization at synthesis
     - 51.2%
     - ``scripts/check_floorplan.tcl`` holds it within 2 points
   * - Utilization after placement
     - 54.0% (2,912 um2 of cells and macros)
     - ``make measure-targets`` on ``4_place.odb``, ``runs/slice_second_signoff.rst``

The plan expected about 85 um for 22,000 cells. The slice came out near 13,700 cells, so it is 75.6 um. The
outline is set again, with this table, whenever the check above fails after an RTL change.

Slice macros and keep-outs
--------------------------

The four banks stand in two columns at the back (west) edge, copy 0 (source A) at the edge and copy 1 beside it,
bank 0 below bank 1. Both columns are mirrored (MY), so that all pins face east towards the lanes and the front
edge. Between the columns a 10 um channel carries the first column's address, write and byte-select logic. The
column pair is centred in height with a 1.08 um gap between the banks.

- Macro halo 2 um on every side. The rows are cut back to the halo, so no cell is placed in it.
- Taps every 25 um in each row, and an endcap at both ends of every row segment, so the short rows beside the
  macros have taps as well (the kit allows 30 um).

Slice pins
----------

The slice is drawn with its front edge east. All own ports and the spine side of every feedthrough are on the
front edge, and the far side of every feedthrough is on the back (west) edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Count
   * - ``ctl_in``, ``src_out``, ``opd_in``, ``res_out``, ``wr_in``, ``clk``, ``rst_n``, ``slice_id``, ``scan_*``
     - front (east)
     - M4
     - 467
   * - ``ft_ctl_in``, ``ft_src_out``, ``ft_opd_in``, ``ft_res_out``, ``ft_wr_in``
     - front (east)
     - M6
     - 453
   * - ``ft_ctl_out``, ``ft_src_in``, ``ft_opd_out``, ``ft_res_in``, ``ft_wr_out``
     - back (west)
     - M6
     - 453

From south to north the buses are ``wr``, ``res``, ``src``, the clock, reset, strap and scan ports, ``opd`` and
``ctl``. Bit k of a feedthrough sits on one M6 track at both edges, so it runs straight across the slice, and the
own port of bit k sits on the nearest M4 track beside it. Seen across the S2 to S3 channel, ``ft_ctl_out[k]`` of S2
therefore faces ``ctl_in[k]`` of S3. M6 tracks under the slice's M6 straps are left free of pins.

Slice power grid
----------------

The grid is the kit's M1 and M2 rails under M5 straps at 2.7 um and M6 straps at 5.4 um, with the M6 straps as
the block's supply pins. Over each bank, M5 straps at 1.8 um (three times the stock density) join the macro's M4
supply rails. Every M5 strap is 0.216 um wide, which gives 1x4 vias to M6. The top reaches the slice's M6 straps
from M7.

The first routed slice had 0.12 um M5 straps at 5.4 um and dropped 0.92% on VDD against its 0.5% share
(``runs/slice_first_signoff.rst``). Its ``ir`` currents put the worst cells in the 10 um channel between the bank
columns, which one M5 strap fed through 5 um of M2 rail, with up to 0.87 mA in a 1x2 M5 to M6 via over the banks
(11.8 ohm a cut).

Slice port budgets
------------------

Every slice to spine hop is flop to flop in one cycle. Port delays count from the mean clock arrival, as the
specification asks, and are split between the slice and the top as below. The far slice S3 sets them, since its
traffic crosses S2 on the feedthroughs. Inside the slice, ``ctl_in`` and ``opd_in`` are sampled by port
registers, ``src_out`` and ``res_out`` leave port registers, and ``wr_in`` runs to the macro write pins with no
register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Time left inside the slice
   * - ``ctl_in``, ``opd_in``
     - 650
     -
     - 320, pin to port register
   * - ``wr_in``
     - 500
     -
     - 470, pin to macro write pins (setup 50 ps)
   * - ``src_out``, ``res_out``
     -
     - 700
     - 270, clock to pin
   * - ``ft_ctl_in`` to ``ft_ctl_out``, ``ft_opd_in`` to ``ft_opd_out``, ``ft_wr_in`` to ``ft_wr_out``
     - 250
     - 550
     - 170, front to back across the slice
   * - ``ft_src_in`` to ``ft_src_out``, ``ft_res_in`` to ``ft_res_out``
     - 350
     - 450
     - 170, back to front across the slice
   * - ``rst_n``, ``slice_id``, ``scan_in``, ``scan_out``
     - 500
     - 500
     -

Minimum delays are 0. Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF, and 30 ps of setup
uncertainty is taken from each figure in the last column. The budgets close at the top as follows:

- Spine to S3. The spine register and its wire reach S2's front edge by 250, the feedthrough leaves S2's back edge
  by 450, and the 10 um channel brings it to S3's front edge well inside 650 (``ctl_in``, ``opd_in``) or 500
  (``wr_in``).
- S3 to the spine. ``src_out`` and ``res_out`` leave S3 by 300, reach S2's back edge by 350 and its front edge by
  550. The spine then has 420 for its wire and the register's setup.
- S0, S1 and S2 reach the spine directly from their front edges, with the same figures and more margin.

Each feedthrough is one buffer between its two pins. The placer sees two equal two-pin nets and may leave the
buffer anywhere between the pins: in release 1.1 ``ft_res_in[0]``'s buffer stood at the front edge, 74 um from
its input pin, so the budget's ``BUFx2`` driver carried the whole wire (23.5 fF, 192 ps of slew) and the path
had +5.4 ps at SS. After global placement each feedthrough buffer moves to the first free point inward from its
input pin (for a back-edge input, the column between the banks) and becomes a ``BUFx4f``
(``flow/lib/feedthroughs.tcl``).

Top outline
-----------

The top is an L with the north-east corner cut out for the scalar core and its instruction cache. Slice corners
are on multiples of 8.64 um in y, so that the slices' M4 and M6 pins land on the top's tracks, and on the site grid
in x.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slice side s
     - 75.6
     - slice outline
   * - Spine width p
     - 39.96
     - 740 sites
   * - Channel S2 to S3
     - 10.044
     - 186 sites
   * - Channel S1 to S2
     - 10.8
     - S1 at y = 86.4, a multiple of 8.64
   * - South-west region height h
     - 101.52
     - two staging buffers of 46.8, 2.16 from the south edge and 2.88 apart, with 1.08 halos, need 99.7
   * - Outer strips (S0 west, S3 east)
     - 4.32
     - 3.24 of rows after the 1.08 halo
   * - Strip between S1 and the notch
     - 10.044
     - command and response routes, S1's back-edge tie cells
   * - Outline
     - 285.444 x 187.92 less the notch
     - width 2 x 4.32 + 3s + p + 10.044, height 112.32 + s
   * - Notch
     - x from 205.524, y from 86.4
     - 79.92 x 101.52
   * - Core area
     - 45,527 um2
     -

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner
     - Orientation
     - Front edge
   * - ``u_slice0`` (S0)
     - (4.32, 112.32)
     - R0
     - east, on the spine
   * - ``u_slice1`` (S1)
     - (119.88, 86.4)
     - MY
     - west, on the spine
   * - ``u_slice2`` (S2)
     - (119.88, 0)
     - MY
     - west, on the spine
   * - ``u_slice3`` (S3)
     - (205.524, 0)
     - MY
     - west, on S2's back edge
   * - staging buffers A and B
     - (38.03, 2.16) and (38.03, 51.84)
     - MY
     - pins east, 8.64 from the spine
   * - command queue macro
     - (95.72, 158.88)
     - MY
     - north end of the spine, pins east

Because h is larger than s, S0 sits 26 um higher than S1. The top rows above S1 (25.9 um tall) and in the strips
hold top logic and repeaters. The bottom and top rows are removed and the row under the notch's south edge is cut
back to the notch, since their VSS rail would lie on the outline. pdngen drops its vias there at the south edge,
and at the north edge it trims the M1 and M2 rails to 9 nm, which a second DRC draw marked under M2.W.1
(``runs/top_slew_eco.rst``). Without those rows the same draw passed (``runs/clean_run.rst``).

Staging buffers
---------------

Each staging buffer (``fakeram7_64x256``) has all its pins on one edge on M4, and M1 to M4 are blocked over the
macro, so every pin leaves the edge on M4. Read data (256 pins) and write data (256 pins) each take one field of
12.29 um with a pin on every M4 track (0.048 um). Address, write enable, chip enable and clock are nine pins near
the top edge.

A wire that leaves such a field can only change track by a turn to M5. If the upper half of a field turns north
and the lower half south, the outermost pins turning first, every turn takes an M5 track of its own, so a field
needs 128 M5 tracks, or 6.14 um, beside its pin edge. The top's M5 straps (0.12 um pairs every 5.4 um) take about
7% of the M5 tracks, which gives 6.6 um. In the first routed top the buffers stood 1.08 um (the halo) from the
spine's rows, and 3,321 of the router's 3,446 markers lay within x = 70 to 90 um and y = 20 to 70 um, on the nets
of the buffers' data pins (``runs/top_first_pass.rst``).

We leave 8.64 um (160 sites) without rows between each buffer's pin edge and the spine, the halo included, so the
pins turn in a space with no cell pins and no cell wiring. The pins face east because the spine side carries
256 bits each way, against 128 on the AXI4 side. The buffers' lower edges sit at 2.16 and 51.84 um, on the M4
pitch and the row height, so every pin is on a track, and the 2.88 um between them keeps A's address and control
pins clear of B's read field. The south-west region keeps 36.95 um of rows west of the buffers for the DMA.

The gap between the two buffers has no rows over the buffers' width. In the second pass 0.72 um of rows were left
there between the two halos, and a clock buffer placed in them, fed only by the M2 rails from the ends of the gap,
dropped 10.6% (``runs/top_second_pass.rst``).

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pitch
   * - ``cmd_*``
     - notch south edge, from the inner corner eastwards
     - M5
     - 0.192
   * - ``rsp_*``
     - notch west edge, from the inner corner northwards
     - M4
     - 0.192
   * - ``m_axi_*``
     - south edge of the south-west region, from x = 1
     - M5
     - 0.096
   * - ``s_axil_*``, ``ctrl_rst_n``
     - west edge, from y = 30
     - M4
     - 0.192
   * - ``clk``, ``rst_n``, ``ctrl_clk_en``, ``scan_*`` of the top's chains and S0 to S2
     - south edge under the spine
     - M5
     - 0.192
   * - ``scan_in[21:18]``, ``scan_out[21:18]`` (S3's chains)
     - south edge of the channel between S2 and S3
     - M5
     - 0.192

Each group of pins is in bit order. A pin on M5 skips the top's M5 strap pairs and 0.1 um beside them, since its
wire leaves the edge upright on M5. S3's chains leave from the channel between S2 and S3, because from the spine
the 150 um to S3 missed setup in func mode by 6.6 ps in flat timing.

Top power grid
--------------

M1 and M2 rails, M5 and M6 straps at 5.4 um and M7 at 10.8 um in the top regions (the M5 pairs at an offset of
2.544 um, so that none runs within 1.4 um of a slice edge on the top's side, where the tie cells of the unused
feedthrough inputs reach the slices' M6 pins), and M8 and M9 straps 2.0 um
wide (M8's widest) in pairs every 6.25 um over the whole block, 1.0 um apart (M8.S.8 and M9.S.8), so that three
straps of a rail run under each bump.
At 12.5 um the second pass dropped 3.1 to 3.9% on VDD at the slices' pins (behind the 10.6% spot between the
staging buffers), with 7 mA in single M8 straps between the pads' columns: at about 4.8 W/mm2 the lateral
resistance of M8 and M9 (0.4 ohm a square) sets the top's drop. A drop analysis of the grid alone, with only the
slices drawing their 44.07 mW, gave 3.9 to 4.7% at the slices' pins for the old pitch and 2.3% at most for the new
one (a scratch run on the top's power grid database, not a sign-off figure). Over each slice a macro grid puts M7 straps at 5.4 um, which join the
slice's M6 straps below and M8 above. The M6 to M7 and M8 to M9 vias are given cut pitches of 0.34 x 0.08 and
0.114, since pdngen's own arrays break the kit's cut spacing. Over the staging buffers and the command queue,
M5 straps 0.216 um wide at 1.8 um take their M4 rails up to M6, as over the slice's banks. Joined to the top's
M5 straps only where those crossed them, every 5.4 um, the command queue dropped 2.75% on VSS against the top's
2.5% share (``runs/top_first_pass.rst``).

The memories' layouts are empty stubs, so an M4 to M5 via over a memory would stand alone in the GDS, 0.096 um
tall, which M4.W.3 forbids (an even multiple of the minimum width). The grid script draws a special wire over each
M4 supply pin of every memory, at both levels, which on a real macro lies inside the pin. In the first top,
1,016 such vias over the slices' banks failed M4.W.3.

The cover stops 48 nm short of each end of the pin, unless a via of the grid lies there. The router keeps only the
technology LEF's end-of-line spacing of 24 nm from a pin's end, and in the second pass its wires stopped 36 nm
past covers that ran to the pins' ends, which gave 112 M4.S.2 markers (40 nm) in the slices' banks at the top.

Bumps
-----

The SoC feeds each rail from flip-chip bumps with 16 um pads, 50 um apart a rail. Each pad then serves a 50 um
square, and the engine's 45,527 um2 need at least 19 pads a rail. At about 220 mW (43.4 mW in the top's own cells
and memories, ``runs/top_first_pass.rst``, and 44.1 mW in each slice, ``runs/slice_eco.rst``), or 0.31 A at
0.7 V, that is about 16 mA a pad. Both rails carry the same current, so both need the same count.

The first bump map put VDD rows at 25 + 50j um and VSS rows at 50j um. A 187.92 um die holds four rows of the
first kind and three of the second, which gave 20 VDD pads and 13 VSS pads, and VSS dropped more (2.75% against
2.54% on VDD). The map now puts VDD pads in columns over VDD straps, the first whole pad from the west edge, and
VSS pads in the columns halfway between, over VSS straps, both in rows at 25 + 50j um. No pad stands over the
notch. ``scripts/bump_sources.tcl`` writes the pads' source points (every 3 um along each
strap of the rail under the pad) into the ``[power]`` table of the top's sign-off configuration, from the top's
database. The slice is fed over its M6 pins, which is how the top feeds it.

Scan
----

Every flop is mapped to ``DFFHQN`` in synthesis and swapped for the ``SDFH`` of the same drive and flavour before
placement, with ``SE`` on ``scan_en``. After global placement the flops are cut into equal bands by height, one
chain a band (four in the slice, six at the top), and each band is walked in 5 um columns of alternating direction.
The tie cells that drove ``scan_out`` in the RTL are removed. ``SDFH`` has only ``QN``, so each chain inverts at every flop.
The spare flops (*Spare cells*, ``doc/spares.rst``) are placed before stitching and are chained like the others.

Until the chains are stitched, the scan inputs load nothing, and neither do the top's ``s_axil_araddr[1:0]``,
``s_axil_awaddr[1:0]``, ``m_axi_bid``, ``m_axi_rid`` and ``m_axi_rlast``, which the logic ignores. The timer gives
such a port its input delay as negative slack, and the timing-driven placer sets the far end of its net weight
ramp at the worst slack it reads: -800 ps at the top and -500 ps in the slice, so every real net got nearly the
same weight. The flow takes every input port without a load out of timing for global placement alone
(``flow/lib/place.tcl``, 13 ports at the top and the 4 scan inputs in the slice) and puts it back before scan
stitching. The SDC is not changed. The placer's worst slack then read -31 ps and +22 ps at the top.

The functional SDC holds ``scan_en`` at 0, which hides its net from ``repair_design`` and the shift paths from
hold repair: in the first routed slice ``scan_en`` drove all 826 ``SE`` pins from the port and one scan input
missed hold at FF. From placement on, the flow reads that SDC with ``scan_en`` free and a 500 ps input delay, so
the enable gets a buffer tree and the scan inputs hold buffers. Sign-off still holds it in each mode.

At the top, ``repair_design`` gave ``scan_en``'s 4,500 loads 359 buffers, up to 27 in a row. After placement the
clock tree script replaces them with a tree built by halving the loads along the longer side of their box: groups
of at most 20 loads under a ``BUFx4``, and groups of at most 12 buffers under a ``BUFx8``, four levels in all.

Every port but ``clk`` meets exactly one buffer (``flow/lib/port_buffers.tcl``): a port that meets anything else,
a scan input on an ``SI`` pin, ``scan_en``, a scan output on the last flop of its chain, a strap or a port driven
by an inverter, gets a ``BUFx2`` of its own at the pin, after scan stitching and before repair.

Clock tree
----------

Each level has one tree from ``clk``, built by ``clock_tree_synthesis`` from LVT ``BUFx4``, ``BUFx8`` and
``BUFx12`` with sink clusters of at most 10 sinks within 20 um (the builder's own choice, 10 sinks within
50 um, left 34 leaf pins of the first routed slice at 78 ps of slew at TT, against 60). Tree wires are estimated on M5 (19 ohm/um, against the kit's 51), and clock nets
are routed on M4 to M6 in the slice and M4 to M7 at the top. The functional clock gates stay on the tree, and the
tree builder balances their registers against the ungated ones.

- Memory clock pins are taken off ``clk`` before the tree is built. Afterwards each memory gets a copy of the
  nearest leaf buffer of the ungated register tree, driven from that buffer's parent net. Left on ``clk``, the
  tree builder gives the memories a tree of their own that reaches them well before the registers, and hung on a
  register leaf they raise its slew above 60 ps. In the slice the copy stands at the memory's clock pins. At the
  top it stands beside the buffer whose input net it shares, so that it has that buffer's wire from the net's
  driver, and the flow picks its input (the leaf's parent net, or the net above it) and its size (``BUFx8`` to
  ``BUFx24``) for the arrival nearest the leaf's registers, a late arrival counting twice. Placed at the pins, the
  command queue's copy had 40 to 66 um of wire from its parent and clocked the macro 52 ps (release 1.0) to 86 ps
  (a first build of release 1.1) after the registers that write it at FF, against a hold time of 50 ps.
- At the top, the tree builder hangs some clusters of registers on a leaf buffer and others straight on the last
  level of its tree, about 45 ps apart at SS. Each register net of the ungated tree whose registers arrive more
  than 20 ps before the mean of all registers gets a ``BUFx8`` between the net and its registers
  (``flow/lib/clock_balance.tcl``): 11 nets in release 1.1, which took the earliest arrival at SS from 460.7 to
  486.3 ps with the latest at 539.8 ps. No register is moved off the mean on purpose.
- At the top, the slices' clock pins stay on the tree builder's macro tree, which allows for the slice's own
  insertion delay from its Liberty view.
- The tree builder puts a chain of delay buffers ahead of the control clock gate at the top, which clocks the
  ``clk_ctrl`` registers about 360 ps after the core registers at SS. The flow moves the gate up that chain to the
  net where its registers come nearest the mean arrival of ``clk``, and removes the buffers left without a load.
- At the top, a register more than 30 um from its tree driver gets a ``BUFx4`` beside it, shared with the other
  such registers of that net within 10 um. The tree builder leaves a register far from every cluster on an upper
  net: in the third pass a reset flop in the S2 to S3 channel hung on a level-5 buffer 85 um away and had 74.4 ps
  of slew at TT. In the fourth pass this took 19 registers on 5 buffers (that flop and DMA pack registers beside
  the staging buffers).
- The slice runs the same sink balance. In release 1.1 its tree builder left ``ctl[7]_reg`` as a cluster of one,
  straight on a level-2 net that ran 39 um on to two leaf clusters and two memory clock buffers west of the banks,
  and that pin had 50.2 ps of slew at TT and was clocked 30 ps before the mean at SS (``runs/release_1_2.rst``).
- The SDC is read again once the tree is built, so that port budgets count from the registers' mean arrival.
  The SDC picks the register nearest the mean as the reference from the arrivals at the moment it is read, so
  from the clock tree stage on both levels read it once the parasitics are in, as sign-off does. Read before
  them, the top took a register 13 ps later at FF than sign-off's, and the first build of release 1.1 met hold at
  ``scan_in[1]`` in the flow and missed it by 5.3 ps at sign-off (``runs/release_1_1.rst``).

Hold is repaired with a margin of 10 ps at SS and FF. Most slice hold buffers sit on ``wr_in``, which runs to the
bank write pins with no register and a minimum input delay of 0, against the banks' 50 ps hold time. A larger
margin breaks setup on input ports whose register is clocked before the mean arrival, since each hold buffer
costs about 45 ps at SS (``runs/slice_route.rst``). With both corners loaded in one
session, ``clk_ctrl`` takes the slow corner's latency up to its gate at the fast corner too, and shows hold misses
of several hundred ps that do not exist. The top therefore repairs at SS through global routing, then hold at FF
in a session of its own, then setup at SS again without removing buffers.

At the top, the staging buffers' and the command queue's inputs are repaired to 20 ps more hold than the other
endpoints, as a minimum delay to those pins in the flow's constraints only. Their clock arrived 38 to 52 ps after
their writers' at FF before release 1.1, against a hold time of 50 ps, and in the third pass routing cost their
write data up to 18 ps of hold against global route, where no cell was left for the ECO to swap. Their inputs
have about 600 ps of setup slack. The last repair pass at global route (setup at SS) keeps the size of the hold
buffers on those paths, since in the first builds of release 1.1 it sped up hold buffers that they share with
setup paths elsewhere and took their hold at FF from +10 ps to -7 to -14 ps. The top
also caps fanout at 64 for ``repair_design`` (a flow limit, not in the SDC): an 84-load net left by timing
repair had 103 ps of wire delay and 345 ps of slew after routing in the third pass.

The hold passes after global route at the top may use the kit's HB delay cells in the R flavour, which the
platform's list of cells not to use bars together with every ``*xp*`` cell. At FF one ``HB4xp67`` stands for about
two ``BUFx2``. Without them the fourth pass placed 2,318 hold buffers, 1,140 of them in the spine beside the
staging buffers' pins, and detailed routing stalled there at 3,600 markers. The last pass, setup at SS, runs
``repair_design`` again first, since the hold passes can leave a long wire behind a port buffer over its slew
limit.

Routing
-------

Global routing uses the levels' routing layers (M2 to M6 and M2 to M7) with the capacity reductions below.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Reduction
     - Reason
   * - ``vpu_slice``
     - M2 to M4
     - 0.15
     - pin access on the lower layers
   * - ``vpu_slice``
     - M5 and M6
     - 0.05
     - over the banks only M5 and M6 are free, and M6 carries every feedthrough and the first column's pins across
       the second column
   * - ``bluster_vpu``
     - M2 to M7
     - 0.25
     - kit default

The slices' unused pins (the far ends of the feedthroughs at S0, S1 and S3, 1,359 in all) get routing
obstructions at the top, over each pin and 0.2 um beyond its ends, since in the third pass the router laid a via
on the tip of one of them and kept that short to its last pass.

At the top, two stages follow detailed routing, each an incremental route with the rest of the design in place.
The route fix stage routes again the nets of any marker the router leaves, with every net that has a pin within
1.5 um of it. The slew buffer stage extracts the routed top and gives every standard cell input within 10 ps of
320 ps at SS a ``BUFx4``, halfway from the driver to its slow loads. The repair at global route leaves the long
nets from the notch's port buffers to the command queue unbuffered, and once extracted they read up to 341 ps
(fourth pass). The post-route ECO then swaps threshold flavours only, for setup and
slew at SS and for hold in both modes at SS and FF, and moves no wire.

After detailed routing, filler cells are placed, the design is extracted with the kit's OpenRCX rules, and the
GDS is merged from the routed DEF, the kit's cell GDS and, at the top, the slice's own GDS. The kit ships no
layout for the fakeram and fakeregfile macros, so their cells stay empty in the GDS.

Slice views
-----------

The slice's LEF and its Liberty views for SS, TT and FF are written from the routed slice with its extracted
parasitics, one corner a session, from a copy of the SDC without ``set_driving_cell``. Written with several corners
loaded, the fast view would take the slow clock-to-output, and with the port driver in the SDC every arc would
carry the driver's delay. The TT session also reports the worst clock pin slew of the slice's registers, which
the specification holds to 60 ps.

Flow
----

The flow is plain Yosys and OpenROAD, one script a stage in ``flow/lib`` and the block's own files in
``flow/vpu_slice`` and ``flow/bluster_vpu``. Each stage writes one database in ``build/NAME/``: ``1_synth.v``,
``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``5_cts.odb``, ``6_1_grt.odb``, ``6_2_route.odb`` and
``6_final.odb``. A stage reruns when the content of one of its inputs changes, and of ``setup.tcl`` only the
sections up to that stage count.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``make synth-slice``, ``make synth-top``
     - synthesis at 1000 ps, flops mapped to ``DFFHQN``, cells counted in ``reports/synth_stat.txt``
   * - ``make place-slice``, ``make place-top``
     - floorplan, scan swap, power grid, global placement, spare cells, feedthrough buffers (slice), scan
       stitching, repair, detailed placement
   * - ``make cts-slice``, ``make cts-top``
     - clock tree, memory clock pins, repair of setup and hold with propagated clocks
   * - ``make route-slice``, ``make route-top``
     - global routing with repair, then detailed routing
   * - ``make final-slice``
     - filler cells, ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``, timing
       reports at SS and FF, and the slice's LEF and Liberty views
   * - ``make final-top``
     - the same for the top, with the slice's GDS merged in
   * - ``make layout``
     - both levels to GDS, and ``runs/vpu_slice.png`` and ``runs/bluster_vpu.png``
   * - ``make check-slice``, ``make check-top``
     - ``scripts/check_floorplan.tcl`` on the placed database

The flow stops on an endpoint that ``check_setup`` finds unconstrained, a pattern in an SDC that matches nothing,
a macro that overlaps another or leaves the core, and a supply pin or grid shape that is not connected. Runs use 8
threads.
