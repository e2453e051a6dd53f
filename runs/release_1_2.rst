Release 1.2: spare cells and the slice's margins
================================================

Release 1.1 (1e2c2ab) had no spare cells, so a logic fix after tape-out would have needed new base layers at
either level. Its smallest margins were the slice's: setup +5.4 ps on the feedthrough budget ``ft_res_in[0]`` to
``ft_res_out[0]`` and hold +5.4 ps at FF on ``wr_in[0]`` to a bank's ``wmask_in``. The slice read its port budgets
before the parasitics, and its clock slew at TT had gone from 24.5 ps (release 1.0) to 50.2 ps. This pass changed
the flow alone: no file under ``rtl/``, ``macros/``, ``tb/`` or ``model/`` changed, and ``signoff lock`` passed
on the lock of release 1.1.

Every run used the flow's 8 threads on the 15-core machine. Figures "read outside the flow" come from a scratch
OpenROAD session on the named database with one corner loaded and the sign-off SDC read as sign-off reads it.

Baseline
--------

The flow files of 599bda9 are those of 1e2c2ab, so the clean run ``release_1_1_clean`` (``runs/release_1_1.rst``,
Clean run) is the baseline through every stage. Its slice: +36.0 ps after placement, +19.8 ps (hold +6.8 ps at
FF) after the clock tree, +18.8 ps and hold +10.2 ps at FF at global route with no overflow and 175,754 um of
wire, and +5.4 ps at SS and +8.3 ps of hold at FF at its final report. A rebuild of the slice at 6394e26 (release
1.0) through the clock tree served for item 3.

1. Spare cells
--------------

The plan is in *Spare cells* (``doc/spares.rst``). Groups are inserted after global placement
(``flow/lib/spares.tcl``), before scan stitching, so that the spare flops are chained with the others. Two faults
showed in the first runs at the top, both on the spare flops:

- Their ``SE`` pins went on the ``scan_en`` port's own net, which global placement had already buffered, and had
  1.6 ns of slew there (``place_electrical.rpt``). Each spare flop now takes ``SE`` from the nearest flop.
- Three chains ended on spare flops in the far east groups, 170 um from ``scan_out[3:5]``, and ``repair_design``
  in the placement session left those nets unbuffered::

      spare_11_sdfhx1_11/QN                 320.00  589.02 -269.02 (VIOLATED)
      scan_out[5] (output)                  420.00  550.07 -130.07 (VIOLATED)

  A new session on the same database found 7 slew violations and buffered them. Placement is therefore two
  sessions: ``flow/lib/place.tcl`` through scan stitching and port buffers, then ``flow/lib/place_repair.tcl``
  for repair and detailed placement. The top then read +18.0 ps after placement, as in the baseline.

Measured by ``make spares`` on the final databases: slice 22 groups (15 on the grid, 3 at control logic, 4 for
coverage), 286 cells, 1.83% of cells and 1.68% of cell area, every register within 16.2 um of each kind; top 27
groups (12, 8, 7), 351 cells, 1.07% and 0.94%, within 37.8 um (1.08% of cells after item 5). ``scripts/spares.tcl``
failed as it should with a reach of 10 um on the slice (``spares: FAIL a register lies farther than 10 um from a
spare``), and ``scripts/spare_nearest.tcl`` failed on ``u_mul.no_such_reg`` (``spare_nearest: no instance
u_mul.no_such_reg``).

The top's ECO buffer stage then stopped in its incremental route with ``[ERROR DRT-1231] Pin
u_spine.rot_b_pipe\[1\]\[4\]_reg/SE does not have access point``, 40 um from every new buffer. A second route in
the same session ended with 49 markers. The stage now writes such pins to a file and make runs it once more in a
new session, in which their nets lose their wires ahead of the route: that route ended with 0 markers.

2. Port budgets with the parasitics in
--------------------------------------

Both levels now read the SDC again once the parasitics are in, from the clock tree stage on
(``port_reference_with_parasitics`` in the slice's ``setup.tcl``, and ``flow/lib/cts.tcl`` and
``flow/lib/global_route.tcl``). Read outside the flow, with the SDC read before and after the estimate on the
same database:

.. list-table::
   :header-rows: 1

   * - Database
     - Read before the parasitics
     - Read with them
   * - Release 1.1 slice, global route
     - reference ``alu_pipe[1]_reg``, hold +10.2 ps at FF, setup +18.8 ps at SS
     - ``bank_b[3]_reg``, hold +8.6 ps at FF, setup +18.8 ps
   * - Release 1.2 slice, clock tree
     - ``bank_a[7]_reg``, hold -4.6 ps at FF, setup -6.4 ps at SS
     - ``src_out[68]_reg``, hold -4.6 ps, setup +14.0 ps

Read before the parasitics, release 1.1's slice repaired hold at global route against a reference that gave
1.6 ps more hold at FF than sign-off's, and the clock tree stage repaired setup against one that read 20 ps
worse than sign-off's at SS.

3. The slice's clock slew at TT
-------------------------------

Sign-off of release 1.1 read ``50.174 ps (at most 60), ctl[7]_reg/CLK``. Read outside the flow at TT on the
routed slice, that pin hangs on ``clknet_2_2_0_clk_regs``, driven by ``clkbuf_2_2_0_clk_regs`` (``BUFx12``) at
(50.5, 64.0), with 13 loads: two leaf buffers and the two memory clock buffers of ``u_bank_a1`` and ``u_bank_b1``
west of the banks' right edge, seven leaf buffers to the east, a dummy load and ``ctl[7]_reg`` itself, the only
register on the net. The net runs 39 um west, and its slew was 30.1 ps at the driver, 50.2 ps at ``ctl[7]_reg``
and 54.1 ps at its west end.

Cause: the tree builder balances its branches by sink count. In release 1.0 the slice had 132 flops west of
x = 29 um after the clock tree, 14 leaf buffers there, and two of the four level-2 branch buffers at x = 30 um.
Release 1.1's placement (its placer weights, item 1 of that release) left 69 flops and 3 leaf buffers there, so
all four branch buffers went east of x = 42 um, and the west clusters hang at the end of a long level-2 net. The
builder left ``ctl[7]_reg`` as a cluster of one straight on that net, 30 ps before the registers' mean at SS.

Fix: the top's sink balance (``flow/lib/clock_balance.tcl``) now runs in the slice too, so that a register net of
the ungated tree more than 20 ps before the mean gets a ``BUFx8`` of its own. A move of far loads to a copy of
their driver was tried first and dropped: it loaded the level-1 net, clocked the ungated registers 20 ps later
and cost the ``res_out`` paths as much at global route.

In the release 1.2 build the balance gave two early nets a ``BUFx8`` each (2 registers 37.2 ps and 1 register
42.1 ps before the mean at SS), and sign-off read ``22.573 ps (at most 60), u_dot_acc.acc[3]_reg/CLK; 0 of 848
pins over``. The banks' clock pins still read about 48 ps at TT; they are macro pins, which that check does not
count.

4. The slice's two smallest margins
-----------------------------------

``ft_res_in[0]`` enters at the back edge (x = 0, y = 16.4 um) and ``ft_res_out[0]`` leaves at the front edge
(x = 75.3 um) at the same height. In release 1.1 its one buffer (``_24937_``, ``BUFx2``) stood at (74.0, 15.1),
beside the output, so the budget's ``BUFx2`` driver carried the whole wire across the banks::

     1   23.4849    0.1918    0.0928    0.6874 ^ ft_res_in[0] (in)
     1   10.3213    0.0698    0.0704    0.7578 ^ _24937_/Y (BUFx2_ASAP7_75t_L)

The placer sees two equal two-pin nets and may leave a feedthrough buffer anywhere between its pins. After
global placement each feedthrough buffer now moves to the first free point inward from its input pin, clear of
the macros' halo, and becomes a ``BUFx4f`` (``flow/lib/feedthroughs.tcl``). Left at ``BUFx2``, the buffer of
``ft_opd_out[50]`` drove the crossing at 178 ps of slew and +17.9 ps at global route, and ``BUFx4f`` there read
+46.0 ps.

The hold path from ``wr_in[0]`` to ``u_bank_a1.u_macro/wmask_in[2]`` ended at the bank's clock, which arrived
48 ps after the reference register at FF: its memory clock buffer hung on the west end of the same level-2 net
as item 3. The slice's ECO now keeps 10 ps of hold and 15 ps of setup (2 and 5 before), and its repair caps
fanout at 40, since a ``BUFx10`` that drove 58 mux selects had 325 ps of slew at FF after routing in the first
full run of this release.

Sign-off of the slice: setup +17.7 ps at SS (``opd_b[40]_reg`` to ``res_out[32]_reg``), ``ft_res_in[0]`` to
``ft_res_out[0]`` +94.0 ps read outside the flow, hold +10.3 ps at FF (``u_alu.decode[4]_reg`` to
``u_alu.decode[8]_reg``) and +24.0 ps at SS in both modes.

5. The top's port-register skew
-------------------------------

The first full build of this release (``release_1_2``, 0b354d1) read 46.9 ps of port-register skew at SS in func,
against 50 ps, where release 1.1 had 37.0 ps: ``m_axi_araddr[22]_reg/CLK at 0.497, mean 0.45``. Read outside the
flow on its routed top at SS, that register hung on leaf buffer ``clkbuf_leaf_435_clk_regs`` at (6.6, 2.2), one
of 28 leaf buffers at x = 2 to 46 um on the net of ``clkbuf_5_1_0_clk_regs``, which stood at (80.1, 29.2). That
net carried 44.1 fF at 56.6 ps of slew, and the leaf buffer took 96.5 ps against 38 ps on the other branches::

    28   44.1   56.6   28.4 1365.7 ^ clkbuf_5_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    10    5.8   24.1   96.5 1462.3 ^ clkbuf_leaf_435_clk_regs/Y (BUFx8_ASAP7_75t_L)

In release 1.1 the same corner's level-5 buffer stood at (21, 16) among its leaves, and the tree's root at
x = 102 um, against 130 um in the first 1.2 build. Cause: the tree builder lays its H-tree over the bounding box
of its sinks, which ran from x = 2 to 202 um in release 1.1 and from x = 2 to 259 um in the first 1.2 build. The
extra 57 um are two spare flops of the top's grid at x = 258 um (``spare_9_sdfhx1_11`` and
``spare_10_sdfhx1_11``), east of every register; four more stand east of x = 202 um.

Fix (``flow/bluster_vpu/clock.tcl``): the top's spare flops are taken off ``clk`` before the tree is built, and
afterwards each is hung on the leaf net of its nearest register of the ungated tree. The six east of the slices lie
21 to 67 um from that register; the distant-register pass hangs five of them on three ``BUFx4`` of their own. The
builder's sink region then ran from x = 2 to 203 um again. At the clock tree stage, read outside the flow with
placement parasitics at SS, ``m_axi_araddr[22]_reg`` was clocked 1.8 ps after ``ar_addr[9]_reg``, the register
nearest the mean; on the first build's routed top, read with its extracted parasitics, the two were 51.5 ps apart.

The top alone was built again from the clock tree stage (``release_1_2_spare_clock``, ac5eb24). Sign-off read
``0.037214 ns (at most 0.05)`` at SS in func, now at ``u_axi.u_w_fifo.entry_q[0][83]_reg``, and 33.2 and 30.5 ps at
TT and FF. The clock slew at TT rose from 23.4 to 35.1 ps, on ``spare_6_sdfhx1_11``, which hangs on its leaf net 21
um from its nearest register, under the distant-register pass's 30 um. Setup went from +26.7 to +27.9 ps and hold at
FF from +6.4 to +6.5 ps. The largest port skew over both modes is now shift's 42.6 ps, against shift's 500 ps limit.
The global route's repair pass at FF in func ended at -16.6 ps of hold (-1.4 ps in the first build); after routing,
the ECO stage ended at +6.5 ps. The slice was not rebuilt.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Stage (flow figures unless named)
     - Release 1.1, slice
     - Release 1.2, slice
     - Release 1.1, top
     - Release 1.2, top
     - Release 1.2, top after item 5
   * - Placement, setup at SS
     - +36.0 ps
     - +48.1 ps
     - +18.0 ps
     - +26.1 ps
     - +26.1 ps (not rebuilt)
   * - Global route after repair, setup SS / hold FF, overflow
     - +18.8 / +10.2 ps, 0
     - +22.6 / +10.5 ps, 0
     - +18.0 / +9.2 ps, 0
     - +19.8 / +9.4 ps, 0
     - +20.8 / +9.3 ps, 0
   * - Detailed route markers
     - 0
     - 0
     - 0 after the fix pass
     - 0
     - 0
   * - Sign-off setup SS; hold FF, SS
     - +5.4; +5.4, +20.0 ps
     - +17.7; +10.3, +24.0 ps
     - +25.0; +6.2, +10.7 ps
     - +26.7; +6.4, +10.2 ps
     - +27.9; +6.5, +11.7 ps
   * - Clock slew TT; port skew
     - 50.2; 30.2 ps
     - 22.6; 9.4 ps
     - 24.3; 37.0 ps
     - 23.4; 46.9 ps
     - 35.1; 37.2 ps
   * - IR drop VDD, VSS
     - 0.28, 0.21%
     - 0.25, 0.17%
     - 2.28, 2.29%
     - 2.28, 2.30%
     - 2.28, 2.30%
   * - Placed cells; wire; power
     - 15,267; 151,392 um; 44.19 mW
     - 15,634; 153,643 um; 44.30 mW
     - 32,368; 382,066 um; 220.9 mW
     - 32,726; 382,486 um; 221.3 mW
     - 32,632; 383,115 um; 221.2 mW

Own checks and hand-off
-----------------------

``make own-checks`` on the release 1.2 build: every chain shifted (4 in the slice with 848 flops, 22 at the top
with 4,529 of the top's own), 15 of 15 control outputs known after reset on RTL and netlists, flat timing met in
both modes at SS and FF (worst setup +10.7 ps at the scan ports, worst hold +6.4 ps at the command and response
ports), SLVT 0.1% in the slice, 7.7% at the top and 2.7% over all levels, channels 10.800 and 10.044 um, IR drop
2.54% over both levels. The first ``measure-targets`` ran before the top's sign-off report existed and failed on
``build/signoff/bluster_vpu/report.json is missing``; run again after it, it passed. Then ``make latency bus-plan handoff
pin-map spares`` passed: latency 11, 13 and 13 cycles, 16 crossings with 16,668 stations, 25 hand-off files, 639
pins on 61 ports, and both spare tables.

After item 5 the same checks ran again on the rebuilt top (``make scan-shift reset-xcheck reset-xcheck-netlist
flat-timing spares layout``, then, after the top's sign-off, ``make measure-targets latency bus-plan handoff
pin-map``), and passed: 22 chains shift at the top, 15 of 15 outputs known, flat timing met in all four cases
(worst setup +30.4 ps and worst hold +8.0 ps, both at the command and response ports, at SS and at FF), SLVT 7.5%
at the top and 2.7% over all levels, IR drop 2.54% over both levels, latency 11, 13 and 13 cycles, 16,670
stations, 25 hand-off files, 639 pins on 61 ports, and the top's spares at 351 cells, 1.08% of 32,632 cells and
0.94% of 4,181.5 um2, every register within 37.8 um of each kind. Its ECO buffer stage routed clean at the first
attempt (0 markers), so this build did not take the stage's second, new-session route.

Clean run
---------

A first clean run came before item 5 (``release_1_2_clean_0b354d1``): a clone of 0b354d1 with no ``build/`` ran
``make -j 2 signoff`` (the flow's 8 threads and ``signoff`` on 6 cores, the Makefile's defaults) on the 15-core
machine, with the locked limits beside the clone, and ended with ``make rc=0`` in 118 minutes (``real
117m53.306s``). Both sign-off runs passed with the lock and the record compared (``record`` 18 of 18 items in the
slice, 19 of 19 at the top), so its figures were those of the first build: top setup +26.7 ps, hold +6.4 ps at FF;
slice setup +17.7 ps, hold +10.3 ps. Its ECO buffer stage stopped on ``DRT-1231`` at the pin of the first build
(``u_spine.rot_b_pipe[1][4]_reg/SE``), and the stage's second route, in a new session, ended with 0 markers.

The release's clean run (``release_1_2_clean``) followed the same steps on a clone of bad9ffa and ended with
``make rc=0`` in 114 minutes (``real 113m55.199s``)::

    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bluster_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared the locked limits and the record (18 of 18 items in the slice, 19 of 19 at the top). The final
databases and netlists of both levels are byte for byte those of the working build (the slice of 0b354d1 and the
top of ac5eb24; bad9ffa changed a comment only, and its clock tree database was byte for byte the same), and so
are the figures: top setup +27.9 ps at SS, hold +6.5 ps at FF and +11.7 ps at SS, port-register skew 37.2 ps at SS,
clock slew 35.1 ps at TT, IR drop 2.28% and 2.30%, 32,632 cells, 383,115 um, 221.2 mW; slice setup +17.7 ps,
hold +10.3 ps at FF, clock slew 22.6 ps. The ECO buffer stage routed clean at the first attempt. The own checks
and the hand-off printed the lines listed above: 26 chains shift, 15 of 15 outputs known after reset on RTL and
netlists, flat timing met in all four cases, SLVT 7.5% and 2.7%, channels 10.800 and 10.044 um, IR drop 2.54%
over both levels, latency within bounds for 5 of 5 commands, 16,670 stations, 639 pins, 25 hand-off files, both
spare tables passed.

On that build, ``signoff run signoff/vpu_slice.toml --release`` gave ``SIGNOFF PASS vpu_slice: 29 passed`` and
``signoff run signoff/bluster_vpu.toml --release`` gave ``SIGNOFF PASS bluster_vpu: 30 passed``, each in a
folder of its own.
