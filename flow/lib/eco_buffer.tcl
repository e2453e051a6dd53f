source flow/lib/open.tcl
read_db $build_dir/6_2_route.odb
set ::clock_tree_built 1
read_constraints constraints/$block.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set design [ord::get_db_block]

# PARASITICS
# Extracted in a session of its own, since extraction reorders the wires of the database that is to be written.
# A retry in the same make recipe reads the first try's file.
if {![info exists ::env(ECO_SPEF_READY)]} {
  exec env ECO_SOURCE=6_2_route openroad -no_init -no_splash -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
}
read_spef $build_dir/6_2_route.spef

# PINS NEAR THE SLEW LIMIT
# The library holds every standard cell pin to 320 ps at SS. A flavour swap can't speed up a long wire behind a
# driver that is already SLVT (the fourth pass's cmd_data[17] at 321.1 ps), and rerouted neighbours move a slew by a
# few ps, so every input pin within 10 ps of the limit gets a buffer.
set slew_threshold 310   ;# ps
set slow [dict create]
set nets [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_threshold} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] $net
  dict lappend slow [get_full_name $net] $pin
  puts [format "eco_buffer: %s %.1f ps" [get_full_name $pin] $slew]
}
puts "eco_buffer: [dict size $slow] nets with an input pin over $slew_threshold ps"
if {[dict size $slow] == 0} {
  write_db $build_dir/6_3_buffer.odb
  exit
}

# BUFFERS
# One buffer a net, halfway from the driver to the middle of its slow loads, drives those loads.
proc pin_center {pin {port 0}} {
  if {$port} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

set placement [dict create]
foreach inst [$design getInsts] {
  dict set placement [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

set buffer_cell BUFx4_ASAP7_75t_L
set index 0
dict for {name loads} $slow {
  set net [dict get $nets $name]
  set port 0
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    set port 1
  }
  if {[llength $drivers] != 1} {
    error "eco_buffer: $name has [llength $drivers] drivers"
  }
  lassign [pin_center [lindex $drivers 0] $port] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [pin_center $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  puts [format "eco_buffer: buffer %d on %s at (%.1f, %.1f) for %d loads, driver at (%.1f, %.1f)" \
    $index $name $x $y [llength $loads] $driver_x $driver_y]
  incr index
}

# LEGALISATION
# Every other cell is locked, so that only the new buffers move.
set added {}
foreach inst [$design getInsts] {
  if {![dict exists $placement [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $added] != $index} {
  error "eco_buffer: [llength $added] new cells for $index buffers"
}
detailed_placement
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $placement $name]} {
    $inst setPlacementStatus [dict get $placement $name]
  }
}
check_placement
global_connect
set unit [$design getDbUnitsPerMicron]
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco_buffer: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[$net getSigType] eq "SIGNAL"} {
      lappend changed $net
    }
  }
  set box [$inst getBBox]
  puts [format "eco_buffer: %s placed at (%.1f, %.1f)" [$inst getName] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
}

# ROUTING
# The nets that were split lose their wires, and the incremental route gives both halves new ones with the rest of
# the design in place.
if {[info exists ::env(ECO_REROUTE)]} {
  set channel [open $::env(ECO_REROUTE)]
  foreach pin [split [string trim [read $channel]] \n] {
    set inst [$design findInst [file dirname $pin]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    lappend changed $net
    puts "eco_buffer: [$net getName] at $pin routed again, since its pin had no access point in the last route"
  }
  close $channel
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The incremental route can find a pin of a net that it did not touch without an access point (DRT-1231): in the
# first full run of release 1.2, u_spine.rot_b_pipe[1][4]_reg/SE, 40 um from every new buffer. A second route in
# the same session then left 49 markers. The pins are added to a file instead, the stage stops, and make runs it
# again in a new session, in which those nets lose their wires too ahead of the route. In a build of release 1.4
# the second try stopped at another pin (opd_out[63]_reg/SI after u_spine.g_wr_out[1].write[32]_reg/SI), so make
# tries while each stop names a new pin.
set log $build_dir/reports/eco_buffer_route.log
if {[catch {tee -file $log [list detailed_route -verbose 1 -output_drc $build_dir/reports/eco_buffer_drc.rpt]} message]} {
  set channel [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set access $build_dir/reports/eco_buffer_access.txt
  set known {}
  if {[file exists $access]} {
    set channel [open $access]
    set known [split [string trim [read $channel]] \n]
    close $channel
  }
  set channel [open $access a]
  foreach {line pin} $pins {
    if {$message eq "DRT-1231" && $pin ni $known} {
      puts $channel $pin
      lappend known $pin
      puts "eco_buffer: $pin has no access point"
    }
  }
  close $channel
  error "eco_buffer: detailed_route stopped: $message"
}
set channel [open $build_dir/reports/eco_buffer_drc.rpt]
set markers [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "eco_buffer: $markers routing markers after the incremental route"
if {$markers > 0} {
  error "eco_buffer: the incremental route left $markers markers"
}
check_antennas -report_file $build_dir/reports/eco_buffer_antennas.rpt
write_db $build_dir/6_3_buffer.odb
