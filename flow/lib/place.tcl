source flow/lib/open.tcl
read_db $build_dir/3_pdn.odb
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use [get_lib_cells $dont_use]

# GLOBAL PLACEMENT
# An input port whose net has no load yet (the scan inputs, which are stitched after placement, and address or ID
# bits the logic ignores) has no path, and the timer gives it its input delay as negative slack. The timing-driven
# placer sets the far end of its net weight ramp at the worst slack, so with those ports at -500 to -800 ps every
# real net lands near the low end and gets nearly the same weight. Those ports are taken out of timing for global
# placement alone, and put back before scan stitching. The SDC that sign-off reads is not changed.
proc unloaded_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] == 0} {
      lappend ports [get_ports [$bterm getName]]
    }
  }
  return $ports
}
set unloaded [unloaded_inputs]
puts "place: [llength $unloaded] input ports without a load are out of timing for global placement"
if {[llength $unloaded] > 0} {
  set_false_path -from $unloaded
}
global_placement -density $place_density {*}$place_modes -pad_left $cell_padding -pad_right $cell_padding
if {[llength $unloaded] > 0} {
  unset_path_exceptions -from $unloaded
}

# SPARES AND FEEDTHROUGHS
# The spare flops go in ahead of scan stitching, which chains them with the others.
source flow/lib/spares.tcl
if {[info exists feedthrough_buffer]} {
  source flow/lib/feedthroughs.tcl
}

# SCAN CHAINS
source flow/lib/scan_stitch.tcl
source flow/lib/port_buffers.tcl
check_constraints

# The cells added since global placement are repaired in a session of their own (flow/lib/place_repair.tcl). In
# the first run of release 1.2 repair_design in this session left the spare flops' long scan nets at the top
# unbuffered (589 ps of slew at the chain ends), and a new session on the same database buffered them.
write_db $build_dir/4_1_global.odb
