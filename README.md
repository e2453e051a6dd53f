# Bluster-VPU

Bluster-VPU is the 256-bit scratchpad vector engine of an automotive ADAS SoC, built in ASAP7 for 1.0 GHz.
Vectors sit at any byte address of an 8 KiB scratchpad, interleaved eight bytes wide across four identical
hardened slices (`vpu_slice`); every command streams over them in 32-byte groups, one group per cycle. The top
level (`bluster_vpu`) holds the command queue, the sequencer, the source and result rotators, a double-buffered
DMA with an AXI4 128-bit manager, and an AXI4-Lite register port on the 500 MHz control clock.

![Routed top level](runs/bluster_vpu_final.png)

The routed top level of release 1.4: the four slices (dark blue), the staging buffers and the command queue
macro (grey), the spine's cells (green), flops (blue), buffers (yellow) and spare cells (magenta, drawn 0.5 um
larger). The notch at the north-east corner is left for the scalar core.

`doc/` holds the interface, the plan, the floorplan with its reasons, the integration notes and the bus plan;
`runs/` holds the runs table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each
run that decided something.

## Releases

| Release | Commit | Build |
|---|---|---|
| 1.0 | 6394e26 | `make -j 2 signoff` from a clean checkout, 91 minutes (`runs/release_run.rst`) |
| 1.1 | 1e2c2ab | `make -j 2 signoff` from a clean checkout, 101 minutes (`runs/release_1_1.rst`, Clean run) |
| 1.2 | bad9ffa | `make -j 2 signoff` from a clean checkout, 114 minutes (`runs/release_1_2.rst`, Clean run) |
| 1.3 | c8f7143 | `make -j 2 signoff` from a clean checkout (`runs/release_1_3.rst`, Clean run) |
| 1.4 | 72f1962 | the working build, stage by stage with the committed flow; no clean run, no `--release` run (`runs/release_1_4.rst`) |

Releases 1.0 to 1.3 were built with the flow's 8 threads and `signoff` on 6 cores, and gave `SIGNOFF PASS` at both
levels with the locked limits compared; `signoff run --release` passed at both levels, and the own checks and the
hand-off passed. Release 1.4 gave `SIGNOFF PASS` at both levels in its working build, with the lock compared and
the own checks and the hand-off passing. Releases 1.1 and 1.2 changed the flow alone: no file under `rtl/`, `macros/`, `tb/` or `model/`
changed. Release 1.2 adds spare cells at both levels for a metal-only change (`doc/spares.rst`). Release 1.3 is
such a change at the top: the register port answers SLVERR to writes to read-only registers, ERROR bit 3 records
refused writes, and CONFIG[31:24] reads the revision 0x01. It is built from 24 spares on release 1.2's routed top
(`make eco-top`, `eco/register_port.patch`), with M6 to M9 and V5 to V9 unchanged, and the slice untouched.
Release 1.4 mends the AXI4 link reset (the DMA engine hands nothing to the manager while the link is in reset, a
link reset ends a DMA command with a burst in flight, and the constant AXI4 address and length bits are tied) and
lays the top out again from its RTL, release 1.3's register port included. The slice is release 1.3's. The metal
ECO's scripts (`flow/lib/eco_*`, `flow/bluster_vpu/eco.tcl`, `flow/bluster_vpu/base/`, `eco/register_port.patch`)
stay in the tree outside the build and CI, and run with `make eco-top` at c8f7143.

## Targets

Release 1.3 figures come from its clean run `release_1_3_clean` at c8f7143, release 1.4 figures from its working
build `release_1_4` at 72f1962 (`runs/runs.csv`). Layout figures rest on typical-only SRAM views, so they are
estimates.

| Target | Limit | Release 1.3 | Release 1.4 |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | >= 0; top >= +20 ps; slice >= +10 ps | slice +17.7, top +27.9 ps | slice +17.7, top +25.6 ps |
| Hold at SS and FF, func and shift, 8 ps | >= +5 ps; slice >= +8 ps | slice +10.3 (FF), +24.0 (SS); top +6.5 (FF), +12.0 ps (SS) | slice +10.3 (FF), +24.0 (SS); top +6.0 (FF), +8.9 ps (SS) |
| Metal-only change | no cell added; M6 to M9, V5 to V9 held | 24 spares, 0 cells moved, removed or resized, 47 nets rerouted; M1 to M5 and V1 to V4 changed | not a metal-only change: the top is laid out again |
| ALU, MUL and DOT issue to write | <= 12, 14, 14 cycles | 11, 13, 13 | 11, 13, 13 |
| 1 KiB unaligned ALU stream; int8 DOT | >= 32 B, >= 32 MACs a cycle | 32.0 B, 32.0 MACs | 32.0 B, 32.0 MACs |
| Die area, top | goal <= 53,641 um2 | 53,641 um2 box, 45,527 um2 outline | the same outline |
| Channels between slices | <= 12 um | 10.044, 10.8 um | 10.044, 10.8 um |
| SLVT share of cells | <= 28% | slice 0.1, top 7.5, all 2.7% | slice 0.1, top 7.0, all 2.5% |
| Static IR drop, VDD and VSS | top 2.5%, slice 0.5% | top 2.28, 2.30%; slice 0.25, 0.17% | top 2.28, 2.30%; slice 0.25, 0.17% |
| Clock slew at TT; port-register skew | 60 ps, slice <= 30 ps; 50 ps | slice 22.6, 9.4; top 35.1, 37.2 ps | slice 22.6, 9.4; top 31.7, 20.7 ps |
| Worst data slew and load, top | 320 ps, 23.04 fF | 312.9 ps, 15.79 fF | 316.3 ps, 17.62 fF |
| Routing, LVS, DRC | 0 | 0 at both levels | 0 at both levels |
| Placed cells; wire | no bar | 15,634, 32,632; top 383,720 um | 15,634, 32,693; top 378,990 um |
| Spare cells; farthest register from an unused spare of each kind | slice 20 um, top 40 um | slice 286, 16.2 um; top 327 unused, 68.6 um | slice 286, 16.2 um; top 364, 35.3 um, none used |
| Power on the workload (TT) | none set | 221.2 mW | 221.2 mW |
| Function, scan, reset, flat timing | pass; chains shift; outputs known; slack >= 0 | passed; flat worst setup +35.6, hold +9.6 ps | passed; flat worst setup +38.1, hold +8.9 ps |

## Status

Closed in release 1.4 (`runs/release_1_4.rst`):

- The AXI4 link reset: a DMA command taken while the link is in reset runs once it is out, a link reset ends a
  command with a burst in flight with the error bit, and the constant AXI4 address and length bits are tied.
  `test=link_reset` and the four-state reset check failed on release 1.3's RTL and pass.
- The top's func hold repair keeps its buffers off nets within 300 ps of setup at SS and gives memory inputs on
  such nets a branch of their own, which took the global route's setup from -22.7 to +24.2 ps.

Open:

- Release 1.4 has no clean run and no `--release` run; its figures come from the working build.
- The top's worst data slew is 316.3 ps of 320 at SS (`place3023/Y`).
- The top's clock slew at TT is 31.7 ps of 60, at a spare flop.
- The slice's bank clock pins see about 48 ps of slew at TT; sign-off's slew check does not count macro pins.
- The sequencer's cells stay where the placer puts them, mostly west of the spine; a region for them made the
  placer diverge in release 1.0.
- Mutants that no port stimulus can show: top 17 (a bank written on the falling edge, seen only by a read of the
  same row at that edge), slice 22 and 96 (the EX2 clock gate always open), slice 106 (the result register not
  clocked during reset), slice 92 (the DOT last flag stuck, masked by the issue order). Extra draws with other
  seeds, made in release 1.3, left survivors in units it did not change (`runs/release_1_3.rst`).
- Layout figures rest on typical-only SRAM views.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` counts), and
Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

`make ci` is the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
slice through placement with `signoff run --early`, and `signoff run --early` on the synthesized top.
`make signoff` builds both levels to GDS, signs off each, then runs the own checks (`make own-checks`) and the
hand-off (`make latency bus-plan handoff pin-map spares`). `make place-top`, `make final-top` and their `-slice`
forms run one level, and `make pictures` draws the pictures under `runs/`. `build/` holds every generated file.
