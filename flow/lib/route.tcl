source flow/lib/open.tcl
read_db $build_dir/6_1_grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -verbose 1 -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10
check_antennas -report_file $build_dir/reports/route_antennas.rpt
report_design_area

write_db $build_dir/6_2_route.odb
