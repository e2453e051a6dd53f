source flow/lib/open.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The view is written without the port driver and the output load, which write_timing_model would add to every
# arc (the load only once timing has been updated, as the TT clock slew query does).
set channel [open constraints/$block.func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $build_dir/abstract.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}] \n]
close $channel
read_constraints $build_dir/abstract.sdc
read_spef $build_dir/6_final.spef

# CLOCK SLEW
# Sign-off holds the register clock pins to 60 ps at TT, a limit that the tree builder does not know.
if {$corner eq "TT"} {
  set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
  puts [format "clock slew TT %.1f ps" [tcl::mathfunc::max {*}$slews]]
}

# VIEWS
write_timing_model -library_name ${block}_$corner -cell_name $block $build_dir/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
}
