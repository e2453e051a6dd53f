Flow checks on bad inputs
=========================

The flow must stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro and an
unconnected supply, and ``scripts/check_floorplan.tcl`` must fail on a design or setting that breaks the floorplan
and scan targets. Each case below was run on a copy of ``flow/`` and ``constraints/`` edited in ``build/``, against
the slice's own synthesis and placement. Each stopped with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Edit
     - Stage
     - Tool's line
   * - output delays of ``ft_src_out`` and ``ft_res_out`` removed
     - floorplan
     - ``Warning: There are 192 unconstrained endpoints.`` then ``check_setup found unconstrained or unclocked logic``
   * - ``reset_n`` added to the ports of a ``set_input_delay``
     - floorplan
     - ``constraints/vpu_slice.func.sdc: get_ports  reset_n matches nothing``
   * - bank columns 4 um apart instead of 10 um, so that they overlap
     - floorplan
     - ``[ERROR MPL-0041] Couldn't place u_bank_b0.u_macro. Found overlap with other macros: u_bank_a0.u_macro.``
   * - gap between the stacked banks raised to 12 um
     - floorplan
     - ``[ERROR MPL-0034] Cannot place u_bank_a0.u_macro at (1.08, -1.89) (9.44, 31.71), outside of the core``
   * - M2 to M5 connection removed from the slice grid
     - pdn
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.`` after 1,001 unconnected instances
   * - ``routing_layers M2-M7`` in a copy of the slice setup
     - check_floorplan
     - ``FAIL routing layers M2-M7 end on M7, the limit is M6``
   * - a copy of the placed slice with one bank turned R0 and a flop moved next to it
     - check_floorplan
     - ``FAIL u_bank_b1.u_macro is placed R0, planned MY`` and ``FAIL ... lies in the halo of u_bank_b1.u_macro``

The first two needed changes to the flow before they failed:

- A port with only a minimum output delay is not unconstrained to ``check_setup``, so a catch-all
  ``set_output_delay -min 0 [all_outputs]`` hid a missing maximum. Every port group now sets its maximum and
  minimum together, and ``check_setup`` also runs with ``-no_input_delay`` and ``-no_output_delay``.
- A query with several patterns returns the ports that did match, so a wrong name among good ones went through.
  While an SDC is read, each pattern of a query must now match on its own.

The manufacturing grid of the kit is 1 nm, the database unit, so an off-grid macro origin cannot be made in the
database, and that branch of the macro check was not exercised. ``place_macro`` also refuses the overlap and the
outside-core cases before the flow's own macro check is reached.

``signoff run --early`` was run on both placed databases with a configuration of our own in ``build/``, since the
project's design files were not written yet. Taps, ``sdc``, ``constrained`` and ``exceptions`` passed at both
levels. The slice passed ``sdc`` only once its port budgets were listed as ``[[timing.port]]`` entries, which
the slice's sign-off configuration still needs.
