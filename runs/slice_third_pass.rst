Slice: third pass, pin covers and sign-off
==========================================

The slice was rebuilt from its power grid with the flow of commit b31ae2e (``make final-slice
FLOW_THREADS=6``) and judged by ``signoff run signoff/vpu_slice.toml``: SIGNOFF PASS, 29 checks passed.

Cause and fix
-------------

The first whole run of the top failed ``M4.W.3`` ("M4 vertical width may not be an even integer multiple of its
minimum width") 1,016 times. Each marker was the M4 enclosure of an M4 to M5 via of the slice's bank grid,
0.216 um wide and 0.096 um tall, read flat in the top's GDS::

    M4.W.3 193.596 34.896 193.596 34.992
    M4.W.3 193.38 34.896 193.38 34.992

The via sits on the bank's M4 supply rail, which is 0.096 um tall and runs the width of the macro. The banks'
layout is an empty stub, so in the GDS the enclosure stands alone. The deck's own rule, run by hand on the
slice's GDS, gave 3,400 such edges there. The pdn stage now draws a special wire over each M4 supply pin of
every bank (``cover_macro_pins`` in ``flow/lib/pdn.tcl``), which on a real macro coincides with the pin. The
same rule then gives no edge on the new slice GDS. The top does the same over its own memories.

The post-route ECO stage now runs hold passes in both modes at both corners after the setup pass. On this slice
they swapped nothing, since hold was met everywhere.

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
   * - global routing
     - +10.1
     - +8.1 at FF
     - 0 overflow
     -
   * - detailed routing (35.5 min, 6 threads)
     -
     -
     - 0
     - 3,016
   * - ECO (3 cells faster, 0 slower)
     - +9.1
     - +4.6 at FF
     - 0
     -
   * - sign-off
     - +7.7
     - +6.9 at FF, +29.3 at SS
     - 0 DRC
     -

Sign-off figures: clock slew 26.3 ps at TT (limit 60), port skew 38.3 ps at SS (limit 50), static drop 0.25% on
VDD and 0.18% on VSS (share 0.5%), 44.07 mW on the workload at TT, 12,313 cells, die 5,715.4 um2 (goal at most
5,716). The hold figure of the ECO's own report differs from sign-off's because it reads the routed database's
extraction, and sign-off extracts the final one.

Not checked here: the ECO's hold passes had nothing to do on this slice, so only the top exercises them.
