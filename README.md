# Bluster-VPU

Bluster-VPU is the 256-bit scratchpad vector engine of an automotive ADAS SoC, built in ASAP7 for 1.0 GHz.
Vectors sit at any byte address of an 8 KiB scratchpad, interleaved eight bytes wide across four identical
hardened slices (`vpu_slice`), and every command streams over them in 32-byte groups, one group per cycle. The
top level (`bluster_vpu`) holds the command queue, the sequencer with its hazard check and write slot table, the
source and result rotators, a double-buffered DMA with an AXI4 128-bit manager, and an AXI4-Lite register port
on the 500 MHz control clock.

![Routed top level](runs/bluster_vpu_final.png)

The routed top level of the release run (`runs/release_run.rst`, drawn by the recipe of `make pictures`): the
four slices (dark blue), the staging buffers and the command queue macro (grey), the spine's cells (green), flops
(blue) and buffers (yellow). The notch at the north-east corner is left for the scalar core, and the strip without
cells east of the staging buffers is their pins' escape.

## Documents

- `doc/interface.rst`: ports, command set, registers, timing, resets, and every case where requests meet.
- `doc/plan.rst`: hierarchy, memories, clocking, pipeline, issue rules, DMA.
- `doc/floorplan.rst`: outlines, macro and pin placement, power grid and slice port budgets, derived.
- `doc/design_review.rst`: the review findings, their fixes and the run that covers each.
- `doc/bus_plan.rst`: every crossing's width, layers, repeaters, stations and worst flat slack.
- `doc/integration.rst`: what chip integration needs to place and connect the engine.
- `runs/`: the runs table (`runs/runs.csv`) and a record of each run that decided something.

## Targets

Every figure below comes from one run: `make -j 2 signoff` at commit 6394e26, from a clean clone with `build/`
empty, the flow's 8 threads and `signoff` on 6 cores, in 91 minutes without a stop (`runs/release_run.rst`). It
gave `SIGNOFF PASS vpu_slice: 29 passed` and `SIGNOFF PASS bluster_vpu: 30 passed`, with the locked limits
compared, then the own checks and the hand-off targets, all passing. Layout figures rest on typical-only SRAM
views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | slice +12.5 ps; top +5.1 ps | sign-off `slack`, both levels |
| Hold at SS and FF, 8 ps | slack >= 0 | slice +5.3 ps at FF; top +2.1 ps at FF and +23.2 ps at SS | same |
| ALU issue to scratchpad write | <= 12 cycles | 11, on the RTL and on the final netlists | bench `test=workload`; `make latency` on both final netlists |
| MUL and DOT issue to write | <= 14 cycles | 13, on the RTL and on the final netlists (int8 and int16) | same |
| Stream of unaligned 1 KiB ALU commands | >= 32 bytes per cycle | 32.0 | sign-off bench, both levels |
| int8 DOT rate | >= 4 x `MUL_LANES` MACs per cycle | 32.0 at `MUL_LANES` = 8 | same |
| `MUL_LANES` | 4 to 8 | 8 | same |
| Slice utilization | 52% at RTL freeze | 51.2% at synthesis, 55.9% routed; die 5,715.4 um2 (goal at most 5,716) | `make measure-targets`; sign-off `goals` |
| Channels between slices | <= 12 um | 10.044 (S2 to S3), 10.8 (S1 to S2) | `make measure-targets` on the routed top |
| SLVT share of cells | <= 28% | slice 0.2% (35 cells), top 8.8%, all levels 3.2% | same |
| Static IR drop | top 2.5%, slice 0.5% per rail | slice 0.25% (VDD), 0.18% (VSS); top 2.27% (VDD, at S3's pins), 2.28% (VSS, at S2's) | sign-off `ir`, both levels |
| Clock slew at TT, port-register skew | 60 ps, 50 ps (func) | slice 24.5 ps and 40.1 ps; top 24.4 ps and 22.7 ps (clk, SS); 3.7 ps on `clk_ctrl` against 100 | sign-off `clocks`, both levels |
| Data slew and load, every corner | Liberty limits (320 ps) | slice met; top met, worst 314.0 ps and 17.78 fF at SS | sign-off `electrical`, both levels |
| Routing and layout, top | 0 | router 0 markers, no open or short, LVS clean, DRC 0 judged markers on the deck's default draw of windows; a second draw (`--seed 2`) on the same files also passed (`runs/clean_run.rst`) | sign-off `routing`, `lvs`, `drc` |
| Cells, slice | planned 22,000 (ceiling 44,000) | 13,662 at synthesis, 15,293 placed | sign-off `size` |
| Cells, top's own logic | planned 17,000 (ceiling 34,000) | 29,492 at synthesis, 32,613 placed, 4,502 flops in six scan chains | sign-off `size` |
| Function | bench passes, mutants caught | 9 runs pass, and on both levels' netlists; mutants: top 96.7% of all and 100% of control; coverage 100% of lines, 99.5% of branches at the top | sign-off bench, gatesim, mutants and coverage |
| Scan | every chain shifts, <= 1,000 flops a chain | 22 chains shift through the final netlists | `make scan-shift` |
| Four-state reset | no control output unknown | 15 of 15 known in RTL and final netlists | `make reset-xcheck reset-xcheck-netlist` |
| Flat timing, every crossing and port | slack >= 0 in func and shift at SS and FF | met in all four; worst setup +11.4 ps (AXI4 ports, func SS), worst hold +14.0 ps (S1 to spine, FF) | `make flat-timing` |

## Status

The RTL, the testbench and the flow to GDS are complete for both levels at full size, with `MUL_LANES` = 8, the
largest value allowed. The slice came out at 13,662 cells against the plan's 22,000: its eight lanes,
multipliers and port registers need no more, so the slice is 75.6 um square instead of 85 um for 52%
utilization. The top's own logic came out at about 29,500 cells against 17,000, mostly in the crossing
registers of the spine and the three 256-bit rotators. All levels together hold about 93,600 placed cells and
19 macros against the plan's 105,000.

Closed in the fourth pass (`runs/top_fourth_pass.rst`): the M6 short at S0's unused feedthrough pin (routing
obstructions over the slices' 1,359 unused pins), hold at FF at the staging buffers' write data (20 ps more hold
target at their inputs in the flow), the 74.4 ps clock slew at a reset flop in the S2 to S3 channel (a buffer
beside each register far from its tree driver, 29.3 ps now) and the 84-load net that broke slew and cost routed
setup (a flow fanout limit of 64). The hold passes use the kit's HB delay cells, which halved the hold buffers in
the staging buffers' escape field, where a first build of that pass stalled in detailed routing. The router's
last marker, an M6 spacing at S0's edge, was cleared by the route fix stage, which routes the marker's nets and
their pins' neighbours again.

Closed since (`runs/top_slew_eco.rst`): the last pin over its slew limit, `u_cmd_queue.cp_data[17]_reg/D` at
321.1 ps on the 144 um wire from `cmd_data[17]`'s port buffer at the notch. The top's ECO now starts with a
buffer stage: every input pin within 10 ps of 320 ps at SS gets a `BUFx4` on its net and an incremental route.
It buffered 16 nets, the router ended at 0 markers, and the pin now reads 104.9 ps. The whole run on that
database gave `SIGNOFF PASS bluster_vpu: 30 passed`, and `signoff/pending` is empty.

Closed since, in a clean build (`runs/clean_run.rst`): the slice's pin order. The slice floorplan sorted the
`scan_in`, `scan_out` and `slice_id` ports as port objects, so their order followed the objects' handles and
changed from run to run. They are sorted by name now (028900d), and the slice built on that order from an empty
`build/` is signed off (`SIGNOFF PASS vpu_slice: 28 passed`, and 29 with `--release`, where the lock is compared).

Closed in the clean build (`runs/clean_run.rst`): the north edge fault. A second DRC draw
(`signoff run --only drc --seed 2`) on the earlier top had found 2 judged M2.W.1 markers where the top rows' VSS
rail lay on the die's north edge; the floorplan now leaves out the rows along that edge (18ad3be), and the same
draw on the rebuilt top passed 3 of 3. The rebuild found two more faults, each fixed in the flow:

- The top's last repair pass at global route stopped at -18.5 ps of setup on the sequencer's issue path, which
  crosses about 55 um three times between the sequencer's registers west of the spine and its logic in the
  spine, on a launching clock 76 ps later than the capturing one (44 ps of it below the tree's root). The pass
  was held to sizing, pin swaps and buffering; it now uses every move but buffer removal in two calls
  (2225649), which gives +9.7 ps at global route with no overflow.
- Hold at FF missed by 0.045 ps on a scan path from `u_dma.pack_low_q[20]_reg`, whose cells were all RVT
  already. The ECO's hold passes now swap such a path's launching flop one flavour slower when it is on no path
  within 15 ps of setup (1a52f25): +2.1 ps.

With both, the release run at 6394e26 (`runs/release_run.rst`) built both levels from an empty `build/` and
signed them off in one `make -j 2 signoff`. `signoff/pending` is empty.

Known for the top's next pass: timing-driven global placement gives the real nets about the same weight, since 13
input ports that load nothing before scan stitching (unused address bits and IDs, and `scan_in`) hold the far end
of the placer's weight ramp at -800 ps. A false path from those ports during global placement alone gave +28.1 ps
after placement and +21.4 ps at global route, against +17.4 and +9.7 ps, in a scratch run (`runs/clean_run.rst`,
Timing-driven placement). It changes the top's placement and every stage after it, so it is not in the released
flow. The top's margins stay thin until then: +5.1 ps of setup on the sequencer's issue path and +2.1 ps of hold at
FF at the command queue macro's write data.

Mutants that survive because no port stimulus can show them: top 17 (one bank macro written on the falling
edge: the same write half a cycle early, seen only by a read of the same row at that edge, which the hazard check
or the free DMA order excludes), slice 22 and 96 (the EX2 clock gate always open, power only), slice 106 (the
result register not clocked during reset, reloaded before any use) and slice 92 (the DOT last flag stuck, masked
by the issue order).

Hand-off: `make latency`, `make bus-plan`, `make handoff` and `make pin-map` run on the final databases, and
`make signoff` runs them after the own checks; they passed in the release run.

Release 1.0 is declared on the release run's files, commit 6394e26: both levels `SIGNOFF PASS`, the own checks
and the hand-off targets passing, with the figures of the targets table. `signoff run --release` on that build's
databases gave `SIGNOFF PASS` at both levels, with nothing open (`runs/release_run.rst`).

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
| `make signoff` | every level to GDS, a whole `signoff run` of each, the own checks, then the hand-off targets above (hours; with `-j 2` the slice's run goes on beside the top's flow) |
| `make pictures` | the layout pictures under `runs/` |

`build/` holds every generated file and can be removed at any time.
