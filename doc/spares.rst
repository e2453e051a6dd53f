Spare cells
===========

Both levels carry groups of spare cells, so that a logic fix found after tape-out changes metal only. A group
holds what a small fix needs: an inverted condition, a missed term in an enable, one more state bit.

.. list-table:: One group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inversion, and the select of the multiplexer
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 1 each
     - a missed term
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - a term with a qualifier
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a polarity or a compare bit
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a two-input multiplexer with one inverter, since the kit has no multiplexer cell
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - 1 each
     - a split net or a hold fix
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a state bit
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds the group's inputs low
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant 1 for a change, output open

Logic is in RVT, the flavour of most logic at both levels (73% of the slice's cells and 63% of the top's in
release 1.1), and the flop in LVT like every other flop.

Placement
---------

Groups are inserted after global placement and before detailed placement (``flow/lib/spares.tcl``), in three
steps:

- A regular grid at the level's pitch over the core, keeping points clear of the macros and of the die edge.
- One group for each 25 control registers in the slice (``ctl`` and the bank selects) and for each 150 at the top
  (``u_seq``, which holds the hazard check, ``u_cmd_queue``, ``u_regs`` and ``u_dma``), at the centroids of equal
  runs of the unit's registers along its longer side.
- A group at the register farthest from every group, repeated until every register lies within the reach less
  5 um of a group, which covers a group's spread and legalisation.

.. list-table:: Settings
   :header-rows: 1

   * - Setting
     - Slice
     - Top
   * - Reach, register to nearest spare of each kind
     - 20 um
     - 40 um
   * - Grid pitch
     - 15 um
     - 34 um
   * - Clearance from macros
     - 2 um (the banks)
     - 6 um (the slices and SRAMs), which keeps the grid out of the 10 um channels between slices
   * - Clearance from the die edge
     - 4 um (the front edge's pin field)
     - 4 um

Measured
--------

From the final databases of release 1.4 (``make spares`` in ``release_1_4``). Distances are Manhattan,
between cell centres, from every functional register to the nearest spare of each kind.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (grid, control, coverage)
     - Spare cells
     - Share of cells
     - Share of cell area
     - Farthest register from a spare of any kind
   * - Slice
     - 22 (15, 3, 4)
     - 286
     - 1.83% of 15,634
     - 1.68% of 1,912.8 um2
     - 16.2 um (``BUFx2`` and ``NAND2x1``, from ``src_out[57]_reg`` and ``src_out[58]_reg``)
   * - Top
     - 28 (12, 8, 8)
     - 364
     - 1.11% of 32,693
     - 0.97% of 4,192.9 um2
     - 35.3 um (``TIEHIx1``, from ``iss_ctl[110]_reg``)

A kind's count is the number of groups, and twice that for ``INVx2``.

Release 1.3 built its change to the register port from 23 of the top's spares on release 1.2's layout
(``runs/release_1_3.rst``). Release 1.4 lays the top out again, so none of its spares is used.

Tables and tools
----------------

``make spares`` writes ``doc/spares_vpu_slice_table.rst`` and ``doc/spares_bluster_vpu_table.rst`` (instance,
cell, x, y) with ``scripts/spares.tcl`` from each level's final database (``6_final.odb``), and a column gives the
net that each used spare drives. The target fails if a register lies farther than the level's reach from an unused
spare of any kind.

A spare counts as used once one of its inputs is off its group's low tie net or its output drives a net. For the
flop only ``D`` is judged, since ``CLK``, ``SE`` and ``SI`` are always connected and ``QN`` drives its scan chain
(``scripts/spare_used.tcl``, which the tables, the picture and the search below share). The nearest unused spares
of each kind to an instance or a point:

.. code-block:: sh

   DATABASE=build/bluster_vpu/6_final.odb NAME='u_regs.aw_word_q[3]_reg' \
     openroad -no_init -no_splash -exit scripts/spare_nearest.tcl
   DATABASE=build/vpu_slice/6_final.odb X=40 Y=20 COUNT=2 \
     openroad -no_init -no_splash -exit scripts/spare_nearest.tcl

It skips used spares and prints how many it skipped. It fails on a name that is not in the database. The top's picture (``runs/bluster_vpu_final.png``) draws used spares in white, 1 um larger.
