set corners {SS FF}
source flow/lib/open.tcl
read_db $build_dir/4_place.odb
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]

# MEMORY CLOCK PINS
# Left on clk, the memories would get a tree of their own that reaches them well before the registers. Their clock
# pins are taken off the net here and given a buffer of their own on the register tree once it is built.
set design [ord::get_db_block]
set clock_net [[$design findBTerm clk] getNet]
set memories {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $macro_masters} {
    dict lappend memories [$inst getName] $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
source flow/$block/clock.tcl

# Leaves of the ungated tree: nets to scan flops that lead back to clk through tree buffers alone
set leaves {}
foreach inst [$design getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $clock_net} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend leaves [list $leaf $x $y]
  }
}

# Each memory gets a copy of its nearest leaf buffer, driven from the same parent net and placed at its clock pins.
# Hung on the leaf net itself, the memory's pins and wire raised that leaf's slew to 74 ps at TT.
foreach {name pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $pin_x) + abs([lindex $leaf 2] - $pin_y)}] [lindex $leaf 0]
  }]] 0 1]
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $design [$leaf_buffer getMaster] clkbuf_memory_$label]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $design clknet_memory_$label]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock: $name on a copy of [$leaf_buffer getName]"
}
global_connect
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build_dir/reports/cts_latency.rpt
report_slack
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold_paths.rpt

write_db $build_dir/5_cts.odb
