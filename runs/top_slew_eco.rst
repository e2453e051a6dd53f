Top: slew buffers on the routed fourth pass
============================================

The fourth pass (``top_fourth_pass.rst``) left one pin over its slew limit at SS,
``u_cmd_queue.cp_data[17]_reg/D`` at 321.1 ps against 320. This run adds a buffer stage to the top's ECO and
runs the ECO and the final stage again on the fourth pass's routed database (``make final-top``, flow of
6a085ab), which make did not rebuild: no stage ahead of the ECO changed. ``eco.tcl`` changed only in how it names
the routed database it starts from, with the detailed route's own as the default, so the slice's ECO stamp was
written again by hand (``make build/vpu_slice/6_3_eco.hash``) and its database kept. A clean clone rebuilt the
slice's ECO database, at 2d38d9b, with the same SHA-256 as the one kept.

Cause
-----

The pin sits at the end of a 144 um wire from ``cmd_data[17]``'s port buffer, a ``BUFx2`` at the notch at
(211.1, 85.5) um, to the command queue's input register at (117, 135) um. The last repair pass at global route
(``repair_design`` with a 10% slew margin, then setup repair) left the net unbuffered, and ended with 2 pins over
the limit by its own estimate (``repair: 2 slew and 0 capacitance misses``; the pins are not written out).
Extracted after detailed routing, the net read 341.0 ps with the port buffer in RVT, and the ECO's swap of that
buffer to SLVT brought it to 321.1 ps. No flavour is faster, and a larger buffer or a repeater needs new wires,
which the ECO's swaps never make.

Six more ``cmd_data`` bits (22, 27, 30, 39, 40 and 42) ran the same way from the notch to the command queue, at
313.1 to 334.1 ps before the swaps, and nine other nets had input pins between 310 and 335 ps.

Fix
---

``flow/lib/eco_buffer.tcl`` runs at the top ahead of the ECO's passes, on the routed database with its own
extraction. Every standard cell input pin within 10 ps of the library's 320 ps at SS gets a buffer: one
``BUFx4`` a net, placed halfway from the driver to the middle of the net's slow loads, drives those loads.
Only the new buffers are legalised, every other cell being locked, and the split nets lose their wires and are
routed again incrementally with the rest of the design in place, on 4 threads in this run as in the route fix
stage. Both stages were later moved to the flow's 8 threads to shorten a clean run. The
stage stops with an error if the router leaves a marker. The ECO's passes then read its database
(``ECO_ROUTED=6_3_buffer``) and extract it again. The slice's ECO is unchanged.

The marker check was seen to fail on a bad input: the same count on the fourth pass's ``route_drc.rpt``, which
holds the router's last marker, gives 1, where the stage stops.

Run
---

The buffer stage found 16 nets with 44 pins over 310 ps. The halfway points of the seven ``cmd_data`` nets lay
over S1, so their buffers went to the channel between S1 and S2 at y = 85 um, along the nets' own path, 47 um
from their port buffers and 97 um from their registers. Legalisation moved the buffers 26.4 um at most. The incremental route
took 69 minutes on 4 threads, with 391, 49, 32, 2, 2 and 0 markers over its passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - This run
   * - ``cp_data[17]_reg/D`` slew at SS
     - 321.1 ps
     - 104.9 ps
   * - Worst slew at SS
     - 321.1 ps (``cp_data[17]_reg/D``)
     - 313.0 ps (``_26855_/Y``)
   * - ECO swaps
     - 18
     - 11
   * - Setup at SS (flow's final report)
     - +6.0 ps
     - +6.6 ps
   * - Hold at SS and FF (flow's final report)
     - +9.4 ps, +2.2 ps
     - +9.5 ps, +2.0 ps
   * - Setup at SS before the ECO's swaps
     - -6.3 ps
     - -6.2 ps
   * - Router markers
     - 0 (after the route fix stage)
     - 0
   * - Cell area
     - 30,536 um2
     - 30,538 um2

The ECO's setup pass read 5 driver pins over the limit on the buffered database (327.9 to 357.2 ps), and its
flavour swaps cured all of them. The slew figures come from OpenSTA on ``6_final.odb`` and ``6_final.spef`` at SS in func, read outside the
flow. The path from ``cmd_data[17]`` has 271.2 ps of setup and 78.1 ps of hold at SS. The router's own
checker (``drt::check_drc`` in the ECO's setup pass) counted 571 markers before and after the swaps, as it
counts hundreds on a routed slice that the router and sign-off find clean.

Sign-off
--------

``make bump-sources`` (unchanged: 20 VDD pads with 355 source points, 18 VSS pads with 324), the slew row taken
out of ``signoff/pending``, which is now empty, then ``signoff run signoff/bluster_vpu.toml -j 6 --out
build/signoff/bluster_vpu``::

    PASS  electrical   13 of 13 items passed, 536 s
    PASS  slack        36 of 36 items passed, 537 s
    PASS  lvs          7 of 7 items passed, 878 s
    PASS  routing      6 of 6 items passed, 902 s
    PASS  clocks       13 of 13 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1289 s
    PASS  drc          3 of 3 items passed, 2892 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bluster_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass, second run
     - This run
   * - electrical
     - 1 pin at SS, 321.1 ps against 320
     - pass: worst ``_26855_/Y`` 313.0 ps at SS, ``place3353/A`` 266.4 ps at FF
   * - slack
     - setup +6.0 ps (SS), hold +18.8 ps (SS), +2.2 ps (FF)
     - setup +6.6 ps (func, SS), hold +18.8 ps (SS), +2.0 ps (FF)
   * - routing, lvs
     - 0 markers, no short or open
     - 0 markers, 0 of 34,510 nets open, no short; lvs pass
   * - clocks
     - slew 29.3 ps at TT, port skew 33.7 ps
     - slew 29.3 ps at TT, port skew 33.8 ps (clk, SS), 1.7 ps (clk_ctrl)
   * - ir
     - 2.27% (VDD), 2.28% (VSS)
     - 2.27% (VDD, at S3), 2.28% (VSS, at S2), against 2.5%
   * - drc
     - no judged marker on 111 of 551 windows
     - no judged marker on 111 of 551 windows
   * - power, wire
     - 220.3 mW, 370,763 um
     - 220.3 mW, 370,727 um

The slice is unchanged and keeps its SIGNOFF PASS of ``slice_fourth_pass.rst``, which the top's ``levels`` check
read. Both levels are signed off by whole runs, though not yet from one ``make signoff`` on a clean checkout.

Own checks and hand-off
-----------------------

``make runs/bluster_vpu_final.png own-checks``, then ``make measure-targets latency bus-plan handoff pin-map``
after the sign-off run (the first ``measure-targets`` ran before the run had written its report, and failed on
the missing ``report.json``):

- scan shift: 4 chains in the slice and 22 at the top shift through the final netlists;
- reset: 15 of 15 control outputs known in the RTL and the final netlists;
- flat timing: met in func and shift at SS and FF; worst setup +8.2 ps (AXI4 ports, func SS), worst hold
  +5.4 ps (scan ports, shift FF);
- measure-targets: both levels meet their targets; SLVT 8.2% at the top and 3.0% over all levels, drop 2.28%
  at the top and 2.53% for both levels against 3%;
- latency on the final netlists: ALU 11 cycles, MUL and DOT 13 in int8 and int16, 5 of 5 within bounds;
- bus plan: 16 crossings (the command port's row gains the seven ``BUFx4`` buffers); hand-off: 25 files; pin
  map: 639 pins.

Second DRC draw
---------------

Sign-off's DRC runs the deck on a sample of the die's windows (111 of 551 at the top). A second draw,
``signoff run signoff/bluster_vpu.toml --only drc --seed 2 -j 2``, on this run's GDS, found two judged markers::

    fail rule/M2.W.1: 2 of 'Min. width of M2 : 18nm' at (81.01, 187.92) in bluster_vpu, (105.21, 187.92) in
    bluster_vpu; stock blocks have none
    SIGNOFF FAIL bluster_vpu (not signed off): 0 passed; failed: drc

Both sit on the north edge of the die, at the west ends of the two row segments that touch it (east of S0's halo
and east of the command queue macro's). The top's core is its whole outline, so the top rows end on the die edge
and their VSS rail lies on it. pdngen trims the M1 and M2 rails there to the die, 9 nm of their 18 nm
(``VSS M2 81000 187911 94608 187920`` and two more segments, six shapes on M1 and M2 in all), and the deck marks
the M2 rails' west ends under M2.W.1. The south edge has no such rail, since its rows were already left out for pdngen's
vias. The slice, whose core sits 1.08 um inside its outline, passed the same second draw (36 of 64 windows).

The top's floorplan now leaves out the rows along the north edge as well (``flow/bluster_vpu/floorplan.tcl``).
Its floorplan and grid stages, run in a scratch folder on this run's netlist, end the rows at 187.65 um and leave
no M1 or M2 grid shape under 18 nm wide, against six before. The change needs the top to be built again from its
floorplan, which has not been done: every figure of this record comes from the flow of 6a085ab.

Clean clone
-----------

A clean clone of 2d38d9b, in a folder of its own with an empty ``build/``, ran ``make final-slice route-top`` on
8 threads beside the runs above. It was moved forward to 0b498b6 while its top's detailed route ran (no input of
a stage it had run or was running changed), and ``make signoff`` then went on from there:

- slice: every stage database, the netlist, the LEF and the three Liberty views have the same SHA-256 as the
  signed-off slice's. The GDS, of the same size, differs in 906 bytes, at the date fields of its library and
  structure headers. With the new ``eco.tcl`` the slice's ECO ran again and wrote the same database, so its final
  stage did not run again;
- top: ``1_synth.v`` through ``6_1_grt.odb`` have the same SHA-256 as this run's. Detailed routing went 13,405,
  1,817, 1,238 markers and on to 1, as in the fourth pass, and the route fix stage went 166, 50, 49 and 0 in 58
  minutes. Its ``6_2_route.odb`` has the same SHA-256 (``e41b418f...``) as the database that the fourth pass put in
  place from its scratch copy;
- it was stopped in the slew buffer stage's incremental route, since the north edge fix above changes the top
  from its floorplan. A clean clone of b10c934, with that fix, then started ``make -j 2 signoff``.

Slice pin order
---------------

The clean clone of fd1d468, run with ``make -j 2 signoff``, built a slice whose floorplan differed from the
signed-off one, from the same netlist: four ``scan_in`` pins and the ``slice_id`` pins on the front edge stood in
another order, and the slice's ECO ended at +6.7 ps of setup against +9.5. The slice floorplan sorted the ports
of its miscellaneous group as port objects, which sorts their handles, not their names. Run twice with nothing
changed but the size of the environment, the old script gave two more orders (four different databases in all),
and the script that sorts names gave the same database both times. The fix is in ``flow/vpu_slice/floorplan.tcl``.
The slice's pins then come in name order, which no run has had before, so the slice too must be built and signed
off again. The clean clone of 2d38d9b had reproduced the signed-off slice only because its handles happened to
come in the same order.

Not done
--------

- The cause ahead of routing stays: the repair at global route leaves these long port nets unbuffered, and its
  last pass ends with slew misses by its own estimate. What it estimated for these nets was not read. Listing
  those misses and repairing slew after setup repair would need a rebuild from global route, which has not been
  tried.
- The buffer stage puts a buffer halfway along a straight line and lets the legaliser move it. Over a macro it
  lands at the nearest free row, as the seven ``cmd_data`` buffers did.
