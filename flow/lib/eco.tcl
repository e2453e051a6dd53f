source flow/lib/open.tcl
# SS repairs setup and slew on the routed database, and FF then checks hold on the result, each in a session of
# its own with its own extraction.
set source [expr {$corner eq "SS" ? "6_2_route" : "6_3_eco"}]
read_db $build_dir/$source.odb
set ::clock_tree_built 1
read_constraints constraints/$block.func.sdc
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use]
set design [ord::get_db_block]

# PARASITICS
# Extraction reorders every wire of the database it runs on and drops most of the router's patch rectangles, so
# a database that is to be written is never extracted before write_db. The SS pass takes its SPEF from a session
# of its own, which stays valid because a flavour swap moves no wire.
if {$corner eq "SS"} {
  exec env ECO_SOURCE=$source openroad -no_init -no_splash -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$source.spef
}
read_spef $build_dir/$source.spef
report_slack
puts "eco: $corner from $source, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# HOLD CHECK
if {$corner eq "FF"} {
  report_checks -path_delay min -group_path_count 10 -format end > $build_dir/reports/eco_FF_hold_endpoints.rpt
  if {[sta::worst_slack -min] < 0} {
    error "eco: hold misses at FF after the setup repair"
  }
  exit
}

# ROUTING CHECK
# The checker finds a few hundred markers on the routed slice itself, so the swapped slice must give exactly the
# same markers, in any order.
proc read_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [lsort [regexp -all -inline {violation type[^\n]*\n[^\n]*\n[^\n]*} $text]]
}
drt::check_drc -output_file $build_dir/reports/eco_drc_before.rpt

# FLAVOUR SWAP
# Cells only change threshold flavour. The three flavours share every pin and blockage shape and differ in their
# implant alone, so every routed wire stays legal and no net is routed again. replace_cell keeps the wires, while
# repair_timing on a routed database deletes the wires of the nets on the cells it changes.
proc swap_faster {inst} {
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $master -> base flavour]} {
    return 0
  }
  replace_cell $inst ${base}_[dict get {R L L SL} $flavour]
  return 1
}

set masters [dict create]
foreach inst [$design getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wired [llength [lmap net [$design getNets] {expr {[$net getWire] eq "NULL" ? [continue] : 1}}]]

# Every driver of a pin over its slew limit goes one flavour faster.
report_check_types -max_slew -violators > $build_dir/reports/eco_SS_slew_before.rpt
set channel [open $build_dir/reports/eco_SS_slew_before.rpt]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-.0-9]+\s+[-.0-9]+\s+[-.0-9]+ \(VIOLATED\)} [read $channel]] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    swap_faster [get_cells -of_objects $driver]
  }
}
close $channel

# The logic cell with the largest delay on the worst path goes one flavour faster, until setup has its margin.
# Flops keep their flavour, since a swap changes the clock pin load.
set setup_margin 5   ;# ps
for {set pass 0} {$pass < 20 && [sta::worst_slack -max] < $setup_margin} {incr pass} {
  set path [[lindex [find_timing_paths -path_delay max -group_path_count 1] 0] path]
  set worst {}
  set worst_delay 0
  set output {}
  foreach pin [$path pins] {
    if {[$pin is_driver]} {
      set output $pin
      continue
    }
    if {$output eq {} || [get_cells -quiet -of_objects $pin] eq {}} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set delay [expr {max([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])
      - max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
    if {[regexp {_(R|L)$} $master] && ![regexp {^(SDF|DFF|ICG)} $master] && $delay > $worst_delay} {
      set worst $inst
      set worst_delay $delay
    }
  }
  if {$worst eq {}} {
    error "eco: the worst path has no cell left to swap"
  }
  swap_faster $worst
}
if {[sta::worst_slack -max] < 0} {
  error "eco: setup still misses after $pass swaps"
}

set swapped 0
foreach inst [$design getInsts] {
  set name [$inst getName]
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[regsub {_(L|R|SL)$} $before {}] ne [regsub {_(L|R|SL)$} $after {}]} {
    error "eco: $name changed from $before to $after, which needs new wires"
  }
  puts "eco: $name $before -> $after"
  incr swapped
}
puts "eco: $swapped cells swapped"
set kept [llength [lmap net [$design getNets] {expr {[$net getWire] eq "NULL" ? [continue] : 1}}]]
if {$kept != $wired} {
  error "eco: [expr {$wired - $kept}] nets lost their wires"
}
write_db $build_dir/6_3_eco.odb
drt::check_drc -output_file $build_dir/reports/eco_drc_after.rpt
set markers [read_markers $build_dir/reports/eco_drc_after.rpt]
if {$markers ne [read_markers $build_dir/reports/eco_drc_before.rpt]} {
  error "eco: the swapped slice has other routing markers than the routed one"
}
puts "eco: [llength $markers] routing markers before and after"

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_3_eco.spef
read_spef $build_dir/6_3_eco.spef
report_slack
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses after"
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/eco_SS_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_SS_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_SS_electrical.rpt
