Slice: fourth pass, pin covers short of the pin ends
====================================================

The slice was rebuilt from its power grid with the flow of commit 3ff8872 (``make final-slice``, 8 threads) and
judged by ``signoff run signoff/vpu_slice.toml -j 6 --out build/signoff/vpu_slice``: SIGNOFF PASS, 29 checks
passed. The top's third pass is built on the views of this run.

Cause and fix
-------------

The top's second pass failed ``M4.S.2`` (40 nm horizontal spacing on M4) 112 times in S0 and S1, for example::

    M4.S.2 32.072 173.088 32.072 173.112
    M4.S.2 32.108 173.088 32.108 173.112

Read from the top's GDS with KLayout's Python module, both shapes belong to the slice: the M4 cover over a bank's
supply pin ends at x = 32.072 um (27.752 um in the slice, the pin's end, 48 nm inside the macro edge), and a routed
M4 stub to a VIA34 starts at 32.108 um on the same track, 36 nm away. The router keeps the technology LEF's
end-of-line spacing (24 nm) from the pin and knows nothing of the deck's 40 nm. The same geometry is in every bank
of every slice. Sign-off runs the deck on a draw of windows ("the deck ran on 111 of the die's 551 windows;
--seed draws others" at the top's second pass, 36 of 64 at this slice run), so the slice's third pass did not
report it and the top's second pass found it in some copies only.

``cover_macro_pins`` (``flow/lib/pdn.tcl``) now stops each cover 48 nm short of both ends of the pin, but never
short of a via of the grid on the pin. In the new GDS the same cover ends at 27.704 um and the stub starts at
27.788 um, 84 nm away.

Two flow changes reached the slice too: ``scan_mode`` is free in the flow's constraints, so ``repair_design``
buffers its net (the top's port buffer drove it at 678 ps of slew), and ``repair_design`` at global route keeps
a 10% margin on slew and capacitance. The post-route ECO's hold passes now set aside paths without a cell to
swap and leave alone the cells of paths within 15 ps of setup at SS (28 cells here); on this slice they swapped
nothing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Markers
     - Area (um2)
   * - placement
     - +39.6
     -
     -
     - 2,910
   * - clock tree
     - +19.5
     - +5.6 (FF)
     -
     -
   * - global route
     - +6.9
     - +10.0 (FF)
     - overflow 0
     -
   * - detailed route (7 passes)
     -
     -
     - 0
     -
   * - ECO (2 swaps) and final report
     - +9.5
     - +5.7 (FF)
     -
     - 3,016
   * - sign-off
     - +9.5 (output setup, ``ft_res_in[47]`` to ``ft_res_out[47]``); +11.5 on registers
     - +7.8 (FF, ``src_out[92]_reg`` to ``src_out[91]_reg/SI``)
     - 0
     -

Sign-off's own lines::

    PASS  ir           2 of 2 items passed, 676 s
    SIGNOFF PASS vpu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and from its report: drop 0.247% (VDD) and 0.181% (VSS) against 0.5%; clock slew at TT 24.4 ps; port-register
skew in func at SS 39.6 ps against 50; power 44.08 mW (``test=workload``, TT); die 5,715.4 um2 against the goal
of 5,716; slew at most 305 ps against 320.
