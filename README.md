# Bluster-VPU

Bluster-VPU is the 256-bit scratchpad vector engine of an automotive ADAS SoC, built in ASAP7 for 1.0 GHz.
Vectors sit at any byte address of an 8 KiB scratchpad, interleaved eight bytes wide across four identical
hardened slices (`vpu_slice`), and every command streams over them in 32-byte groups, one group per cycle. The
top level (`bluster_vpu`) holds the command queue, the sequencer with its hazard check and write slot table, the
source and result rotators, a double-buffered DMA with an AXI4 128-bit manager, and an AXI4-Lite register port
on the 500 MHz control clock.

![Placed top level](runs/bluster_vpu_place.png)

The placed top level: the four slices (dark blue), the staging buffers and the command queue macro (grey), top
cells (green), flops (blue) and buffers (yellow). The notch at the north-east corner is left for the scalar core.

## Documents

- `doc/interface.rst`: ports, command set, registers, timing, resets, and every case where requests meet.
- `doc/plan.rst`: hierarchy, memories, clocking, pipeline, issue rules, DMA.
- `doc/floorplan.rst`: outlines, macro and pin placement, power grid and slice port budgets, derived.
- `doc/design_review.rst`: the review findings, their fixes and the run that covers each.
- `doc/bus_plan.rst`: every crossing's width, layers, repeaters, stations and worst flat slack.
- `doc/integration.rst`: what chip integration needs to place and connect the engine.
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something.

## Targets

Figures are from the runs named. Layout figures rest on typical-only SRAM views, so they are estimates. The
design is not signed off. The slice is: after the post-route ECO its whole `signoff run` gave SIGNOFF PASS
(`runs/slice_eco.rst`). The top's first whole run (SIGNOFF FAIL) was made on a route stopped after four passes
with 3,446 markers, and its failures stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | slice +9.2 ps; top -7.6 ps (10 endpoints) | sign-off, `runs/slice_eco.rst` (flow of 0683534) and `runs/top_first_pass.rst` (9fc1e97) |
| Hold at SS and FF, 8 ps | slack >= 0 | slice +7.0 ps; top -6.3 ps at FF and -5.1 ps at SS in func, -47.4 ps in shift | same |
| ALU issue to scratchpad write | <= 12 cycles | 11 | bench `test=workload`, RTL, 647f567 |
| MUL and DOT issue to write | <= 14 cycles | 13 | bench `test=workload`, RTL, 647f567 |
| Stream of unaligned 1 KiB ALU commands | >= 32 bytes per cycle | 32.0 | sign-off bench, both whole runs above |
| int8 DOT rate | >= 4 x `MUL_LANES` MACs per cycle | 32.0 at `MUL_LANES` = 8 | same |
| `MUL_LANES` | 4 to 8 | 8 | same |
| Slice utilization | 52% at RTL freeze | 51.2% at synthesis, 54.0% placed, 55.9% routed | `make measure-targets`, `runs/slice_second_signoff.rst` |
| Channels between slices | <= 12 um | 10.044 (S2 to S3), 10.8 (S1 to S2) | `make measure-targets` on the routed top, `runs/own_checks_routed.rst` |
| SLVT share of cells | <= 28% | slice 0.1% (18 cells), top 7.7%, all 2.7% | same |
| Static IR drop | top 2.5%, slice 0.5% per rail | slice 0.25%, top 2.54% (VDD) and 2.75% (VSS) at the bump map's pads, both 2.99% against 3% | sign-off `ir`, both whole runs; `make measure-targets` |
| Clock slew at TT, port-register skew | 60 ps, 50 ps | slice 26.3 ps and 38.1 ps, top 45.3 ps and 49.1 ps | sign-off `clocks`, both whole runs |
| Cells, slice | planned 22,000 (ceiling 44,000) | 13,666 at synthesis, 15,299 placed | `make synth-slice`; sign-off `size` |
| Cells, top's own logic | planned 17,000 (ceiling 34,000) | 29,499 at synthesis, 32,246 placed, 4,502 flops in six scan chains | `make synth-top`; `runs/top_first_pass.rst` |
| Function | bench passes, mutants caught | 9 runs pass, and on both levels' netlists; mutants: top 96.7% of all and 100% of control, slice 96.7% and 85%; coverage 100% of lines, 99.5% of branches at the top | sign-off bench, gatesim, mutants and coverage in both whole runs |
| Scan | every chain shifts, <= 1,000 flops a chain | 22 chains shift through the final netlists, 205 to 751 flops | `make scan-shift`, `runs/own_checks_routed.rst` |
| Four-state reset | no control output unknown | 15 of 15 known in RTL and final netlists | `make reset-xcheck reset-xcheck-netlist`, same |

## Status

The RTL, the testbench and the flow to GDS are complete for both levels at full size, with `MUL_LANES` = 8, the
largest value allowed. The slice came out at 13,666 cells against the plan's 22,000: its eight lanes,
multipliers and port registers need no more, so the slice is 75.6 um square instead of 85 um for 52%
utilization. The top's own logic came out at about 29,500 cells against 17,000, mostly in the crossing
registers of the spine (256-bit RI, RO, WI and WO stages) and the three 256-bit rotators, which the kit maps to
about two cells a multiplexer. All levels together hold about 93,000 placed cells and 19 macros against the
plan's 105,000.

Open, in the order they will be worked:

- Top routing. The router leaves 3,446 markers, nearly all in the pin field of the staging buffers, where
  `fakeram7_64x256` has a pin on every M4 track (`runs/top_first_pass.rst`). The floorplan needs a routing
  keep-out along their pin edges. Routing, lvs, drc and electrical at the top wait for that.
- Timing after routing at the top: setup -7.6 ps and hold down to -6.3 ps in func. The post-route ECO stage
  (`flow/lib/eco.tcl`), which swaps threshold flavours without moving a wire, closed the slice and now runs at
  both levels, but repairs no hold. The flow does not repair hold in shift mode either, where the top misses by
  up to 47 ps on its AXI4-Lite and control reset inputs.
- IR drop at the top: 2.75% against 2.5% at the command queue macro, which needs M5 straps over it as the slice
  has over its banks.
- The top of this pass was placed and routed on the slice's views from before the slice's ECO, and its GDS holds
  that earlier slice. Its next build starts from its floorplan on the current views. The slice's routed
  database predates the last change to `flow/lib/route.tcl`, which does not touch the slice, so make will route
  the slice again (`runs/slice_eco.rst`).
- Mutants that survive because no port stimulus can show them: top 17 (one bank macro written on the falling
  edge: the same write half a cycle early, seen only by a read of the same row at that edge, which the hazard
  check or the free DMA order excludes), slice 22 and 96 (the EX2 clock gate always open, power only), slice
  106 (the result register not clocked during reset, reloaded before any use) and slice 92 (the DOT last flag
  stuck, masked by the issue order).

## RTL freeze

The RTL is frozen at commit c0c91c5, the last change to `rtl/` and `macros/`. The runs of this pass called for
no RTL change: their failures were in the flow, and the surviving mutants listed under Status have no port
stimulus that can show them. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

The outline at freeze, measured by `make measure-targets` on the frozen placement (`build/vpu_slice/4_place.odb`,
flow of edfe39d, `runs/slice_second_signoff.rst`):

| Figure | Value |
|---|---|
| Slice outline | 75.6 x 75.6 um, core 73.44 x 73.44 um (280 rows) |
| Slice utilization, cells and banks over the core | 51.2% at synthesis, 54.0% after placement |
| Top outline | 285.444 x 187.92 um less the 79.92 x 101.52 um notch |
| Die area | 45,527 um2 (53,641 um2 for the rectangle that holds the notch) |

The slice side was set at synthesis for 52%. Held to 52% of its placed area instead, the slice would be
77.22 um (286 rows), and the outline formulas of `doc/floorplan.rst` with today's channels would give a die of
about 46,700 um2. That outline has not been built.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys (with its built-in
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with the floorplan check and `signoff run --early`, and `signoff run --early` on the synthesized top |
| `make bench` | the testbench runs on the RTL through `signoff` |
| `make place-slice`, `make place-top` | synthesis, floorplan, power grid and global placement of one level |
| `make final-slice`, `make final-top` | clock tree, routing, post-route ECO, GDS and views of one level |
| `make bump-sources` | the top's bump source points for the drop analysis, written into `signoff/bluster_vpu.toml` |
| `make own-checks` | scan shift, four-state reset, flat timing and target measurements |
| `make latency` | the final netlists of both levels run ALU, MUL and DOT commands, and the issue to write latency is checked against its bound |
| `make bus-plan` | the bus plan's table (`doc/bus_plan_table.rst`) from both routed levels and the flat timing reports |
| `make handoff`, `make pin-map` | the views for chip integration under `build/handoff/` (GDS, netlists, SPEF, SDC, LEF, Liberty, budgets), and the pin tables of `doc/integration.rst` |
| `make signoff` | every level to GDS, a whole `signoff run` of each, the own checks, then the hand-off targets above (hours) |
| `make pictures` | the layout pictures under `runs/` |

`build/` holds every generated file and can be removed at any time.
