set corners {SS FF}
source flow/lib/open.tcl
read_db $build_dir/4_place.odb
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use]

# MEMORY CLOCK PINS
# Left on clk, the memories would get a tree of their own that reaches them well before the registers. Their clock
# pins are taken off the net here and given a buffer of their own on the register tree once it is built.
set design [ord::get_db_block]
set clock_net [[$design findBTerm clk] getNet]
set memories {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $macro_masters} {
    dict lappend memories [$inst getName] $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
source flow/$block/clock.tcl

# Leaves of the ungated tree: nets to scan flops that lead back to clk through tree buffers alone
set leaves {}
foreach inst [$design getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $clock_net} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend leaves [list $leaf $x $y]
  }
}

set memory_leaf {}
# Each memory gets a copy of its nearest leaf buffer, driven from the same parent net and placed at its clock pins
# (beside the leaf buffer where the block names memory_clock_masters, below). Hung on the leaf net itself, the
# memory's pins and wire raised that leaf's slew to 74 ps at TT.
foreach {name pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $pin_x) + abs([lindex $leaf 2] - $pin_y)}] [lindex $leaf 0]
  }]] 0 1]
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $design [$leaf_buffer getMaster] clkbuf_memory_$label]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $design clknet_memory_$label]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  if {[info exists memory_clock_masters]} {
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
  } else {
    $buffer setLocation $pin_x $pin_y
  }
  $buffer setPlacementStatus PLACED
  dict set memory_leaf $name [list $buffer $nearest]
  puts "clock: $name on a copy of [$leaf_buffer getName]"
}
global_connect
set_propagated_clock [all_clocks]

# MEMORY CLOCK BUFFERS AT THE TOP
# A memory's two clock pins load 25 fF each, against about 7 fF of registers on a leaf. At the top the nearest
# leaf can hang 40 um from its parent, and a copy placed at the memory's pins then carried that wire too: in the
# first build of release 1.1 the command queue macro was clocked 86 ps after the registers that write it at FF
# (70.6 ps in its copy of the leaf buffer), against a 50 ps hold time. Beside the leaf, with the leaf's wire from
# the parent, a BUFx16f still left it 31 ps late at SS, on the 27 um and 50 fF to its pins. Where a block names
# memory_clock_masters, the copy is driven either from the leaf's parent net, beside the leaf buffer, or from the
# net above, beside the parent buffer, so that its input wire is that of the buffer it stands beside, with the
# master that brings the memory's clock pins nearest the mean arrival of the leaf's registers. Placement
# estimates read long clock wires short (the copy at the pins arrived about 45 ps later after global route than
# estimated), so a late candidate counts twice its lateness and an early one its earliness: an early memory
# clock costs only its read data's hold, which has about 190 ps at FF.
if {[info exists memory_clock_masters]} {
  proc ::mean_arrival {iterms} {
    set arrivals [lmap iterm $iterms {
      get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  foreach {name pins} $memories {
    lassign [dict get $memory_leaf $name] buffer leaf
    set registers {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend registers $iterm
      }
    }
    # Candidate inputs: the parent net beside the leaf buffer, and the net above beside the parent buffer.
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set places [list [[$leaf_buffer findITerm A] getNet] $leaf_buffer]
    set parent_buffer [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    if {$parent_buffer ne "NULL" && [string match BUF* [[[$parent_buffer getInst] getMaster] getName]]} {
      set parent_buffer [$parent_buffer getInst]
      lappend places [[$parent_buffer findITerm A] getNet] $parent_buffer
    }
    set best {}
    foreach {net beside} $places {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      $buffer setLocation {*}[$beside getLocation]
      foreach master_name $memory_clock_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set offset [expr {[mean_arrival $pins] - [mean_arrival $registers]}]
        set cost [expr {$offset > 0 ? 2 * $offset : -$offset}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $beside $master_name $offset]
        }
      }
    }
    lassign $best cost net beside master_name offset
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[$beside getLocation]
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    puts [format "clock: %s on %s from %s beside %s, %.1f ps from its leaf's registers at %s" $name $master_name \
      [$net getName] [$beside getName] $offset $corner]
  }
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the SDC is read again.
# Where a block sets port_reference_with_parasitics, it is read with the parasitics in (flow/lib/repair.tcl).
set ::clock_tree_built 1
if {[info exists port_reference_with_parasitics]} {
  estimate_parasitics -placement
}
read_flow_constraints
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build_dir/reports/cts_latency.rpt
report_slack
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/cts_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold_paths.rpt

write_db $build_dir/5_cts.odb
