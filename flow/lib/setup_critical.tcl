source flow/lib/open.tcl
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -global_routing
if {[info exists port_reference_with_parasitics]} {
  read_flow_constraints
  estimate_parasitics -global_routing
}
report_slack

# REGISTER OUTPUTS NEAR THE SETUP LIMIT
# Nets driven by register and memory outputs within hold_protect_slack of setup at SS, which the func hold passes
# leave unbuffered (flow/lib/repair.tcl).
set names {}
foreach pin [all_registers -output_pins] {
  if {[get_property $pin slack_max] < $hold_protect_slack} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      lappend names [get_full_name $net]
    }
  }
}

# MEMORY INPUT CONES
# The nets within hold_protect_slack of setup in the fan-in of each memory data input, walked back through logic
# cells to the first register, are held as well. A memory input with more slack than that on such a net is listed
# to get a net of its own ahead of the FF pass, so that its hold buffers go on its branch alone.
set split {}
if {[info exists memory_hold_masters]} {
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memory_hold_masters} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
          lappend front $iterm
        }
      }
    }
  }
  foreach iterm $front {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slack_max] < $hold_protect_slack && [get_property $pin slack_max] >= $hold_protect_slack} {
      lappend split [get_full_name $pin]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set driver_pin [get_pins $name/[[$driver getMTerm] getName]]
      if {[get_property $driver_pin slack_max] < $hold_protect_slack} {
        lappend names [get_full_name [get_nets -of_objects $driver_pin]]
      }
      if {[regexp {^(SDF|DFF|fake)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set front $next
  }
}

set names [lsort -unique $names]
set channel [open $build_dir/setup_critical_nets.txt w]
puts $channel [join $names \n]
close $channel
puts "setup_critical: [llength $names] nets within $hold_protect_slack ps of setup at SS"

# MEMORY INPUT BRANCHES
# Each listed memory input gets a buffer of its own, 2 um off the macro edge nearest the pin. insert_buffer stops
# with a floating point exception in the legaliser for a single macro pin, so the buffer is made in the database.
set_dont_use [get_lib_cells $dont_use]
set design [ord::get_db_block]
set unit [$design getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $memory_split_cell]
global_route -start_incremental
set index 0
foreach name $split {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set macro [[$iterm getInst] getBBox]
  set edges [list \
    [list [expr {$x - [$macro xMin] / double($unit)}] [expr {[$macro xMin] / double($unit) - 2}] $y] \
    [list [expr {[$macro xMax] / double($unit) - $x}] [expr {[$macro xMax] / double($unit) + 2}] $y] \
    [list [expr {$y - [$macro yMin] / double($unit)}] $x [expr {[$macro yMin] / double($unit) - 2}]] \
    [list [expr {[$macro yMax] / double($unit) - $y}] $x [expr {[$macro yMax] / double($unit) + 2}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  set buffer [odb::dbInst_create $design $master memory_split_$index]
  set branch [odb::dbNet_create $design memory_split_net_$index]
  set trunk [$iterm getNet]
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack
puts "setup_critical: $index memory inputs given a buffer of their own"
write_db $build_dir/6_1_grt.odb
