source flow/lib/open.tcl
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
proc read_mode_constraints {mode} {
  global block
  if {$mode eq "shift"} {
    read_constraints constraints/$block.shift.sdc
  } else {
    read_flow_constraints
  }
}
read_mode_constraints $mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use [get_lib_cells $dont_use]
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}

# ONE CORNER AND MODE
# Hold is repaired in each mode at each corner, and setup last at the slow corner in func without removing
# buffers, so that the hold buffers stay. In shift mode the control registers are timed on clk.
estimate_parasitics -global_routing
# PORT BUDGETS
# The SDC picks the register nearest the mean clock arrival as the reference of every port delay when it is read,
# from the arrivals of that moment. Read before the parasitics, it picked one 13 ps later at FF than sign-off
# does, and the first build of release 1.1 met hold at scan_in[1] in the flow (+7.7 ps) and missed it by 5.3 ps at
# sign-off. Where a block sets port_reference_with_parasitics, the SDC is read again once the parasitics are in,
# and the parasitics estimated again after it.
if {[info exists port_reference_with_parasitics]} {
  read_mode_constraints $mode
  estimate_parasitics -global_routing
}
report_slack
# FUNC HOLD PAST SETUP-CRITICAL REGISTERS
# The resizer puts a hold buffer at the first driver of the path that it may change, and it judges setup at the
# session's corner alone. The nets of register outputs near setup at SS (flow/lib/setup_critical.tcl) are held in
# a first call. A second call, with nothing held, repairs what the first one could not reach.
if {$mode eq "func" && [info exists ::env(SETUP_CRITICAL)]} {
  set channel [open $::env(SETUP_CRITICAL)]
  set critical [get_nets [split [string trim [read $channel]] \n]]
  close $channel
  puts "repair: [llength $critical] nets held for the first hold call"
  set_dont_touch $critical
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  unset_dont_touch $critical
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
# The last pass repairs slew again ahead of setup. In the fourth pass the earlier passes had left three pins over
# their limit at SS, up to 362 ps on a scan input's 180 um wire from its port buffer.
if {$corner eq "SS" && $mode eq "func"} {
  # The hold buffers on the paths to the memories' inputs (memory_hold_masters) keep their size here. In the first
  # builds of release 1.1 this pass sped up hold buffers that those paths share with setup paths elsewhere (a BUFx4
  # in SLVT where the FF pass had put a slower buffer), and hold at FF at the command queue's and staging buffer
  # B's write data went from +10 ps after the FF pass to -7 to -14 ps after this one.
  # The fan-in of each data input is walked back through logic cells to the first register, at most 8 cells deep.
  set held {}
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
        if {[dict exists $seen $name] || [regexp {^(SDF|DFF|fake)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set seen $name 1
        if {[string match hold* $name]} {
          lappend held [get_cells $name]
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
      set front $next
    }
    puts "repair: [llength $held] hold buffers on paths to memory inputs keep their size"
    if {[llength $held] > 0} {
      set_dont_touch $held
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  # All of the resizer's moves but buffer removal, in two calls. Limited to size, pin swap and buffer, this pass
  # stopped at -18.5 ps on the sequencer's issue path in a clean build of 028900d. With every move one call stopped
  # at -5.4 ps, and a second call went on from there to +10.2 ps.
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
}
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_${mode}_$corner.rpt

estimate_parasitics -global_routing
report_slack
puts "repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
write_db $build_dir/6_1_grt.odb
