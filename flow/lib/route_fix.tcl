source flow/lib/open.tcl
read_db $build_dir/6_2_route.odb
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# LEFTOVER MARKERS
# The router can stop at its last pass with a marker left at a pin (the top's fourth pass kept one M6 spacing
# marker at S0's east edge from its 6th pass to its last). The signal nets named in the router's last report lose
# their wires, and an incremental route gives them new ones with the rest of the design in place.
proc marker_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}
set report $build_dir/reports/route_drc.rpt
if {![file exists $report]} {
  error "route_fix: $report is missing"
}
set design [ord::get_db_block]
set nets {}
foreach name [marker_nets $report] {
  # The report escapes brackets as the database spells a name of the flattened netlist, and the port nets without.
  set net [$design findNet $name]
  if {$net eq "NULL"} {
    set net [$design findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "route_fix: the router's report names $name, which is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend nets $net
}
# Nets with a pin within 1.5 um of a marker are routed again as well, so that the pin's neighbours can move.
set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read [set ch [open $report]]]]
close $ch
set unit [$design getDbUnitsPerMicron]
foreach {all x0 y0 x1 y1} $boxes {
  set lo_x [expr {round(($x0 - 1.5) * $unit)}]; set lo_y [expr {round(($y0 - 1.5) * $unit)}]
  set hi_x [expr {round(($x1 + 1.5) * $unit)}]; set hi_y [expr {round(($y1 + 1.5) * $unit)}]
  foreach inst [$design getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $lo_x || [$box xMin] > $hi_x || [$box yMax] < $lo_y || [$box yMin] > $hi_y} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $nets} continue
      set box [$iterm getBBox]
      if {[$box xMax] < $lo_x || [$box xMin] > $hi_x || [$box yMax] < $lo_y || [$box yMin] > $hi_y} continue
      lappend nets $net
    }
  }
}
puts "route_fix: [llength $nets] nets with markers: [lmap net $nets {$net getName}]"
if {[llength $nets] == 0} {
  exit
}

global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc $build_dir/reports/route_fix_drc.rpt
set left [llength [marker_nets $build_dir/reports/route_fix_drc.rpt]]
puts "route_fix: nets with markers after the incremental route: $left"
check_antennas -report_file $build_dir/reports/route_fix_antennas.rpt
write_db $build_dir/6_2_route.odb
