source flow/lib/open.tcl
read_db $build_dir/4_1_global.odb
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use [get_lib_cells $dont_use]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/place_electrical.rpt

write_db $build_dir/4_place.odb
