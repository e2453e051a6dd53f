set corners {SS FF}
source flow/lib/open.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use [get_lib_cells $dont_use]

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
# Read again with the parasitics in, so that the port delays take sign-off's reference (flow/lib/repair.tcl).
if {[info exists port_reference_with_parasitics]} {
  read_flow_constraints
  estimate_parasitics -global_routing
}
report_slack

# REPAIR
# Slew and capacitance with a margin of 10%, since routed wires load more than the global route's estimate: at the
# top's second pass a BUFx10 with 81 loads, inside its limit here, came out at 342 ps against 320 after routing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_slack
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/grt_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/reports/grt_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/grt_electrical.rpt

write_db $build_dir/6_1_grt.odb
