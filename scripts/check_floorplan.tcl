set block $::env(BLOCK)
set build_dir build/$block
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/4_place.odb"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$block/setup.tcl"}]
source flow/lib/platform.tcl
source $settings
read_db $database
set design [ord::get_db_block]
set unit [$design getDbUnitsPerMicron]
set die [$design getDieArea]
set core [$design getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# LIMITS
# The routing layers come from the specification's limits file of the level.
set limits_file signoff/$block.limits.toml
if {![file exists $limits_file]} {
  fail "$limits_file is missing"
  set limit_layer ""
  set limit_supply ""
} else {
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  regexp -line {^top_layer\s*=\s*"(\S+)"} $text -> limit_layer
  regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $text -> limit_supply
}

# LAYERS
set top_routing_layer [lindex [split $routing_layers -] 1]
if {$top_routing_layer ne $limit_layer} {
  fail "routing layers $routing_layers end on $top_routing_layer, the limit is $limit_layer"
} else {
  pass "routing layers $routing_layers"
}
if {$supply_layer ne $limit_supply} {
  fail "supply layer $supply_layer, the limit is $limit_supply"
}
set layer_number [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}
set highest_supply 0
foreach net {VDD VSS} {
  foreach wire [[$design findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        set highest_supply [expr {max($highest_supply, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$highest_supply != [dict get $layer_number $supply_layer]} {
  fail "the power grid ends on layer $highest_supply, not on $supply_layer"
} else {
  pass "power grid up to $supply_layer"
}
foreach bterm [$design getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [dict get $layer_number $top_routing_layer]} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}

# UTILIZATION
# At the top the core is the whole L, and its inner corner is the notch's.
set points [[$design getDieAreaPolygon] getPoints]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch [list [$point getX] [$point getY]]
    set core_area [expr {$core_area - double([$die xMax] - [$point getX]) * ([$die yMax] - [$point getY]) / $unit / $unit}]
  }
}
set cell_area 0.0
set macro_area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] && ![string match TAPCELL* [$master getName]]} {
      dict incr flavors $flavor
    }
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$placed > $placed_utilization_max} {
  fail [format "placed utilization %.1f%% is above %.1f%%" $placed $placed_utilization_max]
} else {
  pass [format "placed utilization %.1f%%" $placed]
}
if {[info exists synthesis_utilization]} {
  set channel [open $build_dir/reports/synth_stat.txt]
  regexp {Chip area for module '\\[^']+': ([0-9.]+)} [read $channel] -> synthesized_area
  close $channel
  set at_synthesis [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
  if {abs($at_synthesis - $synthesis_utilization) > 2.0} {
    fail [format "utilization at synthesis %.1f%% is not within 2 points of %.1f%%: resize the outline" $at_synthesis $synthesis_utilization]
  } else {
    pass [format "utilization at synthesis %.1f%%" $at_synthesis]
  }
}
set logic_cells [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
set slvt [expr {100.0 * [dict get $flavors SL] / $logic_cells}]
if {$slvt > 28.0} {
  fail [format "SLVT cells are %.1f%% of the logic, above 28%%" $slvt]
} else {
  pass [format "SLVT cells %.1f%% of %d" $slvt $logic_cells]
}

# MACROS
# Orientation as planned, and no standard cell inside a macro's halo.
if {$block eq "vpu_slice"} {
  set orientations {fakeregfile_128x64 MY}
} else {
  set orientations {u_slice0 R0 vpu_slice MY fakeram7_64x256 MY fakeregfile_64x64 MY}
}
set halo [expr {round($macro_halo * $unit)}]
set keep_outs {}
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set expected [expr {[dict exists $orientations [$inst getName]] ? [dict get $orientations [$inst getName]] : [dict get $orientations [$master getName]]}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is placed [$inst getOrient], planned $expected"
  } else {
    pass "[$inst getName] placed [$inst getOrient]"
  }
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro halo of $macro_halo um"
}

# CHANNELS
if {$block eq "bluster_vpu"} {
  set boxes {}
  foreach name {u_slice1 u_slice2 u_slice3} {
    lappend boxes [[$design findInst $name] getBBox]
  }
  lassign $boxes slice1 slice2 slice3
  set vertical [expr {([$slice1 yMin] - [$slice2 yMax]) / double($unit)}]
  set horizontal [expr {([$slice3 xMin] - [$slice2 xMax]) / double($unit)}]
  foreach {name gap} [list "S1 to S2" $vertical "S2 to S3" $horizontal] {
    if {$gap > 12.0 || $gap < 0} {
      fail "channel $name is $gap um, at most 12"
    } else {
      pass "channel $name $gap um"
    }
  }
}

# PIN SIDES
proc pin_box {design name} {
  set bterm [$design findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each rule: a port pattern, the edge as a test on the pin box, and the allowed layers.
set x_max [$die xMax]
if {$block eq "vpu_slice"} {
  set rules [list \
    {ctl_in* src_out* opd_in* res_out* wr_in* clk rst_n slice_id* scan_*} {$x1 == $::x_max} {M4} \
    {ft_ctl_in* ft_src_out* ft_opd_in* ft_res_out* ft_wr_in*} {$x1 == $::x_max} {M6} \
    {ft_ctl_out* ft_src_in* ft_opd_out* ft_res_in* ft_wr_out*} {$x0 == 0} {M6}]
} else {
  lassign $notch ::notch_x_dbu ::notch_y_dbu
  set ::spine_x_dbu [[[$design findInst u_slice0] getBBox] xMax]
  set rules [list \
    {cmd_*} {$y1 == $::notch_y_dbu && $x0 >= $::notch_x_dbu} {M5} \
    {rsp_*} {$x1 == $::notch_x_dbu && $y0 >= $::notch_y_dbu} {M4} \
    {m_axi_*} {$y0 == 0 && $x1 <= $::spine_x_dbu} {M5} \
    {s_axil_* ctrl_rst_n} {$x0 == 0} {M4} \
    {clk rst_n ctrl_clk_en scan_*} {$y0 == 0} {M5}]
}
foreach {patterns edge layers} $rules {
  set count 0
  set wrong 0
  foreach pattern $patterns {
    foreach bterm [$design getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set pin [pin_box $design [$bterm getName]]
      if {$pin eq ""} {
        fail "pin [$bterm getName] is not placed"
        incr wrong
        continue
      }
      lassign $pin layer x0 y0 x1 y1
      if {![expr $edge] || $layer ni $layers} {
        if {[incr wrong] <= 5} {
          fail "pin [$bterm getName] on $layer at ([expr {$x0 / double($unit)}], [expr {$y0 / double($unit)}]) is off its edge"
        }
      }
    }
  }
  if {$count == 0} {
    fail "no port matches $patterns"
  } elseif {$wrong == 0} {
    pass "$count pins of $patterns on their edge"
  }
}

# Feedthrough pins run straight across
if {$block eq "vpu_slice"} {
  set skewed 0
  foreach {front back} {ft_ctl_in ft_ctl_out ft_src_out ft_src_in ft_opd_in ft_opd_out ft_res_out ft_res_in ft_wr_in ft_wr_out} {
    for {set bit 0} {[set front_pin [pin_box $design "$front\[$bit\]"]] ne ""} {incr bit} {
      set back_pin [pin_box $design "$back\[$bit\]"]
      if {$back_pin eq "" || [lindex $front_pin 2] != [lindex $back_pin 2]} {
        if {[incr skewed] <= 5} {
          fail "$front\[$bit\] and $back\[$bit\] are not level"
        }
      }
    }
  }
  if {$skewed == 0} {
    pass "feedthrough pins level on both edges"
  }
}

# SCAN
# Every flop is a scan flop, and each chain runs from scan_in to scan_out through at most 1,000 of them, across
# any buffers that placement added.
set scan_flops 0
foreach inst [$design getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    fail "[$inst getName] ($name) is not a scan flop"
  }
}

proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
    } elseif {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$design findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "scan chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    set net [[lindex $sinks 0] findITerm QN]
    set net [$net getNet]
    incr length
  }
  if {$length > 1000} {
    fail "scan chain $chain holds $length flops, more than 1000"
  } else {
    pass "scan chain $chain holds $length flops"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
} else {
  pass "all $scan_flops scan flops chained"
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
