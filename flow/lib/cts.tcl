source flow/lib/open.tcl
read_db $build_dir/4_place.odb
read_constraints constraints/$block.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use [get_lib_cells $dont_use]

# CLOCK TREE
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/$block.func.sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.rpt

write_db $build_dir/5_cts.odb
