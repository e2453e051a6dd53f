# WIRES
# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# TREE
# Leaf clusters of at most 10 sinks within 20 um: with the builder's own choice (10 sinks, 50 um) 34 leaf pins of
# the first routed slice had 78 ps of slew at TT against sign-off's 60.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets
