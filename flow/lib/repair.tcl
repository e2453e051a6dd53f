source flow/lib/open.tcl
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode eq "shift"} {
  read_constraints constraints/$block.shift.sdc
} else {
  read_flow_constraints
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use [get_lib_cells $dont_use]
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}

# ONE CORNER AND MODE
# Hold is repaired in each mode at each corner, and setup last at the slow corner in func without removing
# buffers, so that the hold buffers stay. In shift mode the control registers are timed on clk.
estimate_parasitics -global_routing
report_slack
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
# The last pass repairs slew again ahead of setup. In the fourth pass the earlier passes had left three pins over
# their limit at SS, up to 362 ps on a scan input's 180 um wire from its port buffer.
if {$corner eq "SS" && $mode eq "func"} {
  repair_design -slew_margin 10 -cap_margin 10
  # All of the resizer's moves but buffer removal, in two calls. Limited to size, pin swap and buffer, this pass
  # stopped at -18.5 ps on the sequencer's issue path in a clean build of 028900d. With every move one call stopped
  # at -5.4 ps, and a second call went on from there to +10.2 ps.
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_${mode}_$corner.rpt

estimate_parasitics -global_routing
report_slack
puts "repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
write_db $build_dir/6_1_grt.odb
