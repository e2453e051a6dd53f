Top: six scan chains
====================

The placed top of the first synthesis failed the floorplan check on chain length. Its own logic has 4,502 flops,
and four chains of at most 1,000 flops cannot hold them::

    FAIL scan chain 0 holds 1126 flops, more than 1000

The top now has six chains of its own (``scan_in`` and ``scan_out`` of 22 bits, review row IM-2), and the flow
stitches six. The same run removed the port buffer that synthesis had put behind each tied ``scan_out``, which
the shift simulation had found driving the port twice (``own_checks.rst``).

We placed the top again from the synthesis of commit 5ef5146, with the slice views of its clock tree stage, in a
clean checkout::

    scan: chain 0 has 751 flops
    scan: chain 5 has 747 flops
    Design area 30127 um^2 56% utilization.
    worst slack max 20.1
    check_floorplan: pass

.. list-table::
   :header-rows: 1

   * - Run
     - Own cells at synthesis
     - Chains
     - Longest chain
     - WNS at SS (ps)
     - Floorplan check
   * - first placement
     - 29,615
     - 4
     - 1,126
     - +25.9
     - fails
   * - six chains, 5ef5146
     - 29,435
     - 6
     - 751
     - +20.1
     - passes

The slice views came from the clock tree stage, not from the routed slice, so the crossings into the slices are
estimates. The shift simulation of the new top waits for its routed netlist.
