# WIRES
# The kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# SPARE FLOPS OFF THE TREE
# Two spare flops stand on the spare grid at x = 258 um, 56 um east of the last register. On clk they widened the
# builder's sink region from x = 2 to 202 um to x = 2 to 259 um, which moved the root and every branch point east:
# in the first build of release 1.2 the AXI4 address registers in the south-west corner hung on leaf buffers 34
# to 78 um west of their level-5 buffer, and the port-register skew at SS was 47 ps (37 ps in release 1.1). The
# spare flops are taken off clk for the builder and each is hung, once the tree is built, on the leaf net of its
# nearest register of the ungated tree; the distant-register pass below gives one that lies more than 30 um from
# that leaf's driver a buffer of its own. Sign-off then read 37.2 ps of port-register skew at SS, and 35.1 ps of
# clock slew at TT on spare_6_sdfhx1_11, 21 um from its nearest register.
set design [ord::get_db_block]
set clock_net [[$design findBTerm clk] getNet]
set spare_clock_pins {}
foreach inst [$design getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $clock_net} {
    error "spare flop [$inst getName] is not on clk"
  }
  $iterm disconnect
  lappend spare_clock_pins $iterm
}
puts "clock: [llength $spare_clock_pins] spare flops off clk for the tree builder"

# TREE
# Leaf clusters of at most 10 sinks within 20 um: with the builder's own choice (10 sinks, 50 um) 34 leaf pins of
# the first routed slice had 78 ps of slew at TT against sign-off's 60.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets

# SPARE FLOPS ON THE LEAVES
# The builder names the leaf buffers of the ungated register tree clkbuf_leaf_N_clk_regs.
set leaves {}
foreach inst [$design getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_leaf_*_clk_regs [[$driver getInst] getName]]} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend leaves [list $leaf $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "no register on a leaf of the ungated tree"
}
foreach iterm $spare_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
  }]] 0]
  lassign $nearest distance net
  $iterm connect $net
  puts [format "clock: %s on %s, %.1f um from its nearest register" [[$iterm getInst] getName] [$net getName] \
    [expr {$distance / double([$design getDbUnitsPerMicron])}]]
}

# DISTANT REGISTERS
# A register far from the other sinks gets no leaf buffer. In the third pass the builder hung slice_rst_q[3]_reg,
# in the channel between S2 and S3, straight on a level-5 net from the spine 85 um away, and its clock pin had
# 74.4 ps of slew at TT against sign-off's 60. Each register whose clock pin lies more than 30 um from its driver
# gets a buffer beside it, shared with the other such registers of the same net within 10 um.
set design [ord::get_db_block]
set far_limit [expr {30 * [$design getDbUnitsPerMicron]}]
set near_limit [expr {10 * [$design getDbUnitsPerMicron]}]
set far_buffers 0
set far_registers 0
foreach net [$design getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set local {}
  foreach iterm [$net getITerms] {
    set sink_master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$sink_master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
      continue
    }
    set shared ""
    foreach {buffer buffer_x buffer_y} $local {
      if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $near_limit} {
        set shared $buffer
        break
      }
    }
    if {$shared eq ""} {
      set shared [odb::dbInst_create $design [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_far_$far_buffers]
      set far_net [odb::dbNet_create $design clknet_far_$far_buffers]
      $far_net setSigType CLOCK
      [$shared findITerm A] connect $net
      [$shared findITerm Y] connect $far_net
      $shared setLocation $x $y
      $shared setPlacementStatus PLACED
      lappend local $shared $x $y
      incr far_buffers
    }
    $iterm disconnect
    $iterm connect [[$shared findITerm Y] getNet]
    incr far_registers
    puts "clock: [[$iterm getInst] getName] [format %.1f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$design getDbUnitsPerMicron])}]] um from [[$driver getInst] getName], on [$shared getName]"
  }
}
puts "clock: $far_registers distant registers on $far_buffers buffers"

# SINK BALANCE
# In the clean build of release 1.0 the issue path's launching register hung on a leaf buffer and its capturing
# register straight on a level-5 buffer, 52 ps apart below the tree's root at SS. See flow/lib/clock_balance.tcl.
source flow/lib/clock_balance.tcl
balance_register_leaves [[$design findBTerm clk] getNet] $clock_balance_gap BUFx8_ASAP7_75t_L

# CONTROL CLOCK GATE
# The tree builder balances the control clock gate with the slices, and puts a chain of delay buffers ahead of it
# that clocks its registers about 400 ps after the others at SS. The gate is moved up the chain one buffer at a
# time, measuring again after each move, until its registers are less than 10 ps after the mean of the core
# clock's or the next move would leave them further ahead than they are behind. A single move picked from the
# first measurement left them 59 ps late, and 48 ps after routing, which failed hold in shift mode at the AXI4-Lite
# inputs.
set_propagated_clock [all_clocks]
proc control_lateness {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins core_means
  lassign [::clock_arrival::measure clk_ctrl] name pins control_means
  return [expr {([dict get $control_means SS] - [dict get $core_means SS]) * 1e12}]
}
set gate_pin [[ord::get_db_block] findITerm u_ctrl_cg.u_icg/CLK]
set late [control_lateness]
puts [format "clock: control registers %.1f ps late" $late]
while {$late > 10} {
  set old [$gate_pin getNet]
  set driver [$old getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set step [expr {[get_property [get_pins u_ctrl_cg.u_icg/CLK] arrival_max_rise] \
    - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
  if {$step - $late > $late} {
    break
  }
  set target [[[$driver getInst] findITerm A] getNet]
  $gate_pin disconnect
  $gate_pin connect $target
  while {$old ne $target && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0
      && [$old getFirstOutput] ne "NULL"} {
    set buffer [[$old getFirstOutput] getInst]
    set old [[$buffer findITerm A] getNet]
    odb::dbNet_destroy [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  set late [control_lateness]
  puts [format "clock: gate moved to %s, control registers %.1f ps late" [$target getName] $late]
}

# SCAN ENABLE TREE
# repair_design at placement gives scan_en's 4,500 loads 359 buffers, up to 27 in a row. They are replaced by a
# tree of groups of at most 20 loads, each within a small box, under groups of at most 12 buffers, built from the
# port's buffer, so that every load is at most four buffers from the port.
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]]
}

set design [ord::get_db_block]
set port_loads [[[$design findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan_en does not meet exactly one buffer"
}
set root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set loads {}
set chain {}
set nets [list $root]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
}

set level 0
set master(0) [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set master(1) [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set fanout(0) 20
set fanout(1) 12
while {[llength $loads] > 1} {
  set drivers {}
  set index 0
  foreach group [split_groups $loads $fanout([expr {min($level, 1)}])] {
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $design $master([expr {min($level, 1)}]) $name]
    set net [odb::dbNet_create $design ${name}_net]
    [$buffer findITerm Y] connect $net
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    foreach load $group {
      [lindex $load 0] connect $net
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en: level $level, [llength $drivers] buffers, [llength $chain] chain buffers removed"
  set loads $drivers
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root
}
global_connect
