source flow/lib/open.tcl
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The view is written without the port driver, which write_timing_model would add to every arc.
set channel [open constraints/$block.func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $build_dir/abstract.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $channel
read_constraints $build_dir/abstract.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
}
