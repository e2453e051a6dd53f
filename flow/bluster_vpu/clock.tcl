# WIRES
# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# TREE
# Leaf clusters of at most 10 sinks within 20 um: with the builder's own choice (10 sinks, 50 um) 34 leaf pins of
# the first routed slice had 78 ps of slew at TT against sign-off's 60.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets

# CONTROL CLOCK GATE
# The tree builder balances the control clock gate with the slices, and puts a chain of delay buffers ahead of it
# that clocks its registers about 400 ps after the others at SS. The gate is moved up the chain to the net where
# its registers come nearest the mean of the core clock's, and the buffers left without a load are removed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins core_means
lassign [::clock_arrival::measure clk_ctrl] name pins control_means
set late [expr {([dict get $control_means SS] - [dict get $core_means SS]) * 1e12}]
set gate_pin [[ord::get_db_block] findITerm u_ctrl_cg.u_icg/CLK]
set arrival [get_property [get_pins u_ctrl_cg.u_icg/CLK] arrival_max_rise]
set chain {}
set net [$gate_pin getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set input [[$driver getInst] findITerm A]
  set net [$input getNet]
  lappend chain [list [expr {abs($arrival - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] - $late)}] $net]
}
set target [lindex [lsort -real -index 0 $chain] 0 1]
set old [$gate_pin getNet]
$gate_pin disconnect
$gate_pin connect $target
puts [format "clock: control registers %.1f ps late, gate moved to %s" $late [$target getName]]
while {$old ne $target && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
  set buffer [[$old getFirstOutput] getInst]
  set old [[$buffer findITerm A] getNet]
  odb::dbNet_destroy [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
}
