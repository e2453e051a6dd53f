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
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something.

## Targets

Figures are from the runs named, on the commit named. Layout figures rest on typical-only SRAM views, and those
from placement on ideal clocks and estimated parasitics, so they are estimates. Nothing is signed off yet: the
slice's first whole `signoff run` failed six checks, and the top has had none.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | slice +7.9 ps routed and extracted (sign-off), +34.7 ps placed; top +20.1 ps after global placement | `runs/slice_first_signoff.rst`; `make place-slice` in the CI run of 5ef5146; `make place-top` on 5ef5146 with the slice views of its clock tree stage (`runs/runs.csv`, row `top_place_5ef5146`) |
| Hold at SS and FF, 8 ps | slack >= 0 | slice -0.19 ps at FF on one scan input, +12.0 ps at SS; top not measured | `runs/slice_first_signoff.rst` |
| ALU issue to scratchpad write | <= 12 cycles | 11 | bench `test=workload`, RTL, 647f567 |
| MUL and DOT issue to write | <= 14 cycles | 13 | bench `test=workload`, RTL, 647f567 |
| Stream of unaligned 1 KiB ALU commands | >= 32 bytes per cycle | 32.0 | `signoff run --only bench`, CI run of 5ef5146 |
| int8 DOT rate | >= 4 x `MUL_LANES` MACs per cycle | 32.0 at `MUL_LANES` = 8 | same |
| `MUL_LANES` | 4 to 8 | 8 | same |
| Slice utilization | 52% at RTL freeze | 51.6% at synthesis, 53% placed | `make place-slice`, 5ef5146 |
| Channels between slices | <= 12 um | 10.04 (S2 to S3), 10.8 (S1 to S2) | `make measure-targets` on the global-routed top, `runs/own_checks.rst` |
| SLVT share of cells | <= 28% | slice 0.2%, top 8.7%, all 3.1% | same |
| Static IR drop | top 2.5%, slice 0.5% per rail | slice 0.92% (VDD), 0.71% (VSS); top not run | `runs/slice_first_signoff.rst` |
| Cells, slice | planned 22,000 (ceiling 44,000) | 13,825 at synthesis | `make synth-slice`, 5ef5146 |
| Cells, top's own logic | planned 17,000 (ceiling 34,000) | 29,435 at synthesis, 4,502 flops in six scan chains | `make synth-top`, 5ef5146 |
| Function | bench passes, mutants caught | 9 runs pass; mutants: top 29 of 30 and 20 of 20, slice 29 of 30 and 17 of 20; coverage 100% of lines, 99.4% of branches | CI run of 5ef5146 |

## Status

The RTL, the testbench and the flow through placement are complete for both levels at full size, with
`MUL_LANES` = 8, the largest value allowed. The slice came out at 13,825 cells against the plan's 22,000: its
eight lanes, multipliers and port registers need no more, so the slice is 75.6 um square instead of 85 um for
52% utilization. The top's own logic came out at about 29,600 cells against 17,000, mostly in the crossing
registers of the spine (256-bit RI, RO, WI and WO stages) and the three 256-bit rotators, which the kit maps to
about two cells a multiplexer. All levels together hold about 85,000 cells and 19 macros against the plan's
105,000.

Open, in the order they will be worked:

- The slice is routed (0 DRC markers) and has had one whole `signoff run`: SIGNOFF FAIL, with 22 checks passed
  (drc, lvs, equiv, rtl, routing, power among them) and gatesim, electrical, slack, clocks, ir and record
  failed (`runs/slice_first_signoff.rst`). The gatesim failure is fixed in the RTL and gatesim passed again on
  the same layout; the other failures stand in `signoff/pending`.
- The top's clock tree and routing are in progress (`runs/top_clock_tree.rst`); it has had no whole run.
- The own checks (`make own-checks`: scan shift, four-state reset, flat timing, target measurements) were seen
  to fail on bad inputs (`runs/own_checks.rst`). The reset check passes on the RTL and the slice's chains shift
  on its routed netlist; the rest waits for the routed top. Static IR drop has no own script, since `signoff`'s
  `ir` check measures each level against its share.
- Mutants that survive because no port stimulus can show them: top 17 (one bank macro written on the falling
  edge: the same write half a cycle early, seen only by a read of the same row at that edge, which the hazard
  check or the free DMA order excludes), slice 22 and 96 (the EX2 clock gate always open, power only), slice
  106 (the result register not clocked during reset, reloaded before any use) and slice 92 (the DOT last flag
  stuck, masked by the issue order).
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
| `make final-slice`, `make final-top` | clock tree, routing, GDS and views of one level |
| `make own-checks` | scan shift, four-state reset, flat timing and target measurements |
| `make signoff` | every level to GDS, a whole `signoff run` of each, then the own checks (hours) |
| `make pictures` | the layout pictures under `runs/` |

`build/` holds every generated file and can be removed at any time.
