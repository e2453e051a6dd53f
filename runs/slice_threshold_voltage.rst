Slice: threshold voltage mix
============================

The specification allows SLVT for at most 28% of the cells. With ABC free to map onto LVT, RVT and SLVT, the slice
RTL of 13,823 cells came out of synthesis with 4,585 SLVT cells (33%), and 27.5% after placement repair, which
swaps some of them back. That left almost no room for the clock tree, hold buffers and later repair.

We now let ABC map the slice onto LVT and RVT only, and leave SLVT to the resizer, which takes it only on paths
that need it. The same netlist otherwise, placed with the same settings:

.. list-table::
   :header-rows: 1

   * - ABC flavours
     - SLVT after synthesis
     - SLVT after placement
     - WNS at SS (ps)
     - Design area (um2)
   * - LVT, RVT, SLVT
     - 4,585 (33%)
     - 3,733 (27.5%)
     - +42.1
     - 2,873
   * - LVT, RVT
     - 0
     - 0
     - +23.0
     - 2,888

The next RTL (13,825 cells, 826 flops) placed at +23.0 ps and reached +18.7 ps after the clock tree, still
with no SLVT cell. Its worst path runs from ``u_alu.decode[19]_reg``, whose QN drives 21 loads through one
inverter, over 17 levels of ALU logic into ``res_out[9]_reg`` (910.7 ps arrival at SS).

The top keeps all three flavours for now: its issue logic closes with 20 ps to spare (``top_first_placement``),
and it has 9% SLVT after placement.

Not checked: leakage, and the mix after the clock tree and routing.
