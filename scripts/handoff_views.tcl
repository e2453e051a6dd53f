source flow/lib/platform.tcl
set block $::env(BLOCK)
set corner $::env(CORNER)
set out_dir $::env(HANDOFF)
file mkdir $out_dir/spef $out_dir/lib $out_dir/work

# DATABASE AND LIBRARIES
read_db $::env(DATABASE)
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib $lib_files($corner) {
  read_liberty -corner $corner $lib
}
foreach macro $macro_masters {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
# The top reads the slice view of the same corner, written by the hand-off before it.
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty -corner $corner $::env(SLICE_LIB)
}

# PARASITICS
# The kit has a single set of extraction rules, so the three corners' SPEFs hold the same RC. Each is still
# extracted in the session of its own corner, so that a corner-specific rule set only needs its index here.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/spef/${block}_$corner.spef
read_spef $out_dir/spef/${block}_$corner.spef

# CONSTRAINTS
# The view is written without the port driver, which write_timing_model would add to every arc, and without the
# output load. A load that the timer has already applied stays in every arc to an output (25 ps on a BUFx2 at SS)
# whenever timing was updated after the parasitics were read.
set channel [open constraints/$block.func.sdc]
set lines [split [read $channel] \n]
close $channel
set lines [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}]

# The model relates each check to a clock port and drops the registers of a clock generated inside the block
# (clk_ctrl at the top). Such a clock is left out and its name is replaced by its master's, so that its registers
# are timed through the gate. The view then holds their arcs, but not their longer period.
set port_clocks {}
foreach line $lines {
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> name port]} {
    dict set port_clocks $port $name
  }
}
set inner_clock {^\s*create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+\{?(\w+)\}?\].*\[get_pins\s}
set renames {}
foreach line $lines {
  if {[regexp $inner_clock $line -> name port]} {
    lappend renames $name [dict get $port_clocks $port]
  }
}
set view_sdc $out_dir/work/${block}_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {[regexp $inner_clock $line]} {
    continue
  }
  foreach {name master} [expr {[string match "#*" [string trim $line]] ? {} : $renames}] {
    set line [regsub -all "\\m$name\\M" $line $master]
  }
  puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

# TIMING VIEW
write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/lib/${block}_$corner.lib
