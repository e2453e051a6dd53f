# Bluster-VPU

Bluster-VPU is the 256-bit scratchpad vector engine of an automotive ADAS SoC, built in ASAP7 for 1.0 GHz.
Vectors sit at any byte address of an 8 KiB scratchpad, interleaved eight bytes wide across four identical
hardened slices (`vpu_slice`); every command streams over them in 32-byte groups, one group per cycle. The top
level (`bluster_vpu`) holds the command queue, the sequencer, the source and result rotators, a double-buffered
DMA with an AXI4 128-bit manager, and an AXI4-Lite register port on the 500 MHz control clock.

![Routed top level](runs/bluster_vpu_final.png)

The routed top level of release 1.1: the four slices (dark blue), the staging buffers and the command queue
macro (grey), the spine's cells (green), flops (blue) and buffers (yellow). The notch at the north-east corner is
left for the scalar core.

`doc/` holds the interface, the plan, the floorplan with its reasons, the integration notes and the bus plan;
`runs/` holds the runs table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each
run that decided something.

## Releases

| Release | Commit | Build |
|---|---|---|
| 1.0 | 6394e26 | `make -j 2 signoff` from a clean checkout, 91 minutes (`runs/release_run.rst`) |
| 1.1 | 1e2c2ab | `make -j 2 signoff` from a clean checkout, 101 minutes (`runs/release_1_1.rst`, Clean run) |

Both were built with the flow's 8 threads and `signoff` on 6 cores. Each gave `SIGNOFF PASS` at both levels
with the locked limits compared, `signoff run --release` passed at both levels, and the own checks and the
hand-off passed. Release 1.1 changed the flow alone; no file under `rtl/` or `macros/` changed, and the bench
and the model are as at release 1.0.

## Targets

Figures from each release's clean run: `release_run` at 6394e26 and `release_1_1_clean` at 1e2c2ab
(`runs/runs.csv`). Layout figures rest on typical-only SRAM views, so they are estimates.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | >= 0; 1.1: top >= +20 ps | slice +12.5, top +5.1 ps | slice +5.4, top +25.0 ps |
| Hold at SS and FF, func and shift, 8 ps | >= 0; 1.1: >= +5 ps | slice +5.3 (FF); top +2.1 (FF), +23.2 ps (SS) | slice +5.4 (FF), +20.0 (SS); top +6.2 (FF), +10.7 ps (SS) |
| ALU, MUL and DOT issue to write | <= 12, 14, 14 cycles | 11, 13, 13 | 11, 13, 13 |
| 1 KiB unaligned ALU stream; int8 DOT | >= 32 B, >= 32 MACs a cycle | 32.0 B, 32.0 MACs | 32.0 B, 32.0 MACs |
| Die area, top | goal <= 53,641 um2 | 53,641 um2 box, 45,527 um2 outline | same outline |
| Channels between slices | <= 12 um | 10.044, 10.8 um | 10.044, 10.8 um |
| SLVT share of cells | <= 28% | slice 0.2, top 8.8, all 3.2% | slice 0.1, top 7.6, all 2.7% |
| Static IR drop, VDD and VSS | top 2.5%, slice 0.5% | top 2.27, 2.28%; slice 0.25, 0.18% | top 2.28, 2.29%; slice 0.28, 0.21% |
| Clock slew at TT; port-register skew | 60 ps; 50 ps | slice 24.5, 40.1; top 24.4, 22.7 ps | slice 50.2, 30.2; top 24.3, 37.0 ps |
| Worst data slew and load, top | 320 ps, 23.04 fF | 314.0 ps, 17.78 fF | 312.9 ps, 15.66 fF |
| Routing, LVS, DRC | 0 | 0 at both levels | 0 at both levels |
| Placed cells; wire | slice 44,000, top 34,000 | 15,293, 32,613; top 373,090 um | 15,267, 32,368; top 382,066 um |
| Power on the workload (TT) | none set | 220.3 mW | 220.9 mW |
| Function, scan, reset, flat timing | pass; chains shift; outputs known; slack >= 0 | passed | passed; flat worst setup +27.6, hold +8.8 ps |

## Status

Closed in release 1.1, each at its cause (`runs/release_1_1.rst`):

- Placer weights: input ports that load nothing before scan stitching (13 at the top, the slice's 4 scan inputs)
  held the placer's worst slack at -800 and -500 ps; they are out of timing for global placement alone.
- The sequencer's issue path (+5.1 to +25.0 ps): early register clusters get a leaf-size clock buffer.
- Hold at the command queue's write data: its clock buffer stands beside the buffer whose net it shares, the
  macro has the 20 ps memory hold margin, and the last setup pass keeps the size of hold buffers on those paths.
- Port budgets: the top reads the SDC again once the parasitics are in, as sign-off does.
- The ECO's router checker markers: false markers on the checker's tile edges, which `routing` leaves out.

Open:

- Smallest margins: the slice's setup +5.4 ps (a feedthrough budget) and hold +5.4 ps at FF; the slice still
  reads the SDC before the parasitics, as does the clock tree stage at both levels. The top's port-register
  skew is 37.0 ps of 50, the slice's clock slew 50.2 ps of 60.
- The sequencer's cells stay where the placer puts them, mostly west of the spine; a region for them made the
  placer diverge in release 1.0.
- Mutants that no port stimulus can show: top 17 (a bank written on the falling edge, seen only by a read of the
  same row at that edge), slice 22 and 96 (the EX2 clock gate always open), slice 106 (the result register not
  clocked during reset), slice 92 (the DOT last flag stuck, masked by the issue order).
- Layout figures rest on typical-only SRAM views.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` counts), and
Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

`make ci` is the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
slice through placement with `signoff run --early`, and `signoff run --early` on the synthesized top.
`make signoff` builds both levels to GDS, signs off each, then runs the own checks (`make own-checks`) and the
hand-off (`make latency bus-plan handoff pin-map`). `make place-top`, `make final-top` and their `-slice` forms
run one level; `make pictures` draws the pictures under `runs/`. `build/` holds every generated file.
