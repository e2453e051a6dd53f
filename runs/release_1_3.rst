Release 1.3: a metal-only change at the top
===========================================

Release 1.3 changes the AXI4-Lite register port, and builds the change from spare cells on release 1.2's routed
top, which we treat as taped out. Its base layers stay as they are: every cell, filler and tap keeps its master
and place, and the masks of M6 to M9 and V5 to V9 are release 1.2's. The slice is not touched.

The change, as the interface specification's register section now states it:

- A write to a read-only register (ID, CONFIG, STATUS, DONE_COUNT) gets SLVERR, where it got OKAY, and still does
  nothing. Unmapped addresses behave as before, and writes to ERROR and SCRATCH still get OKAY.
- ERROR bit 3, "write refused", is set by every write that gets SLVERR at the edge that carries it out, and is
  cleared by writing 1 to it and by the control reset. A read at that edge returns the value before it.
- CONFIG[31:24] is the revision, 0x01 (release 1.2 reads 0x00).

Only ``rtl/vpu_axil_regs.sv`` changed (8fb04d1). Release 1.2's copy stays as the layout's base under
``flow/bluster_vpu/base/``.

Every run used the flow's 8 threads on the 15-core machine. Figures "read outside the flow" come from a scratch
OpenROAD session on the named database with one corner loaded, as sign-off reads it.

Bench and model
---------------

The bench and the reference model leave the lock for this release. They changed only where the change alters an
expectation (the response of a read-only write, CONFIG's top byte, ERROR bit 3), and gained two runs,
``test=refused_write`` and ``test=refused_reset`` (0368356). The review table (``doc/design_review.rst``, R13-1
to R13-11) names the run that covers each risk of the change.

Run on release 1.2's RTL (a worktree of bad9ffa with the new ``tb/``, ``model/`` and ``design.json``), the new and
changed runs failed as they should::

    fail run/test=reset_ctrl: ... cycle 568: register 0x004 is 0x00104008, expected 0x01104008 under mask 0xffffffff
    fail run/test=refused_write: ... cycle 26: register 0x004 is 0x00104008, expected 0x01104008 under mask 0xffffffff
    fail run/test=refused_reset: ... cycle 64: write of 0x00000000 to 0x004 (TOGETHER) answered 0, expected 2

With Verilator's error limit raised, ``refused_write`` gave 120 errors there (SLVERR expected for each read-only
register in each AW/W order, ERROR read 0x7 for 0xF, no bit 3 after a refused write) and ``refused_reset`` 32.
On release 1.3's RTL all 11 runs pass, and ``mutants`` caught 29 of 30 (1 proved equivalent, 1 set aside) and
20 of 20 control mutants. The one mutant drawn in ``vpu_axil_regs`` (bit 3's next state stuck at 1) was caught by
``test=refused_reset``, and the survivor is the README's top 17. Three extra draws with other seeds, made to probe
the bench, drew 7 more mutants of ``vpu_axil_regs``, all caught. They also left survivors in units that this
release does not change (``vpu_seq_hazard``, ``vpu_mul``, ``vpu_dot_acc``, ``vpu_spm_ram``, ``vpu_slice``,
``vpu_dma``, ``vpu_clock_gate``, ``vpu_seq_slots``, ``vpu_rsp_buf``). They are listed here as open, and no test
was added for them.

The base
--------

The top's synthesis reads the base copy of the register unit (``RTL_BASE`` in the Makefile), so the base's flow
is release 1.2's. Its netlist is byte for byte release 1.2's, and so, by the same hashes, every stage of the top:
in the working build the stages through ``6_final`` kept the hashes of the clean build of bad9ffa, and the
floorplan, grid and placement databases rebuilt this session were byte for byte those of that build.
``scripts/gds_equal.py`` compares two streams record by record with their dates left out: the working build's base
GDS equals that of the clean build of bad9ffa, and the base against release 1.3's GDS fails it, as it should.

The patch
---------

The netlist that sign-off proves the patch against is the new RTL's, synthesized by the flow's script with
``rtl/`` as it stands (``build/bluster_vpu/eco/1_synth.v``, ``files.synth``). ``scripts/eco_cone.py`` simulates it
and the base's final netlist on the same random states of their registers, ports and macro outputs (16,384
patterns, with the AXI4-Lite addresses drawn mostly from words 0 to 7) and reports the next states and outputs
that differ. On release 1.2's final netlist it reported four: ``s_axil_rdata[3]``, ``s_axil_rdata[24]``,
``u_regs.bslverr_q`` and the new ``u_regs.refused_q``. For each it walks the new cone back to nets that have equal
or opposite values in the base; those nets (the write decode of ERROR and SCRATCH, the write and read takes, the
held W data, the address decodes of the read mux, the registered control reset) are the patch's inputs. On the
patched netlist, with ``refused_q`` paired with its spare flop, it reported none.

The patch (``eco/register_port.patch``) uses 24 spares of groups 17, 1 and 0, the three nearest the register
unit by ``scripts/spare_nearest.tcl``, and cuts six pins. The old next-state logic of ``bslverr_q`` stays in place
with its output open, and the old read data next states feed the new AO22 cells. Each group has one cell of most
kinds, so seven cells give another function with a pin tied: three OAI21 with ``B`` high as NOR2, one AOI21 with
``B`` low as a NAND2, and three AO22 with ``B2`` high as an OR of a term and a net.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 18 9 12 30 31

   * - Spare
     - Cell
     - Origin (um)
     - Function
     - Pins
   * - ``spare_17_nor2x1_4``
     - NOR2x1
     - 11.448, 44.280
     - not (write to ERROR or write to SCRATCH)
     - ``A=_18863_``, ``B=_18912_``, ``Y=eco_word_refused``
   * - ``spare_17_nand2x1_3``
     - NAND2x1
     - 11.016, 44.280
     - not (reset released and word refused)
     - ``A=_18789_``, ``B=eco_word_refused``, ``Y=eco_bslverr_reset``
   * - ``spare_17_aoi21x1_5``
     - AOI21x1
     - 11.880, 44.550
     - reset released and word refused and (write or bslverr_q)
     - ``A1=_18856_``, ``A2=_00439_``, ``B=eco_bslverr_reset``, ``Y=eco_bslverr_d``
   * - ``spare_17_invx2_1``
     - INVx2
     - 10.098, 45.090
     - write carried out
     - ``A=_18856_``, ``Y=eco_write_fire``
   * - ``spare_1_nand2x1_3``
     - NAND2x1
     - 18.198, 50.490
     - not (refused write carried out)
     - ``A=eco_write_fire``, ``B=eco_word_refused``, ``Y=eco_refused_fire_n``
   * - ``spare_17_invx2_2``
     - INVx2
     - 10.692, 44.010
     - ERROR bit 3
     - ``A=spare_17_sdfhx1_11_scan``, ``Y=eco_refused``
   * - ``spare_0_nor2x1_4``
     - NOR2x1
     - 18.630, 16.740
     - held W and its bit 3
     - ``A=net2742``, ``B=_01800_``, ``Y=eco_held_wdata3``
   * - ``spare_0_tiehi``
     - TIEHIx1
     - 16.740, 17.010
     - constant 1
     - ``H=eco_tie_hi_0``
   * - ``spare_0_ao22x1_8``
     - AO22x1
     - 18.306, 17.010
     - write data bit 3
     - ``A1=net2742``, ``A2=s_axil_wdata_3_inner``, ``B1=eco_held_wdata3``, ``B2=eco_tie_hi_0``, ``Y=eco_wdata3``
   * - ``spare_0_nand2x1_3``
     - NAND2x1
     - 18.090, 16.470
     - not (write to ERROR with bit 3 set)
     - ``A=_18863_``, ``B=eco_wdata3``, ``Y=eco_clear3_n``
   * - ``spare_0_aoi21x1_5``
     - AOI21x1
     - 19.062, 16.470
     - not (bit 3 set and not cleared), B stays on the tie
     - ``A1=eco_refused``, ``A2=eco_clear3_n``, ``Y=eco_refused_kept_n``
   * - ``spare_1_aoi21x1_5``
     - AOI21x1
     - 19.062, 50.760
     - next state of ERROR bit 3
     - ``A1=eco_refused_fire_n``, ``A2=eco_refused_kept_n``, ``B=_04526_``, ``Y=eco_refused_d``
   * - ``spare_17_sdfhx1_11``
     - SDFHx1
     - 12.582, 44.820
     - ERROR bit 3, QN is its inverse
     - ``D=eco_refused_d``, ``CLK=clknet_4_8_0_clk_ctrl``
   * - ``spare_17_tiehi``
     - TIEHIx1
     - 9.180, 44.550
     - constant 1
     - ``H=eco_tie_hi_17``
   * - ``spare_17_oai21x1_6``
     - OAI21x1
     - 9.828, 45.360
     - read taken, word 2 or 3
     - ``A1=_18999_``, ``A2=_19041_``, ``B=eco_tie_hi_17``, ``Y=eco_read_word_2_3``
   * - ``spare_1_nor2x1_4``
     - NOR2x1
     - 18.630, 49.950
     - ERROR bit 3 and address bit 2
     - ``A=spare_17_sdfhx1_11_scan``, ``B=_19015_``, ``Y=eco_refused_odd``
   * - ``spare_17_ao22x1_8``
     - AO22x1
     - 11.124, 44.820
     - ERROR bit 3 onto read data bit 3
     - ``A1=eco_read_word_2_3``, ``A2=eco_refused_odd``, ``B1=_05255_``, ``B2=eco_tie_hi_17``, ``Y=eco_rdata3_d``
   * - ``spare_1_tiehi``
     - TIEHIx1
     - 17.280, 50.490
     - constant 1
     - ``H=eco_tie_hi_1``
   * - ``spare_1_oai21x1_6``
     - OAI21x1
     - 17.010, 51.030
     - read taken, word bit 1 clear (0, 1, 4, 5)
     - ``A1=_18999_``, ``A2=_19003_``, ``B=eco_tie_hi_1``, ``Y=eco_read_bit1_clear``
   * - ``spare_0_oai21x1_6``
     - OAI21x1
     - 17.010, 17.010
     - address bit 2 set and bit 4 clear
     - ``A1=_19015_``, ``A2=_19005_``, ``B=eco_tie_hi_0``, ``Y=eco_read_odd_low``
   * - ``spare_1_ao22x1_8``
     - AO22x1
     - 18.306, 51.030
     - CONFIG revision bit 24
     - ``A1=eco_read_bit1_clear``, ``A2=eco_read_odd_low``, ``B1=_05234_``, ``B2=eco_tie_hi_1``, ``Y=eco_rdata24_d``
   * - ``spare_17_bufx2_9``
     - BUFx2
     - 12.420, 44.550
     - hold delay
     - ``A=spare_17_sdfhx1_11_scan``, ``Y=eco_scan_delay``
   * - ``spare_17_bufx4_10``
     - BUFx4
     - 12.096, 45.360
     - hold delay
     - ``A=eco_scan_delay``, ``Y=eco_scan_out``
   * - ``spare_1_bufx2_9``
     - BUFx2
     - 18.684, 50.760
     - hold delay
     - ``A=_01915_``, ``Y=eco_scan_in``

.. list-table:: Nets cut
   :header-rows: 1

   * - Pin
     - Old net
     - New net
     - Why
   * - ``u_regs.bslverr_q_reg/D``
     - ``_06566_``
     - ``eco_bslverr_d``
     - SLVERR for read-only words too
   * - ``spare_17_sdfhx1_11/CLK``
     - ``clknet_leaf_34_clk_regs``
     - ``clknet_4_8_0_clk_ctrl``
     - ERROR bit 3 is on clk_ctrl
   * - ``s_axil_rdata[3]_reg/D``
     - ``_05255_``
     - ``eco_rdata3_d``
     - ERROR bit 3 is read
   * - ``s_axil_rdata[24]_reg/D``
     - ``_05234_``
     - ``eco_rdata24_d``
     - revision 0x01
   * - ``u_regs.done_count_q[20]_reg/SI``
     - ``spare_17_sdfhx1_11_scan``
     - ``eco_scan_out``
     - scan data through the delay
   * - ``spare_17_sdfhx1_11/SI``
     - ``_01915_``
     - ``eco_scan_in``
     - its own scan data through the delay, +3.0 ps of hold at FF in shift without

``flow/lib/eco_patch.tcl`` fails on a spare that is missing, of another cell, already used or named twice. Each
was seen once, on a changed copy of the patch or on the patched database::

    eco_patch: .../missing.patch:8: spare_99_nor2x1_4 is missing
    eco_patch: .../cell.patch:8: spare_17_nor2x1_4 is NOR2x1_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R
    eco_patch: .../twice.patch:43: spare_1_nor2x1_4 is used twice
    eco_patch: eco/register_port.patch:8: spare_17_nor2x1_4 is already used (A is not on spare_17_tie_lo)

The state bit
-------------

ERROR bit 3 is ``spare_17_sdfhx1_11`` (``SDFHx1_ASAP7_75t_L`` at 12.582, 44.820 um), which stores the bit's next
state and gives its inverse on ``QN``, as the synthesized flop does.

- Clock: the register port is on ``clk_ctrl``, and the spare flops hang on the core clock's register tree. The
  flop's ``CLK`` leaves ``clknet_leaf_34_clk_regs`` for ``clknet_4_8_0_clk_ctrl``, the ``clk_ctrl`` leaf that
  clocks ``s_axil_rdata[3]_reg``, whose driver ``clkbuf_4_8_0_clk_ctrl`` stands 5 um away. ``clk_ctrl`` comes from
  the clock gate on ``clk``, so the flop keeps the core clock's source and its test enable. ``[frozen]`` keeps the
  clock tree with this flop as its one exception.
- Reset: synchronous, like every register of the design. ``ctrl_rst_q_reg/QN`` (``_04526_``) is the ``B`` input of
  the AOI21 that gives the next state, so the bit reads 0 after the first edge of the control reset.
- Scan: the flop stays where it was in its chain, after ``u_regs.done_count_q[21]_reg`` and ahead of
  ``u_regs.done_count_q[20]_reg``, with ``SE`` on its own branch of the scan enable tree. On ``clk_ctrl`` it is
  clocked 32 ps before the next flop of the chain at FF and 22 ps before the one ahead of it, which left hold
  misses of -7.4 ps (func and shift, FF) and then +3.0 ps (shift, FF) on the chain's two ``SI`` pins. Three spare
  buffers (``spare_17_bufx2_9`` and ``spare_17_bufx4_10`` after ``QN``, ``spare_1_bufx2_9`` ahead of ``SI``) give
  those pins the delay.

Routing and masks
-----------------

``make eco-top`` runs the stage on ``build/bluster_vpu/6_final.odb`` and saves ``7_eco.odb``, ``.def``, ``.v``,
``.spef`` and ``.gds``. The patch session reconnects the pins and lists every net that gained or lost a pin (46).
Those nets are routed in a scratch design read from DEF, in which every other net is held: its wires become
obstructions and the net is made special, so the routers never touch it. Routing is on M2 to M5. The routed nets
are then spliced into the patched design's DEF, whose other nets keep their wires exactly, and the final database
is read from it, with the base's core area set again (a DEF read back takes the rows' extent).

Held as special wiring, the other nets kept the router's spacing but not its corner spacing on M2 and M3 (0.020
um against 0.018 um), and sign-off's routing check found 14 corner spacing markers, each between a routed and a
held net. Routing those neighbours again with the change only moved the markers (15, 15, 9 and 10 in four
rounds), and drawing held metal 2 nm wider left the router at 82 markers of its own. Held as obstructions they
left 5 (corner spacing and end-of-line). The stage now runs the router's own check (``drt::check_drc``) over the
change's region on the base and on each round's spliced design, and keeps each new marker's box, grown by 50 nm,
out of the change's nets in the next round. The router's check on the spliced design found the same markers that
sign-off did. In the release build the second round left 0 new markers.

``scripts/mask_diff.py`` compares the base's and the final GDS layer by layer, flattened, by XOR, and the stage
fails if a held mask differs. It failed as it should when M5 was named held (``mask_diff: M5 changed, 3.558
um2 differ (held)``). On the working build:

.. list-table:: Masks, base against release 1.3
   :header-rows: 1

   * - Masks
     - Release 1.3
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - changed (0.011, 0.064, 4.695, 0.241, 6.768, 0.114, 4.124, 0.013 and 3.558 um2 of XOR)
   * - V5 to V9, M6 to M9
     - the same
   * - Front-end layers (well, fin, gate, active, implants, V0)
     - the same

The change's route has 832 um of wire.

Sign-off
--------

The top's whole sign-off run on the working build (``release_1_3``, ``signoff run --record``, runs/signoff.csv
renewed) passed 29 checks and failed ``levels``: the slice's sign-off report in that build predates the RTL change
(``build/signoff/vpu_slice/report.json says PASS, but changed since: rtl/vpu_axil_regs.sv``), since the slice was
not run again there. The clean run below ran both levels. The other checks read:

- ``frozen`` 16 of 16: ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree`` with 0
  changes (the one exception is the reclocked flop), and 0 changes on each of M6 to M9 and V5 to V9. Figures:
  ``cells_added`` 3, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 47. The three
  added cells are the TIEHI spares of groups 0, 1 and 17: their output was open in the base, so the base's
  netlist lists them with no pin (``TIEHIx1_ASAP7_75t_L spare_17_tiehi ();``). The check's own instance dumps
  of the start and the final database list the same 475,457 instances with the same masters and places.
- ``equiv``: 4,526 of 4,526 registers' next states and 317 of 317 outputs proved equal to the new RTL's netlist;
  ``rtl``: 4,683 of 4,683 and 317 of 317 proved equal to the new RTL.
- ``routing`` 0 violations and 0 open of 34,404 signal nets; ``lvs`` and ``drc`` passed.

.. list-table:: Top, release 1.2 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (``release_1_2_clean``)
     - Release 1.3 (``release_1_3``)
   * - Setup at SS
     - +27.9 ps
     - +27.9 ps (``u_seq.cur_active_reg`` to ``queue_level[5]_reg``)
   * - Hold at FF, func and shift
     - +6.5, +6.5 ps
     - +6.5, +6.5 ps (``u_dma.pack_low_q[98]_reg`` to ``dma_rdata[128]_reg/SI``)
   * - Hold at SS, func and shift
     - +11.7, +12.0 ps
     - +12.8, +12.0 ps (``cmd_data[51]``)
   * - Port-register skew at SS, clk and clk_ctrl
     - 37.2 ps, not read
     - 37.2 ps, 4.0 ps
   * - Clock slew at TT
     - 35.1 ps
     - 35.1 ps (``spare_6_sdfhx1_11``)
   * - Worst slew and load
     - 312.9 ps, 15.79 fF
     - 312.9 ps, 15.79 fF
   * - IR drop VDD, VSS
     - 2.28, 2.30%
     - 2.28, 2.30%
   * - Cells; wire; power at TT
     - 32,632; 383,115 um; 221.2 mW
     - 32,632; 383,720 um; 221.2 mW

The new paths, read outside the flow on ``7_eco.odb`` with its extracted parasitics (func):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``u_regs.bslverr_q_reg/D``
     - +413.8 ps
     - +106.0 ps
     - +47.1 ps
   * - ``spare_17_sdfhx1_11/D`` (ERROR bit 3)
     - +416.8 ps
     - +97.4 ps
     - +44.5 ps
   * - ``s_axil_rdata[3]_reg/D``
     - +633.0 ps
     - +113.0 ps
     - +54.3 ps
   * - ``s_axil_rdata[24]_reg/D``
     - +638.8 ps
     - +97.1 ps
     - +41.2 ps

Own checks on the working build: all 22 chains of the top shift with their release 1.2 lengths (755, 754 and 212
flops), the reclocked flop among them; 15 of 15 control outputs known after reset on RTL and netlists; flat timing
met in all four cases, worst setup +35.6 ps and worst hold +9.6 ps, both at the command and response ports
(release 1.2: +30.4 and +8.0 ps; the clock mean that the port delays count from moved with the flop that left
``clk``). Then ``make measure-targets latency bus-plan handoff pin-map spares`` passed: SLVT 7.5% at the top and
2.7% over all levels, channels 10.800 and 10.044 um, IR drop 2.54% over both levels, latency 11, 13 and 13
cycles, 16,673 stations (three more: the spare buffers on the scan path), 25 hand-off files, 639 pins on 61 ports.
``make spares`` held the reach on release 1.2's databases and stated it on release 1.3's top: 24 of 351 spares
used, and the farthest register from an unused spare of each kind 68.6 um (``u_regs.aw_word_q[3]_reg``, from a
``NOR2x1``), against 37.8 um before. The register unit's three groups have no NAND2, NOR2, AOI21, OAI21, AO22 or
TIEHI left.

The hand-off against release 1.2's (``release_1_2_clean``): the top's GDS, netlist, parasitics and Liberty views
changed; its LEF has the same lines in another order (the supply pins first); the slice's parasitics differ in
their date line only; every other file is the same.

Clean run
---------

A clone of c8f7143 with no ``build/`` ran ``make -j 2 signoff`` (the flow's 8 threads, ``signoff`` on 6 cores)
beside other work on the machine, and ended with exit status 0 (``release_1_3_clean``)::

    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bluster_vpu: 31 passed; not applicable: antenna, rebuilt, faults

The lock and the record were compared (18 of 18 items in the slice, 19 of 19 at the top), and ``frozen`` passed
16 of 16. Its top netlist and ``6_final.odb`` are byte for byte those of the clean build of bad9ffa, and its
``6_final.gds`` equal to that build's but for the dates (``scripts/gds_equal.py``); the slice's ``6_final.odb``
is byte for byte release 1.2's and its GDS equal but for the dates. Its ``7_eco.odb``, ``.def``, ``.v`` and the
new RTL's netlist are byte for byte the working build's, and its ``7_eco.gds`` equal but for the dates. The ECO
stage took two rounds (5 new markers, then 0) and the held masks were unchanged. The own checks and the hand-off
passed: 22 and 4 chains shift, flat timing met in all four cases, both levels meet their targets, 639 pins,
and the spare reach 16.2 um (slice), 37.8 um (top base) and 68.6 um (top, unused spares).

``signoff run signoff/vpu_slice.toml --release`` on that build gave ``SIGNOFF PASS vpu_slice: 29 passed``, and
``signoff run signoff/bluster_vpu.toml --release -j 6``, run on the same build in the next session, gave::

    PASS  frozen       16 of 16 items passed, 241 s
    PASS  drc          3 of 3 items passed, 2720 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bluster_vpu: 31 passed; not applicable: antenna, rebuilt, faults

with ``"release": true`` in its report.
