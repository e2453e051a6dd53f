Top: fourth pass, unused pins, distant registers, fanout and staging buffer hold
===============================================================================

The top was rebuilt from its floorplan on the slice of ``slice_fourth_pass.rst`` (its views unchanged) with the
flow of commit d503f5c (``make final-top``, 8 threads) and judged by ``signoff run signoff/bluster_vpu.toml -j 6``.

Causes and fixes
----------------

Each row of the third pass's ``signoff/pending`` was traced on the third pass's databases before this run:

- **routing and lvs, one short on M6** at S0's east edge. The routed ``res_in[200]`` had an M7 wire along the
  slice edge at x = 79.888 um, 32 nm inside S0, and a VIA67 at (79.888, 128.912) whose M6 landing overlapped the
  tip of S0's unused ``ft_res_out[1]`` (79.664 to 79.920 um on M6). The slices' 1,359 unused pins (feedthrough
  outputs at the chain ends of S0, S1 and S3, and two of S2) now get a routing obstruction on their layer, over the
  pin and 0.2 um beyond both ends, after the grid is built (``flow/bluster_vpu/pdn.tcl``).
- **clock slew, 74.4 ps at TT** on ``slice_rst_q[3]_reg``. A register far from every sink cluster is left on an
  upper tree net. After the tree is built, each register more than 30 um from its driver now gets a ``BUFx4``
  beside it, shared with such registers of the same net within 10 um (``flow/bluster_vpu/clock.tcl``). On this
  pass's tree that took 19 registers on 5 buffers: the reset flop (85.5 um) and 18 ``u_dma.pack_low_q`` registers
  44 to 52 um from their leaf buffers on the gated DMA clock.
- **slew, 22 pins at SS on one net.** Timing repair had left a ``BUFx24`` driving 84 loads over 10 x 20 um.
  Routed, its far loads saw 103 ps of wire delay and 313 to 345 ps of slew, and the worst setup path of the third
  pass ran through it. The flow now sets a fanout limit of 64 at the top for ``repair_design`` (a flow setting,
  not in the SDC); 52 nets of the third pass had more.
- **hold at FF, -6.2 ps** at ``u_dma.u_stage_b.u_macro/wd_in[59]``. The staging buffers are clocked by their own
  copy of a leaf buffer, about 38 ps after their writers at FF (259.8 against 222.0 ps), against a hold time of
  50 ps, and routing took up to 18 ps of hold from their write data against global route. Their inputs have about
  600 ps of setup slack, so the flow's constraints now give the 528 data, address and enable pins of the staging
  buffers a minimum delay of 20 ps, which OpenSTA adds to the hold requirement (the third pass's endpoint read
  -26.2 ps with it). Sign-off's SDC is unchanged.
- **slew after the hold passes.** A first build of this pass to global route had three pins over the limit at SS
  after the four repair passes, up to 362 ps on the 180 um wire from ``scan_in[4]``'s port buffer to its first
  flop. The last pass, setup at SS in func, now runs ``repair_design`` again ahead of setup repair, and each pass
  prints its slew and capacitance misses.
- **hold buffers in the staging buffers' escape field.** That first build inserted 2,318 ``BUFx2`` hold buffers
  at FF (1,394 in the third pass), 1,140 of them in the spine at x 80 to 100 um and y 40 to 80 um, where the
  staging buffers' pins escape (709 in the third pass). Its detailed route went 18,305, 5,894, 5,403 and 3,600
  markers over its first four passes, almost all in that field (11,719, 1,565, 1,072 and 23 in the third pass),
  and was stopped. The kit's list of cells not to use bars the HB delay cells with every ``*xp*`` cell. The
  hold passes may now use the R flavour of them: from this pass's clock tree database at FF, with placement
  parasitics, hold repair needed 3,590 ``BUFx2`` or 1,748 ``HB4xp67``.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Markers
     - Area (um2)
   * - placement
     - +21.3
     -
     -
     - 30,237
   * - clock tree
     - +18.4
     - -13.4 (SS, before the passes after global route)
     -
     -
   * - global route, after the hold passes (1,313 hold cells in func and 51 in shift at FF, 2 at SS) and the
       setup pass
     - +8.4
     - +10.3 (SS), +6.9 (FF, with the staging buffers' 20 ps counted)
     - overflow 0
     - 30,392
   * - detailed route (74 minutes on 8 threads)
     - -6.3
     - +9.4 (SS)
     - 1
     -
   * - ECO (18 setup swaps; no hold swap) and final report
     - +5.9
     - +9.4 (SS), +2.0 (FF)
     - 1
     - 30,536
   * - route fix stage (39 nets, 4 threads), then ECO (18 setup swaps) and final report
     - +6.0
     - +9.4 (SS), +2.2 (FF)
     - 0
     - 30,536

Routing lost 14.7 ps of setup against global route (49 ps in the third pass). The router went from 13,405
markers after its first pass to 1,817, 1,238, 61, 2 and 1, and kept one marker from its 6th pass to its last::

    violation type: Metal Spacing
        srcs: inst:u_slice0 net:u_spine.g_wr_out\[0\].write\[68\]
        bbox = (79.9200, 124.0960) - (79.9890, 124.1280) on Layer M6

It moved along S0's east edge from pass to pass (at y = 125.25 um in the 18th). That edge carries S0's
``wr_in`` pins on M4 and, on M6 right above them, S0's ``ft_wr_in`` pins, which the top ties off, so each
M4 pin has a tie net's M6 pin over it. The ECO left one pin over its slew limit at SS:
``u_cmd_queue.cp_data[17]_reg/D`` at 321.1 ps, on the 144 um wire from ``cmd_data[17]``'s port buffer, a
``BUFx2`` SLVT at the notch, to the command queue.

Sign-off
--------

``signoff run signoff/bluster_vpu.toml -j 6 --out build/signoff/bluster_vpu``, after ``make bump-sources`` (20 VDD
pads with 355 source points and 18 VSS pads with 324, as in the third pass). The run read the third pass's
``signoff/pending``, so slack, lvs and clocks failed only on their old rows ("nothing fails under the pending row
...: remove the row"), and record failed on the wire length, which the third pass had recorded::

    OPEN  electrical   11 of 13 items passed, 346 s
            fail slew/func/SS: 1 pins over; worst u_cmd_queue.cp_data[17]_reg/D 0.3211 ns (at most 0.32)
    OPEN  routing      5 of 6 items passed, 1069 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: inst:u_slice0 and
            u_spine.g_wr_out[0].write[68] at 79.954 124.112 um
    PASS  drc          3 of 3 items passed, 2766 s
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 3.7076e+05, recorded as 3.611e+05 (within 7.22e+03)
    SIGNOFF FAIL bluster_vpu (not signed off): 24 passed; failed: lvs, slack, clocks, record; open: routing,
    electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - slack
     - setup +3.6 ps (SS), hold -6.2 ps (FF, 2 endpoints)
     - pass: setup +5.9 ps (func, SS), hold +18.8 ps (SS) and +2.0 ps (FF, ``dma_rdata[25]_reg/SI``)
   * - clocks
     - clock slew 74.4 ps at TT, port skew 30.8 ps
     - pass: clock slew 29.3 ps at TT (``u_dma.pack_low_q[105]_reg``), port skew 33.7 ps (clk, SS) and 1.8 ps
       (clk_ctrl)
   * - routing, lvs
     - 1 short (2 router markers)
     - lvs pass; routing 1 spacing marker, no short or open
   * - electrical
     - 22 pins at SS on one net, worst 345 ps
     - 1 pin at SS, 321.1 ps against 320
   * - ir
     - 2.27% (VDD), 2.28% (VSS)
     - pass: 2.27% (VDD, S3), 2.28% (VSS, S2), against 2.5%
   * - drc
     - no judged marker
     - pass: no judged marker on the deck's 111 drawn windows of 551
   * - power
     - 220.2 mW
     - 220.3 mW at TT on ``test=workload``
   * - mutants, coverage
     - pass
     - pass: 29 of 30 (96.7%), control 20 of 20; lines 100%, branches 99.5%

The slack, lvs and clocks rows of ``signoff/pending`` are removed. The routing and electrical rows carry this
run's markers and causes. The record was renewed with
``signoff run signoff/bluster_vpu.toml --only power,slack,routing --record``.

Route fix
---------

The marker's net and the 38 nets with a pin within 1.5 um of it (S0's ``wr_in`` nets and the tie nets of its
``ft_wr_in`` pins) lost their wires and were routed again incrementally on the routed database
(``flow/lib/route_fix.tcl``), first in a scratch copy on 4 threads: 166, 50 and then 0 markers, in 64 minutes.
The script became the top's route fix stage, after ``route.tcl`` in the same make step and pinned to 4 threads
(commit 3475895). The scratch copy's database, made by the same script from the same database and report on the
same thread count, was put in place as that stage's output instead of being built a second time, and make ran
the ECO and the final stage on it: 18 setup swaps, setup +6.0 ps at SS, hold +9.4 ps at SS and +2.2 ps at FF,
and the same slew pin at 321.1 ps.

A second whole run, ``signoff run signoff/bluster_vpu.toml -j 6 --out build/signoff/bluster_vpu``, judged it
with the routing row still in ``signoff/pending``::

    OPEN  electrical   11 of 13 items passed, 392 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 721 s
    FAIL  routing      6 of 7 items passed, 791 s
            fail pending/*: nothing fails under the pending row bluster_vpu:routing: remove the row
    PASS  clocks       13 of 13 items passed, 802 s
    PASS  drc          3 of 3 items passed, 2968 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bluster_vpu (not signed off): 28 passed; failed: routing; open: electrical; not applicable:
    frozen, antenna, rebuilt, faults

Its figures: setup +6.0 ps (func, SS), hold +18.8 ps (SS) and +2.2 ps (FF), 0 router markers, no short or open,
clock slew 29.3 ps at TT, port skew 33.7 ps (clk, SS), drop 2.27% (VDD) and 2.28% (VSS), 220.3 mW, wire
370,763 um (within the record of the first run), and no judged DRC marker on the deck's 111 drawn windows.

The routing row is removed, so ``signoff/pending`` holds the slew pin alone.

Not done
--------

- The slew pin needs a buffer on its wire, so the ECO's flavour swaps cannot mend it. The route fix stage could
  take a ``repair_design`` ahead of its incremental route, which has not been tried.
- No ``make signoff`` ran from a clean checkout to the end. A clean clone of 4677f0b ran ``make signoff`` through
  the slice and was stopped in the top's detailed route, since its repair passes predate the HB cells. Its slice
  came out identical to the signed-off one: ``1_synth.v``, ``6_final.v``, ``6_final.def``, the LEF and the three
  Liberty views have the same SHA-256, and the SPEF differs only in its date line.
