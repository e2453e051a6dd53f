# WIRES
# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# TREE
# Leaf clusters of at most 10 sinks within 20 um: with the builder's own choice (10 sinks, 50 um) 34 leaf pins of
# the first routed slice had 78 ps of slew at TT against sign-off's 60.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets

# SINK BALANCE
# The builder hangs a register that forms a cluster of its own straight on the last level of the tree. In release
# 1.1 that was ctl[7]_reg, on a level-2 net that ran 39 um on to two leaf clusters and two memory clock buffers
# west of the banks: 50.2 ps of slew at TT and 30 ps before the mean at SS. See flow/lib/clock_balance.tcl.
source flow/lib/clock_balance.tcl
balance_register_leaves [[$design findBTerm clk] getNet] $clock_balance_gap BUFx8_ASAP7_75t_L
