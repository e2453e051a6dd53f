source flow/lib/open.tcl
read_db $build_dir/6_1_grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
# A level may bound the router's passes with route_end_iteration in its setup.
set passes [expr {[info exists route_end_iteration] ? [list -droute_end_iter $route_end_iteration] : {}}]
detailed_route -verbose 1 -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 {*}$passes
check_antennas -report_file $build_dir/reports/route_antennas.rpt
report_design_area

write_db $build_dir/6_2_route.odb
